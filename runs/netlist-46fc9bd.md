# Synthesized-netlist smoke test at 46fc9bd

`make netlist` was run at 46fc9bd: the rung register stages before the rung writer and the scheduler's look-ahead take on top of the RTL of 6a61f08. The primitive models passed their check against their references, both variants were synthesized into flat netlists at 192×108 and built with Verilator, and all four smoke runs compared every record with the model and passed. The runs shared the machine with eight to twelve place-and-route jobs, and the build of variant B was held for ten minutes to give the place and route the cores.

| Run | Result | Time |
|---|---|---|
| still_A | passed, 4 frames | 607 s |
| pan_A | passed, 6 frames | 825 s |
| still_B | passed, 4 frames | 666 s |
| pan_B | passed, 6 frames | 908 s |

```
models: 19999 cycles, 17771 core clock edges, 988 on a reference edge, 0 failures
netlist: variant A built in 996 s
netlist: variant B built in 1860 s
netlist: pan_B passed in 908 s (6 frames compared, $finish at 4ms)
netlist: 4 passed, 0 failed
```

The scaler change of e894b1d came after this run and is not covered by it.
