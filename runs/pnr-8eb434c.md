# Place and route at 8eb434c

Both variants were placed, and variant A was routed, on the LFE5U-85F, grade 8, CABGA554, with the real pins (`flow/pins.lpf`), the clocks of `flow/clocks.lpf` and seed 1, through `flow/pnr.py` (nextpnr 0.11.1, `--ignore-rel-clk`). The netlists are those of `runs/synth-8eb434c.md`, 61,864 LUT sites in variant A (73%) and 65,849 in B (78%). The flow files used are those of 5728dd3, which differ from 8eb434c only in `flow/`.

## Why router2 was left

At 6343674 the netlists filled 88% (A) and 91% (B) of the LUT sites. Every router2 run reduced its overused wires for a few iterations and then let them grow again, and router1 had stalled on the similar netlists of ca613c7 (`runs/pnr-ca613c7.md`). A congestion map written by router2 (`--router2-heatmap`) at the fourth iteration put most of the overuse inside the coarse unit, whose 208 difference pairs and adder trees sit on carry chains fed by broadcast pixels. The overuse was spread over short and medium wires (V02 10,826, H06 6,736, H02 5,240 wires with two nets) rather than on a few nets, which points at local demand above the supply.

One round of area work then took about 10,500 LUT sites off each variant (`runs/synth-8eb434c.md`). router2 still did not converge, with or without the shell regions and with the heap placer's highest bin density lowered from 0.9 to 0.7 (`--placer-heap-beta`). router1 made steady progress on the same placements, so the runs below use router1.

| Netlist | LUT sites | Placement | Router | Shell regions | Result |
|---|---|---|---|---|---|
| A at 6343674 | 73,673 (88%) | heap, parallel refinement | router2 | no | overused wires 31,414 at iteration 7, 38,230 at iteration 11, stopped |
| A at 6343674 | 73,673 (88%) | heap, annealing | router2 | no | 25,152 at iteration 8, 29,627 at iteration 12, stopped |
| B at 6343674 | 76,672 (91%) | heap, parallel refinement | router2 | no | 60,831 at iteration 4, 69,532 at iteration 7, stopped |
| B at 6343674 | 76,672 (91%) | heap, annealing | router2 | no | 51,205 at iteration 5, 58,740 at iteration 8, stopped |
| A at 6343674 | 73,673 (88%) | heap | | yes | no legal site for `shell.vid_abort_LUT4_D` |
| A, lane changes only | 69,616 (83%) | heap, parallel refinement | router2 | no | 44,190 at iteration 6, flat, stopped |
| A, lane changes only | 69,616 (83%) | heap, parallel refinement | router2 | yes | 33,878 at iteration 6, stopped |
| B, lane changes only | 72,509 (86%) | heap, parallel refinement | router2 | no | 67,032 at iteration 6 and rising, stopped |
| A and B at 8eb434c | 73%, 78% | heap | | yes | no legal site for `shell.g_bank[2].ctrl.up.mem.0.10$DPRAM_COMB0` |
| A at 8eb434c | 61,864 (73%) | heap, density 0.9 or 0.7 | router2 | yes | 39,657 and 39,653 at iteration 9, stopped |
| A at 8eb434c | 61,864 (73%) | heap, density 0.7 | router2 | no | 29,090 at iteration 9, 38,661 at iteration 14, stopped |
| B at 8eb434c | 65,849 (78%) | heap, density 0.9 or 0.7 | router2 | yes | 59,115 and 59,405 at iteration 6, stopped |

The two placement failures with the shell regions came from `flow/floorplan.py`. A slice or chain whose cells fell into two regions had no legal site, the write-port LUTs of a distributed RAM joined none of its other cells, and the side table named the SRAM controllers `sram_a` to `sram_c` where the instances are `g_bank[0]` to `g_bank[2]`, so all three controllers were held in the top strip. The floorplan now keeps carry chains, distributed RAMs and split slices free and matches the controllers by instance name. With the regions, 1,540 cells go to the top strip, 1,912 to the left (SRAM bank B and the MAC), 1,002 to the right (bank C), 328 to the bottom (video input), and 2,318 shell cells stay free.

## Placement

Each run used the heap placer with parallel refinement (`--parallel-refine`, two threads) and a highest bin density of 0.7. nextpnr's estimate after placement, before routing, in MHz:

| Clock | Target | A, free | A, shell regions | B, free | B, shell regions |
|---|---|---|---|---|---|
| pixel | 148.5 | 175.2 | 157.7 | 185.3 | 154.7 |
| reference | 25 | 199.4 | 201.9 | 215.4 | 241.1 |
| receive | 125 | 199.8 | 125.9 | 252.8 | 132.2 |
| Ethernet transmit | 125 | 181.7 | 117.7 | 166.7 | 114.3 |
| SRAM | 150 | 81.0 | 98.8 | 68.1 | 72.7 |
| core | 90 | 54.5 | 50.3 | 49.2 | 49.4 |

