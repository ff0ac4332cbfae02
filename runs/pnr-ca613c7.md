# Place and route of both variants at ca613c7

Both variants were synthesized and packed at ca613c7 (`runs/synth-ca613c7.md`) and placed and routed once on the LFE5U-85F, grade 8, CABGA554, with the real pins (`flow/pins.lpf`) and clocks (`flow/clocks.lpf`) and seed 1, through `flow/pnr.py` (nextpnr 0.11.1, `--ignore-rel-clk`, no allow-fail option). No run finished routing before the runs were ended, so no clock frequency after routing, no routed crossing check and no shell comparison were obtained. This record gives what each attempt reached and why it stopped.

## Attempts

| Run | Placer, router, regions | Result |
|---|---|---|
| A, an earlier netlist of the working tree before ca613c7 (96% of the LUT sites) | static, router1, shell in side regions | stopped in "Strict legalising 76,226 cells" for 50 minutes, ended by hand |
| A and B at ca613c7 (86% and 90%) | static, router1, shell in side regions | both stopped in strict legalization for more than 40 minutes, ended by hand |
| A and B at ca613c7 | heap, router1, shell in side regions | failed at once: `Unable to find legal placement for cell '$nextpnr_CCU2C_2780$CCU2_COMB0' ... after 10001 attempts` |
| A and B at ca613c7 | heap, router1, no regions | placed (HeAP 413 s, annealing 1,068 s for A); routing of 296,850 arcs slowed to 301 s per 1,000 iterations with 253,356 arcs left after 17 minutes, still running when the runs were ended |
| A and B at ca613c7 | heap, router2, no regions | still placing when the runs were ended |

The static placer's legalizer does not finish at this utilization. The heap placer cannot fit a carry chain of the shell into the side regions of `flow/floorplan.py` as they are drawn (strips 9 tiles deep along the top and bottom and 10 wide along the sides), so the regions need to be checked against the carry-chain direction and the EBR and DSP rows they cover before the shell lock can be made from a routed reference build.

## Timing after placement (variant A, heap, no regions)

nextpnr's estimate after placement, before routing:

```
Info: Max frequency for clock '$glbnet$vid_pclk$TRELLIS_IO_IN': 177.12 MHz (PASS at 148.50 MHz)
Info: Max frequency for clock  '$glbnet$osc_25m$TRELLIS_IO_IN': 248.57 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock  '$glbnet$eth_rxc$TRELLIS_IO_IN': 169.64 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock          '$glbnet$shell.etx_clk': 194.36 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock         '$glbnet$shell.sram_clk': 49.33 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock               '$glbnet$core_clk': 53.57 MHz (FAIL at 90.00 MHz)
```

| Clock | Target (MHz) | Estimate after placement (MHz) | Out of context, unit alone (MHz) |
|---|---|---|---|
| pixel | 148.5 | 177.1 | video input 212 to 230 |
| reference | 25 | 248.6 | |
| receive | 125 | 169.6 | MAC 233.6 |
| Ethernet | 125 | 194.4 | MAC 190.9 |
| SRAM | 150 | 49.3 | SRAM controller 207 to 222 |
| core | 90 | 53.6 | lane 132.7 to 136.8, coarse 148.4, scheduler 122.2 to 128.0 |

The slack histogram after placement has about 6,000 endpoints below zero, the worst at −13.6 ns. Every unit met its out-of-context target, so the losses come from distance: without the regions the shell's SRAM controllers are no longer held next to their pins, and at 86% of the LUT sites the core's units spread over the whole device. The placement picture could not be drawn, because nextpnr writes the placed design only at the end of routing; `flow/preroute.py` now keeps the placement before routing for the next run.

## What follows

The design must shrink before it closes: variant A needs about 72,400 of 83,640 LUT sites against an estimate of about 45,000 (`runs/synth-ca613c7.md`). The shell regions must be redrawn so that the heap placer can legalize inside them, and the next full run is `make pnr` with router2, whose routed variant A gives the shell lock (`flow/shell_lock.py extract`) and the crossing list for `flow/check_crossings.py`.
