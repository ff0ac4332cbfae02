# Synthesized-netlist smoke test at 38292ef, faa3ee0 and 8d06053

`make netlist` was run at 38292ef, whose RTL adds the register stages toward the SRAM controllers, the shell's reset copies and the core's video input stages since 6343674, again at faa3ee0, which adds the write-bus register and the core's per-unit reset copies, and at 8d06053, whose SRAM controllers build their reset copies from TRELLIS_FF primitives with a synchronous set. Each time the primitive models passed their check against their references, and all four smoke runs on the flat netlist at 192×108 compared every record with the model and passed.

| Run | 6343674 | 38292ef | faa3ee0 | 8d06053 |
|---|---|---|---|---|
| still_A | passed, 4 frames | passed, 4 frames, 275 s | passed, 4 frames, 297 s | passed, 4 frames, 306 s |
| pan_A | passed, 6 frames | passed, 6 frames, 372 s | passed, 6 frames, 397 s | passed, 6 frames, 418 s |
| still_B | passed, 4 frames | passed, 4 frames, 293 s | passed, 4 frames, 308 s | passed, 4 frames, 332 s |
| pan_B | passed, 6 frames | passed, 6 frames, 401 s | passed, 6 frames, 431 s | passed, 6 frames, 448 s |

Lines of the run at 8d06053:

```
models: 19999 cycles, 17771 core clock edges, 988 on a reference edge, 0 failures
netlist: variant A built in 446 s
netlist: variant B built in 563 s
netlist: pan_B passed in 448 s (6 frames compared, $finish at 4ms)
netlist: 4 passed, 0 failed
```

The runs shared the machine with place-and-route jobs. The limits of `runs/netlist-bafdb3e.md` still hold: the store overwrite check does not run on the netlist, because synthesis removes the counter (`dut.core.overwrite_count is not in the netlist, tied to 0`), and two-state Verilator reads x constants as 0. The four-state run was not repeated.
