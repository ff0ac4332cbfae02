# Place and route on the shared shell at 591a372

Both variants were placed and routed with the RTL of 6a61f08 and the flow of 591a372, nextpnr 0.11.1, the static placer with two threads and router1, on the shell lock that `make pnr-reference` and `make shell-lock` wrote at 591a372. The runs are those of

    make pnr-locked

with eight nextpnr processes sharing the 15 cores, and a CI run beside them for the first half hour.

## Changes since 1799f7e

The shell changed, so the reference placement was taken again and every run is new.

| Path at 1799f7e | Run | Figure at 1799f7e | Change |
|---|---|---|---|
| Video input window, rising-edge capture with 0 taps | every run | misses by 0.50 to 0.87 ns | luma pins captured on the falling edge by the I/O cell's IDDRX1F (its Q1), `VID_DELAY_TAPS` 71 |
| Shell SRAM status into frame control's closing queue | A seed 4, B seed 4 | 12.19 ns, 11.75 ns | break flags registered in frame control (045dfb5) |
| Third scaler's vertical multiplier without its registers | A seed 3 | 11.91 ns (4.40 + 3.07 + 4.04) | taps registered again before the multipliers and products registered after them |
| Dispatcher rung arithmetic, `numerator_y` to `rung_q_cy` | A seed 4 (broadcast) | 11.27 ns | scaling in three steps, the multiply and the negation in separate cycles |
| Collector `held` through the stale test into the dispatcher's FIFO count | B seed 2 | 11.63 ns, 16 levels | sorted result registered before the dispatcher |
| Scheduler bank 1 return FIFO head into its read pointer's clock enable | B seeds 2 and 4 | 11.42 ns (slack −0.31) | a return head stage (skid register) per bank before the take logic |
| Bank A controller, reset copy into the clock enable of `words_left` | B seed 4 (SRAM) | 6.69 ns | the word count takes its enable from its own copy of the word slot flag |

The scheduler's return head stage adds one cycle to the return path, so the scheduler bench's bound on old-epoch data after an SRAM reset went from 20 to 21 cycles; with 20 the bench fails on `epoch_wrap` at 21 cycles. Lint, the unit benches and the 50 top-level runs pass at 6a61f08, and CI passed on a clean clone at 6a61f08.

## Two starts that did not count

The first locked start, on the lock taken from the reference at 6a61f08, stopped in the floorplan script of every variant B run within a minute:

```
RuntimeError: shell lock: $PACKER_VCC shares a cluster with locked shell.mac.tx_frames.answer_fresh_TRELLIS_FF_Q but has no site in the lock
```

The packer's constant drivers pair with the first flip-flop that takes the constant on DI, as a LUT does with the first flip-flop it feeds, and variant B's first such user was a locked shell flip-flop. `flow/shell_pairs.py` now moves the constant of each of the 25 shell flip-flops with a constant on DI to M (3ac7764). The same start showed that the old results in a run folder were checked as the new run's after nextpnr failed, so `flow/pnr.py` now empties each run folder before the run.

The second start at 3ac7764 placed and routed, but the floorplan had put eight LUTs of the luma capture logic into the top strip, because synthesis named them after the IDDRX1F outputs (`shell.g_luma[9].capture.q_LUT4_...`), which matched no side and so took the top by default. Variant A seed 2 routed in 63.6 minutes and missed only the pixel clock (99.40 MHz, 8.94 ns of wire from the bottom strip to the top and back); its core clock reached 97.17 MHz and SRAM 169.92 MHz, and `flow/video_taps.py` passed with R = 2.315 ns and 0.717 ns of margin. The other seven runs were stopped in router1. 591a372 sends `shell.g_luma` cells to the bottom strip, and the reference placement and the lock were taken again.

## Reference placement

Variant A seed 1 with the shell regions and no lock was placed again (`make pnr-reference`, `--place-only`, 27 minutes), and `make shell-lock` wrote `flow/shell_lock.json` from it: 7,474 shell, I/O and clock cells and 421 other members of their packer clusters. Its check against the lock of 3ac7764 failed with 7,295 differences, as it must after a floorplan change (the first reference at 6a61f08 had differed from the lock of 1799f7e in 8,230), and the new file was committed with 591a372.

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device from `flow/hold_check.py`, the video margin from `flow/video_taps.py`.

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|---|
| core | 90 | stopped | 88.86 (fails) | 89.62 (fails) | stopped |
| SRAM | 150 | | 161.08 | 160.85 | |
| pixel | 148.5 | | 203.42 | 217.44 | |
| receive | 125 | | 186.08 | 186.08 | |
| Ethernet transmit | 125 | | 161.29 | 167.36 | |
| reference | 25 | | 217.96 | 219.06 | |
| Hold | | | met, 0.327 ns | met, 0.368 ns | |
| Crossing check | | | 42 groups, 0 errors | 42 groups, 0 errors | |
| Shell check | | | passes | passes | |
| Video window (R, margin) | | | 2.315 ns, 0.717 ns | 2.315 ns, 0.717 ns | |
| Run time | | stopped after 8,818 s of router1 | 69.6 min | 153.7 min | stopped after 8,612 s of router1 |

Variant B seeds 1 to 4 were stopped in router1 after 8,297 to 8,689 s, with 12,866 to 73,881 arcs left.

Each variant A run used 63,853 of 83,640 LUT and carry sites (76%), 47,621 flip-flops, 182 DP16KD, 55 MULT18X18D, 134 IOLOGIC and 70 SIOLOGIC; each variant B run 67,886 LUT and carry sites (81%). Both finished runs pass the shell check against the committed lock:

