# Synthesized-netlist smoke test at 27c2a4c

`make netlist` was run at 27c2a4c, whose RTL is that of e894b1d: the registered phase coefficients of the scalers on top of the RTL of 46fc9bd. The primitive models passed their check against their references, both variants were synthesized into flat netlists at 192×108 and built with Verilator, and all four smoke runs compared every record with the model and passed. The runs shared the machine with four place-and-route jobs of variant B and the two four-state runs.

    make -C tests/netlist models smoke BUILD=/work/main/build/netlist

| Run | Result | Time |
|---|---|---|
| still_A | passed, 4 frames | 514 s |
| pan_A | passed, 6 frames | 778 s |
| still_B | passed, 4 frames | 585 s |
| pan_B | passed, 6 frames | 857 s |

```
models: 19999 cycles, 17771 core clock edges, 988 on a reference edge, 0 failures
models: passed
netlist: variant A built in 907 s
netlist: pan_B passed in 857 s (6 frames compared, $finish at 4ms)
netlist: 4 passed, 0 failed
```

The store overwrite count was not read through its register in these runs; that check ran at 6a61f08 (`runs/netlist-6a61f08.md`).