Placement took 11 minutes (A, free) to 25 minutes (B, regions), on a machine shared with the other runs.

`runs/pnr-8eb434c-A.png` is the placement of variant A without the regions, one 6×6 square per tile: shell orange, lanes blue, coarse unit magenta, store green, scheduler yellow, scalers light blue, host brown, other core units grey. The scheduler is split over both ends of the device, next to the lanes and the SRAM banks it serves, and the coarse unit fills the lower right.

The core estimate after placement is near 50 MHz in every run, against 130 to 167 MHz for the units alone (`runs/area-*.md`). The core's worst paths therefore most likely run between units, over distances that the units alone never see. The SRAM clock (68 to 99 MHz against 150 MHz, against more than 200 MHz for one controller alone) points the same way, at logic shared by the three banks on three sides. nextpnr prints the critical paths only after routing, so the paths themselves are not known yet.

## Routing

router1 routed the four placements side by side, one core each. The table gives the arcs left when this record was written.

| Run | Arcs | Left | After (s) |
|---|---|---|---|
| A, free | 267,221 | 44,673 | 5,625 |
| A, shell regions | 267,269 | 145,512 | 5,292 |
| B, free | 289,160 | 224,100 | 3,573 |
| B, shell regions | 288,939 | 236,900 | 2,973 |

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |      186        813 |  186   813 |    266512|      10.96      10.96|
Info:     299000 |    83953     215036 |  265   735 |    171702|       3.13    1082.55|
Info:     599000 |   195287     399036 |  435   558 |    104042|      10.23    3210.01|
Info:     919000 |   322500     586197 |  434   566 |     44673|       5.96    5625.02|
```

router1 rips up and reroutes about a third of the arcs it handles, and the rate at which arcs were finished fell from about 40 a second in the first half hour to under 20 (A, free) and 2 to 8 (the other three) later. Variant A without the regions then finished (`Routing complete`, router1 time 8,892 s, 2 h 28 min). The other three runs were still routing when this record was written and end with the session, so variant B has no routed result, and no shell lock or shell comparison exists.

## Routed variant A, without the shell regions

| Clock | Target (MHz) | Routed (MHz) | After placement (MHz) |
|---|---|---|---|
| pixel | 148.5 | 199.2 | 175.2 |
| reference | 25 | 206.6 | 199.4 |
| receive | 125 | 213.3 | 199.8 |
| Ethernet transmit | 125 | 184.2 | 181.7 |
| SRAM | 150 | 117.8 (fails) | 81.0 |
| core | 90 | 77.7 (fails) | 54.5 |

```
ERROR: Max frequency for clock         '$glbnet$shell.sram_clk': 117.80 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock               '$glbnet$core_clk': 77.65 MHz (FAIL at 90.00 MHz)
```

Utilization: 61,864 of 83,640 LUT sites, 44,319 flip-flops, 820 of 10,455 RAM write slices, 181 of 208 EBR, 55 of 156 MULT18X18D, 238 of 365 I/O, 2 of 4 PLLs.

| Clock | Worst path | Delay (ns) | Of which routing (ns) |
|---|---|---|---|
| core | `core.sched.bank[2].port.data_fifo.count` to itself | 12.88 | 10.48 |
| SRAM | `shell.g_bank[2].ctrl.sram_side_rst` to `shell.g_bank[2].ctrl.down.rbin` | 8.49 | 7.19 |
| Ethernet transmit | `shell.mac.transmitter.length` to `shell.mac.transmitter.state` | 5.43 | 3.12 |

Both failing paths are mostly wire. The core's worst path is the count of a scheduler return queue, whose cells were spread between the bank port and its requesters, and the SRAM clock's is bank C's reset, which fans out over the controller. The hold check was not run: nextpnr 0.11 printed no hold report for this design.

The crossing check (`flow/check_crossings.py`) ran on this report with an empty list and failed, as it must without `flow/crossings.txt`: 40 crossing groups, no path over its bound, and 345 further errors that show where the check itself falls short. 224 are paths from the asynchronous input pins (`rst_n`, `vid_lock`), which the check does not know as a clock, 108 are the SRAM capture transfers, whose source is an I/O register (`sa_dq[0]$tr_io$IOL`) that the check does not take for a register, and 13 are the asserting edges of the reset synchronizers, which reach the flip-flops' LSR pins by design. The list and these three rules are still to be written.

## What follows

Routed, the core reaches 77.7 MHz of 90 and the SRAM clock 117.8 of 150 MHz, both limited by wire. The scheduler's return queues need to sit with their bank ports or get a register stage on the way, as the specification plans for the scheduler's paths to the three sides and for the broadcast tree to the ten lanes, and each SRAM controller needs its reset replicated near the flip-flops it drives. Variant B and the runs with the shell regions also route several times slower than variant A without the regions, which a smaller coarse array or a lower density there would have to change before both variants can route in one session.
