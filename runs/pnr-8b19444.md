# Place and route at 8b19444

8b19444 changes one unit against 664da8f (`runs/pnr-664da8f.md`): the coarse unit forms its
window terms `head_base`, `head_low` and `head_high` from `head_column`, a registered copy of the
head block's column that only they load, instead of from the block queue's head itself. At
664da8f variant A seed 1 missed the core clock at 86.10 MHz on the queue's column into the compare
that forms `head_high`, whose carry cells were placed across the device from both the queue and
the flip-flop they feed. The terms are now ready two cycles after the head changes, and a block
starts at a head age of three; an assertion in `rtl/core/me_coarse.sv` checks at every block start
that the copy has caught up (seen to fire on a planted stale copy in the coarse unit bench).

The shell netlist is unchanged, so the runs use the lock of 664da8f (`flow/shell_lock.json`, with
the pixel clock route). `make synth` and then `make pnr-locked-runs JOBS=8` placed and routed seeds
1 to 4 of both variants side by side (the static placer with two threads, router1) on a machine
with 15 cores, which also ran CI on a clean clone of 8b19444 (35 minutes) during the first hour of
routing and the placement analyses below, and nothing else.

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device
from `flow/hold_check.py`, the video window from `flow/video_taps.py`.

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|---|
| core | 90 | 98.21 | 94.09 | 99.19 | 96.02 |
| SRAM | 150.015 | 160.18 | 160.18 | 157.01 | 156.84 |
| pixel | 148.5 | 193.46 | 193.46 | 193.46 | 188.82 |
| receive | 125 | 199.68 | 199.20 | 196.23 | 201.90 |
| Ethernet transmit | 125 | 147.45 | 147.43 | 146.97 | 144.22 |
| reference | 25 | 220.65 | 209.12 | 217.58 | 214.87 |
| Hold (ns) | | 0.368 | 0.368 | 0.368 | 0.368 |
| Video window, R and margin (ns) | | 1.998, 0.197 | 1.998, 0.197 | 1.998, 0.197 | 1.998, 0.197 |
| Bitstream (bytes) | | 1,815,432 | 1,817,436 | 1,803,964 | 1,801,210 |
| Router1 iterations | | 1,061,108 | 1,090,683 | 709,366 | 646,279 |
| Run time (min) | | 182.9 | 244.8 | 92.8 | 81.1 |

All four variant A runs meet every clock and hold. The worst core path of seed 1 is 10.18 ns,
against 11.61 ns at 664da8f. Every variant A run passes the shell check against the lock with 0
differences, the pixel clock route included, the crossing check (42 crossings, 0 errors), the video window at 65
taps and the bitstream packing. Each uses 65,028 of 83,640 LUT and carry sites (77%), 49,414
flip-flops, 182 of 208 EBR and 76 of 156 multipliers, 11 LUT sites and 7 flip-flops more than at
664da8f. `runs/pnr-8b19444-A1.png` is the placement of A seed 1.

```
Info: Max frequency for clock               '$glbnet$core_clk': 98.21 MHz (PASS at 90.00 MHz)    (A seed 1)
shell_lock: PASS, 0 differences between build/pnr/A_seed1_static_router1_locked/routed.json and the lock flow/shell_lock.json
check_crossings: 42 crossings, 0 errors                                                           (A seed 1)
video_taps: PASS, VID_DELAY_TAPS 65 on the falling edge leaves 0.197 ns                            (A seed 1)
hold met on 6 clocks, worst 0.368 ns on posedge $glbnet$eth_rxc$TRELLIS_IO_IN                     (A seed 1)
```

