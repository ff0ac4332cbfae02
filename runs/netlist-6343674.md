# Synthesized-netlist smoke test at 6343674

`make netlist` was rerun at 6343674, which carries the scheduler's `line_bank` fix (f26abcf, moved into
the shared package in 85b8046). The model check passed, and all four smoke runs on the flat netlist at
192×108 compared every record with the model and passed.

| Run | bafdb3e | 6343674 | Time |
|---|---|---|---|
| still_A | failed | passed, 4 frames | 269 s |
| pan_A | failed | passed, 6 frames | 370 s |
| still_B | failed | passed, 4 frames | 297 s |
| pan_B | failed | passed, 6 frames | 398 s |

```
models: passed
netlist: variant A built in 479 s
netlist: variant B built in 486 s
netlist: pan_B passed in 398 s (6 frames compared, $finish at 4ms)
netlist: 4 passed, 0 failed
```

The runs shared the machine with four place-and-route jobs. The limits of `runs/netlist-bafdb3e.md`
still hold: the store overwrite check does not run on the netlist, because synthesis removes the
counter, and two-state Verilator reads x constants as 0. The four-state run was not repeated at this
commit.