```
shell_lock: shell fabric 7442, 0 differ, 0 cluster members beside shell cells that the lock does not hold; PLL 2, 0 differ; I/O 442, 0 differ; clock 7, 0 differ; pixel clock route not compared (placement)
shell_lock: PASS, 0 differences between build/pnr/A_seed2_static_router1_locked/routed.json and the lock flow/shell_lock.json
shell_lock: PASS, 0 differences between build/pnr/A_seed3_static_router1_locked/routed.json and the lock flow/shell_lock.json
hold: worst hold slack   0.327 ns on posedge $glbnet$core_clk at core.g_lane[0].lane.odd_bank.0.1.ADB6
video_taps: R = 2.315 ns
video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.717 ns
check_crossings: 42 crossings, 0 errors
```

No variant B run finished, so the shell check of variant B and the comparison of both variants' shells on this lock are not shown here. `runs/pnr-591a372-A2.png` is the placement of variant A seed 2 after routing, `runs/pnr-591a372-B4.png` the placement of variant B seed 4 before routing (its routing did not finish).

## Before and after

| Path | 1799f7e | 591a372 |
|---|---|---|
| Video window | misses by 0.50 to 0.87 ns (rising edge, 0 taps) | 0.717 ns of margin (falling edge, 71 taps), A seeds 2 and 3 |
| Frame control closing queue | 12.19 ns (A seed 4) | not the worst core path of A seeds 2 and 3 (not measured further) |
| Third scaler's vertical multiplier | 11.91 ns (A seed 3) | not the worst core path of A seeds 2 and 3 (not measured further) |
| Dispatcher rung arithmetic (broadcast) | 11.27 ns, slack −0.16 (A seed 4) | broadcast worst 8.81 ns, slack 2.30 (A seed 2); 10.28 ns, slack 0.83 (A seed 3) |
| Scheduler return FIFO into its read pointer | slack −0.31 (B seeds 2 and 4) | moved into the return head stage, slack −0.14 (A seed 2) and −0.04 (A seed 3) |
| SRAM clock, variant A | 153.33 (A seed 2) | 161.08 (A seed 2), 160.85 (A seed 3) |
| Core clock, variant A | 90.79, 83.98, 82.03 (seeds 2 to 4) | 88.86, 89.62 (seeds 2 and 3) |

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py`.

| Unit | A seed 2 | A seed 3 |
|---|---|---|
| Lane SAD trees with running minima | 8.93 ns, slack 2.18 | 10.28 ns, slack 0.83 |
| Window scheduler | 11.25 ns, slack −0.14 | 11.15 ns, slack −0.04 |
| Broadcast to every lane | 8.81 ns, slack 2.30 | 10.28 ns, slack 0.83 |

In seed 3 the lane and broadcast rows are one path, from a broadcast leaf register to a lane's score centre with 5.30 ns on `core.cur_data[837]`.

## Worst paths left

- Seed 2 fails core at 88.86 MHz on the scheduler's return take, from bank 1's return head stage through the take logic back into the stage's own clock enable, 11.25 ns with 10.14 ns of wire:

```
Source core.sched.bank[1].return_head_stage.out_data_TRELLIS_FF_Q_81.Q
Net core.sched.return_head[164] (37,39) -> (111,39)       3.18
Net core.sched.return_pop[1] (111,39) -> (36,37)          3.24
Net core.sched.bank[1].return_head_stage.out_ready_LUT4_C_Z (36,37) -> (104,36)   3.11
Sink core.sched.bank[1].return_head_stage.out_valid_TRELLIS_FF_Q.CE
```

  The stage did end the wire from the port's FIFO, but the take logic compares the heads of all three banks, whose ports sit by strips on opposite sides, and the placer spread the stage's own registers between them. The pop still returns to the stage in the cycle of the compare. A fix needs either the take logic and the three stages held together in one place (a core region for them) or a take decision registered ahead of the pop.
- Seed 3 fails core at 89.62 MHz on the fourth scaler's output valid into the rung writer's write pointer, 11.16 ns with 5.13 ns on `core.rung_valid[3]` from (7,83) to (39,7): the scaler sits by the video input at the bottom and its writer by bank A at the top. A register stage on the scaler outputs, or the writer's input logic registered, ends that wire. The scheduler path above misses by 0.04 ns in the same run.

## Placement wire of variant B

Over the four seeds the final placement wire is 606,600 (mean) in variant A and 680,100 in variant B, 12.1% more, against 7.9% more routing arcs (276,100 and 298,000). The legaliser adds 116,700 to the wire of variant A on average and 172,800 to that of variant B, 48% more, so about a third of the growth comes from legalising at 81% of the LUT sites against 76%. The rest follows the arcs of the quadrant search. Router1 had not finished any variant B seed after more than 138 minutes, with eight runs sharing the machine.

## Not finished or not checked

Six runs were stopped at the end of the session's time for runs and count as failed. Their last progress lines (arcs routed with and without rip-up, arcs left, seconds of router1):

```
A seed 1  819000 |   277424     530733 |  510   490 |     21715|      25.29    8818.32
A seed 4  639000 |   195258     433173 |  548   452 |     46133|      46.58    8612.42
B seed 1  767000 |   250047     506807 |  578   422 |     73881|      28.35    8296.60
B seed 2 1006000 |   346793     647206 |  493   507 |     18462|      18.14    8688.91
B seed 3  872000 |   281632     579106 |  442   558 |     46259|      33.26    8496.23
B seed 4 1126000 |   398243     714560 |  352   591 |     12866|      10.64    8469.47
```

The committed seed of both variants did not finish, so the closure target is not shown by this record. The PLL lock outputs stay untimed (README, known issue 10).