Seeds 3 and 4 give the same six clock figures as two runs of the same RTL and seeds made beside
the layout of 664da8f (named in `runs/pnr-664da8f.md`, whose figures were not recorded there), so
nextpnr repeats a run of one netlist and seed.

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py` (delay,
slack, in ns), and nextpnr's worst core path.

| Unit | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|
| Lane SAD trees with running minima | 8.89, 2.22 | 9.24, 1.87 | 8.55, 2.56 | 8.39, 2.72 |
| Window scheduler | 10.17, 0.94 | 10.63, 0.48 | 9.99, 1.12 | 9.71, 1.40 |
| Broadcast to every lane | 8.89, 2.22 | 9.24, 1.87 | 8.55, 2.56 | 8.11, 3.00 |
| Worst core path (ns) | 10.18 | 10.63 | 10.08 | 10.41 |

The scheduler's worst path ends at a bank port's `read_ok` register in every run, as at 664da8f
and d201f6d. The worst core path of seed 2 is the scheduler's (a read requester's bank into a bank
port's `read_ok`, 0.48 ns left), of seed 1 from the MAC's transmit FIFO flag into the packetizer's
record register, of seed 3 from the video stage into the frame control, of seed 4 from
the frame control into the dispatcher's lane pointer. No coarse-unit path is among them.

## Variant B

Every variant B run was stopped in router1 after about 3.6 hours (12,899 to 13,114 s of router1,
about 241 minutes of place and route), once the last variant A run had finished, and counts as a
failed run.

| | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|
| Router1 iterations, stopped | 914,000 | 970,000 | 867,000 | 942,000 |
| Arcs left | 92,090 | 82,749 | 104,209 | 78,339 |
| Placer wire estimate | 749,466 | 765,770 | 779,335 | 728,759 |
| Moved by legalisation | 248,657 | 238,960 | 238,038 | 201,448 |
| Routing demand estimate (`flow/congestion.py`) | 908,700 | 924,558 | 938,525 | 887,429 |
| Mean demand of a tile with demand | 79.77 | 81.16 | 82.38 | 77.90 |

```
Info:     914000 |   309269     595802 |  487   513 |     92090|      36.65   13114.20|             (B seed 1, stopped)
Info:     942000 |   316548     615300 |  499   501 |     78339|      38.14   13058.75|             (B seed 4, stopped)
```

Each variant B run uses 68,781 of 83,640 LUT and carry sites (82%) and 53,656 flip-flops. The
variant A runs have a mean tile demand of 66.40 to 70.84 and a total of 756,405 to 807,061. At
664da8f seed 4 had 43,381 arcs left after 1,000,000 iterations and routed after 1,465,442, and
seed 1 had 67,246 left after 1,000,000; here the three seeds that reached 900,000 iterations had
83,522 to 93,948 arcs left there, against 75,225 (seed 1) and 52,088 (seed 4) at 664da8f. In its last
hour router1 ran 137,000 to 159,000 iterations in each run and the arcs left fell by 14,039 to
19,112, so none of the four was near the end.

Wire added by variant B, by unit, between the placements of A seed 3 and B seed 1
(`flow/wire_by_unit.py`, half-perimeter wire in tiles):

| Group | A seed 3 | B seed 1 | Change |
|---|---:|---:|---:|
| lanes' scoring (sums and minima; the quadrant minima in B) | 11,723 | 35,045 | +23,322 |
| result collector (136 quadrant bits a lane through its multiplexer in B) | 14,924 | 31,589 | +16,665 |
| coarse unit (the same nets) | 113,619 | 125,758 | +12,139 |
| lanes' first engine | 34,770 | 43,357 | +8,587 |
| lanes' second engine | 18,011 | 26,228 | +8,217 |
| current-row data | 23,126 | 29,984 | +6,858 |
| dispatcher | 17,168 | 23,205 | +6,037 |
| Total | 605,310 | 738,547 | +133,237 |

Variant B adds wire in its own logic (scoring and collector, about 40,000) and lengthens the nets
of units that it does not change (the coarse unit, dispatcher and engines, about 40,000 more), so
the extra density spreads the whole core.

## Before and after

| | 664da8f | 8b19444 |
|---|---|---|
| Core clock, variant A seeds 1 to 4 (MHz) | 86.10, 96.77, 94.81, 97.80 | 98.21, 94.09, 99.19, 96.02 |
| Variant A runs that meet everything | seeds 2, 3, 4 | seeds 1, 2, 3, 4 |
| Variant A router1 iterations | 776,913 to 804,916 | 646,279 to 1,090,683 |
| Variant B runs routed | seed 4 (core 92.14 MHz) | none of four |
| Variant A LUT and carry sites, flip-flops | 65,017, 49,407 | 65,028, 49,414 |
| Variant B LUT and carry sites, flip-flops | 68,770, 53,649 | 68,781, 53,656 |

## Not run or not checked

The release rule fails on variant B and passes on variant A, and `flow/pnr.py` exited with status 1:

```
release: variant A PASS on seed 1 and seed 2, 3, 4
release: variant B FAIL, seed 1 missed; none of seeds 2 to 4 met (2, 3, 4 run)
release: FAIL
```

Variant B has no clock, hold, crossing, video window or bitstream figures, because no run routed.

Only `make synth` and `make pnr-locked-runs` ran for this record, not `make full`. CI passed on a
clean clone of 8b19444 with an empty home folder in 35 minutes beside the place and route (70
top-level runs, the reset fan-out check on both netlists, 7 of 7 planted faults). The reference
placement was not taken again, because the shell netlist is that of 664da8f. The out-of-context
unit runs, the quality comparison, the Murphi models, the full-length run, the netlist smoke test,
the four-state run and the line coverage were not repeated.
