# Synthesized-netlist smoke test at 6a61f08

`make netlist` was run at 591a372, whose RTL is that of 6a61f08: the luma pins captured by the I/O cell's IDDRX1F on the falling edge, the registered result into the dispatcher, the scheduler's return head stage, the rung scaling in three steps and the vertical scaler's extra registers. The primitive models passed their check against their references (the IDDRX1F model among them), both variants were synthesized into flat netlists at 192×108 and built with Verilator, and all four smoke runs compared every record with the model and passed. The runs shared the machine with seven place-and-route jobs.

| Run | Result | Time |
|---|---|---|
| still_A | passed, 4 frames | 458 s |
| pan_A | passed, 6 frames | 620 s |
| still_B | passed, 4 frames | 491 s |
| pan_B | passed, 6 frames | 681 s |

Lines of the run:

```
models: 19999 cycles, 17771 core clock edges, 988 on a reference edge, 0 failures
netlist: variant A built in 816 s
netlist: variant B built in 944 s
netlist: pan_B passed in 681 s (6 frames compared, $finish at 4ms)
netlist: 4 passed, 0 failed
top: store overwrite count register reads 0
top: 0 bad Ethernet frames, 0 other
```

The store overwrite count read 0 through its register in every run. Two-state Verilator reads x constants as 0. The four-state run was not repeated at this commit.
