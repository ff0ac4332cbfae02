# Synthesized-netlist smoke test at 1799f7e

`make netlist` was run at 1799f7e, whose top-level testbench keeps its error-injection blocks out of the netlist build (`NETLIST` define) and reads the store overwrite count through the `OVERWRITE_COUNT` register. The primitive models passed their check against their references, both variants were synthesized into flat netlists at 192×108 and built with Verilator, and all four smoke runs compared every record with the model and passed. The runs shared the machine with place-and-route jobs and a CI run, so their times are longer than at 8d06053.

| Run | Result | Time |
|---|---|---|
| still_A | passed, 4 frames, 25 checks | 341 s |
| pan_A | passed, 6 frames | 528 s |
| still_B | passed, 4 frames | 397 s |
| pan_B | passed, 6 frames, 29 checks | 610 s |

Lines of the run:

```
models: 19999 cycles, 17771 core clock edges, 988 on a reference edge, 0 failures
netlist: variant A built in 862 s
netlist: variant B built in 788 s
netlist: pan_B passed in 610 s (6 frames compared, $finish at 4ms)
netlist: 4 passed, 0 failed
```

From the logs of still_A and pan_B:

```
top: store overwrite count register reads 0
top: 0 bad Ethernet frames, 0 other
top: 25 passed, 0 failed
top: 29 passed, 0 failed
```

The overwrite check now runs on the netlist through its register (it read 0 in every run, as in the RTL runs of these sequences), so the limit of `runs/netlist-bafdb3e.md` on the counter no longer holds. Two-state Verilator still reads x constants as 0. The four-state run was not repeated at this commit.
