# Place and route on the shared shell at 46fc9bd and e894b1d

Both variants were placed and routed with the RTL and flow of 46fc9bd, and variant A again with the RTL of e894b1d, nextpnr 0.11.1, the static placer with two threads and router1, on the shell lock committed at 591a372. The shell netlist did not change (`flow/stage.py` found `synth-shell` up to date), so the lock stayed valid and no new reference placement was taken. The runs are those of

    make pnr-locked
    python3 flow/pnr.py --build build --variants A --seeds 1 2 3 4 --jobs 4 --placer static \
        --router router1 --threads 2 --lock flow/shell_lock.json --tag locked-e894b1d

The second command is the recipe of `make pnr-locked` for variant A alone with its own folders. Eight to twelve nextpnr processes shared the 15 cores, and beside them ran a CI run on a clean clone, the synthesized-netlist smoke test and the four-state runs.

## Changes since 591a372

| Path at 591a372 | Run | Figure at 591a372 | Change |
|---|---|---|---|
| Scheduler return take: bank 1's return head stage, the compare of the three heads and the pop back into the stage's clock enable | A seed 2 | 11.25 ns, 10.14 ns of wire (three crossings of the device) | each bank pair's requester match registered from the next heads (look-ahead), so a bank's pop needs only registers beside its own stage (46fc9bd) |
| Fourth scaler's output valid into the rung writer's write pointer | A seed 3 | 11.16 ns, 5.13 ns on `core.rung_valid[3]` | every rung registered once between its scaler and the rung writer (360ad6e) |
| First scaler's phase select in front of its multipliers | A seed 2 at 46fc9bd | 11.67 ns, a LUT and two long wires (8.03 ns) before and after the multiplier | the phase coefficients registered, so each multiplier input comes from a flip-flop (e894b1d), variant A only |

The look-ahead does not change what the scheduler does in any cycle: the registered match of each bank pair is taken from the values that the two head stages load, and an assertion in `me_sched` compares it with the heads in every cycle of every simulation. Made to take the match from the current heads instead, the scheduler bench fails on that assertion at 655 ns. Lint, the unit benches and the 50 top-level runs pass at 46fc9bd, and CI passed on a clean clone at 46fc9bd in 33 minutes beside the place and route. Out of context the scheduler reaches 143.6 MHz on seed 1 (`flow/ooc.py --units scheduler`, 120 MHz asked).

## A start that did not count

The first start, at 360ad6e, held the scheduler's three return head stages, its take logic and its taken beats in a core box of 17 × 15 tiles (x 80 to 96, y 18 to 32), one more region of `flow/floorplan.py`. Every run placed with the static placer and legalised, and then stalled in the simulated-annealing refinement: after more than 30 minutes no run had passed its fifth refinement iteration, where the whole refinement had taken about 10 minutes before. A profile of one run put all of its time in one region-membership lookup of the placer's random site choice. The runs were stopped, the box was taken out (7a988ef), and the look-ahead take replaced it. A second start at 7a988ef, without the box, was stopped during placement to take the look-ahead take (46fc9bd); its refinement ran at the usual pace, so the box was the cause of the stall.

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device from `flow/hold_check.py`, the video window from `flow/video_taps.py` (R is the delay of the pixel clock's route to its global buffer, which each build routes for itself). Every routed run passes the shell check against the committed lock with 0 differences (7,442 shell fabric cells, 2 PLLs, 442 I/O cells, 7 clock cells) and the crossing check (42 crossings, 0 errors).

At 46fc9bd:

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 90 | 92.02 | 85.71 (fails) | 86.87 (fails) | 75.36 (fails) | stopped | 92.54 | 87.31 (fails) | 93.10 |
| SRAM | 150 | 154.11 | 160.85 | 160.62 | 160.85 | | 156.69 | 159.36 | 156.86 |
| pixel | 148.5 | 199.08 | 206.06 | 216.78 | 211.91 | | 206.02 | 204.79 | 203.46 |
| receive | 125 | 186.08 | 186.05 | 180.21 | 183.35 | | 185.22 | 180.73 | 180.21 |
| Ethernet transmit | 125 | 162.26 | 162.36 | 167.36 | 166.86 | | 162.26 | 166.61 | 163.80 |
| reference | 25 | 221.34 | 213.81 | 214.27 | 223.71 | | 217.86 | 215.94 | 221.34 |
| Hold (ns) | | 0.368 | 0.368 | 0.327 | 0.368 | | 0.368 | 0.368 | 0.327 |
| Video window, R and margin (ns) | | 2.528, 0.504 | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | | 2.315, 0.717 | 1.998, 0.720 | 3.366, −0.334 (fails) |
| Run time (min) | | 87.1 | 69.3 | 168.3 | 124.6 | stopped after 11,936 s of router1 | 197.3 | 204.1 | 154.8 |

At e894b1d, variant A only:

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|---|
| core | 90 | 96.92 | 93.24 | 88.11 (fails) | 90.16 |
| SRAM | 150 | 161.21 | 156.67 | 156.86 | 154.39 |
| pixel | 148.5 | 217.72 | 203.38 | 201.90 | 203.92 |
| receive | 125 | 186.64 | 186.08 | 180.18 | 180.21 |
| Ethernet transmit | 125 | 166.61 | 167.45 | 166.69 | 166.72 |
| reference | 25 | 216.87 | 216.83 | 222.47 | 221.14 |
| Hold (ns) | | 0.368 | 0.327 | 0.368 | 0.327 |
| Video window, R and margin (ns) | | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 |
| Run time (min) | | 69.6 | 87.3 | 65.1 | 68.5 |

So variant A meets every clock, hold, the shell check, the crossing check and the video window on seed 1 and on seeds 2 and 4 at e894b1d, and on seed 1 at 46fc9bd. Variant B meets them all on seed 2 at 46fc9bd; seed 4 meets every clock and hold but misses the video window, and seed 1, the committed seed, did not finish routing. Variant B was not run at e894b1d.

```
ERROR: Max frequency for clock               '$glbnet$core_clk': 85.71 MHz (FAIL at 90.00 MHz)     (A seed 2, 46fc9bd)
Info: Max frequency for clock               '$glbnet$core_clk': 92.02 MHz (PASS at 90.00 MHz)      (A seed 1, 46fc9bd)
Info: Max frequency for clock               '$glbnet$core_clk': 96.92 MHz (PASS at 90.00 MHz)      (A seed 1, e894b1d)
Info: Max frequency for clock               '$glbnet$core_clk': 92.54 MHz (PASS at 90.00 MHz)      (B seed 2, 46fc9bd)
shell_lock: PASS, 0 differences between build/pnr/B_seed2_static_router1_locked/routed.json and the lock flow/shell_lock.json
hold: worst hold slack   0.368 ns on posedge $glbnet$eth_rxc$TRELLIS_IO_IN at eth_rx_ctl$tr_io$IOL.DI
video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.717 ns                            (B seed 2)
video_taps: R = 3.366 ns                                                                           (B seed 4)
check_crossings: 42 crossings, 0 errors
```

Each variant A run used 63,763 of 83,640 LUT and carry sites (76%) and 47,603 flip-flops, each variant B run 67,796 (81%) and 51,596. `runs/pnr-46fc9bd-A1.png`, `runs/pnr-46fc9bd-B2.png` and `runs/pnr-e894b1d-A1.png` are the placements of the three runs that meet everything.

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py`.

| Unit | A seed 1, 46fc9bd | B seed 2, 46fc9bd | A seed 1, e894b1d |
|---|---|---|---|
| Lane SAD trees with running minima | 8.97 ns, slack 2.14 | 9.50 ns, slack 1.61 | 9.17 ns, slack 1.94 |
| Window scheduler | 10.87 ns, slack 0.24 | 9.85 ns, slack 1.26 | 10.09 ns, slack 1.02 |
| Broadcast to every lane | 8.27 ns, slack 2.84 | 9.06 ns, slack 2.05 | 9.57 ns, slack 1.54 |

In these three runs the scheduler's worst path is the write bus, listed below, and not the return take.

## Before and after

| Path | 591a372 | 46fc9bd / e894b1d |
|---|---|---|
| Scheduler return take | 11.25 ns, slack −0.14 (A seed 2) | not the worst core path of any finished run, nor the scheduler's worst path in the three runs above |
| Fourth scaler's valid into the rung writer | 11.16 ns (A seed 3) | not the worst core path of any finished run |
| First scaler's phase select before its multipliers | not the worst | 11.67 ns (A seed 2 at 46fc9bd); not the worst core path of any run at e894b1d |
| Core clock, variant A | 88.86, 89.62 (seeds 2 and 3; 1 and 4 stopped) | 92.02, 85.71, 86.87, 75.36 at 46fc9bd; 96.92, 93.24, 88.11, 90.16 at e894b1d |
| Core clock, variant B | no run finished | stopped, 92.54, 87.31, 93.10 |

## Worst paths left

- The scheduler's write bus: bank 1's `data_ok` flag from its port at the top left corner into `bus_busy`, the writer's `wd_valid` selection and the `data_push` register, which the placer spread across the top of the device. A seed 4 at 46fc9bd fails on it at 75.36 MHz (12.72 ns, three wires of 4.28, 2.59 and 2.76 ns), A seed 3 at 46fc9bd at 86.87 MHz and A seed 3 at e894b1d at 88.11 MHz (4.05 ns on `core.sched.data_ok[1]` alone). The flag crosses from the port beside bank B's strip to the bus logic in one cycle with the decision that uses it. A fix needs the flag, or the bus decision that uses it, registered so that only one crossing falls in a cycle. It is not made yet.
- B seed 3 fails at 87.31 MHz on frame control's `queued` flag into the dispatcher's search and row-end logic (11.45 ns, 9.33 ns of wire, 2.97 ns from (45,71) to (64,37)).
- B seed 4 misses the video window: its pixel clock route to the global buffer took R = 3.366 ns, above the 3.03 ns that 71 taps on the falling edge accept. The route is not locked (`doc/floorplan.rst`), and every other run routed it in 1.998 to 2.528 ns.

## Routing demand of variant B

`flow/congestion.py` (RUDY from each net's bounding box, nets from each run's netlist) on the eight placements at 46fc9bd gives a total demand of 742,100 (mean of variant A's seeds) against 824,300 (variant B), 11.1% more. The extra demand sits where variant B adds cells: the lanes (33,211 cells in variant A, 38,109 in variant B) and the result collector (1,153 and 2,509), and the mean demand at a lane cell's tile rises from 76.0 to 83.4. Every other unit sees 4 to 12 more at its tiles, because the lanes spread into them. The final placement wire is 604,400 (A) against 672,500 (B), 11.3% more, with 7.9% more routing arcs (275,780 and 297,640), and legalisation adds 35% more wire in B (167,400 against 124,000). Router1 took 69 to 168 minutes on variant A and 155 to 204 minutes on the three variant B runs that finished; seed 1 of variant B had 47,334 arcs left after 11,936 s.

## Not finished or not checked

```
B seed 1  921000 |   314531     595180 |  529   471 |     47334|      25.65   11936.01
```

Variant B seed 1 was stopped with arcs left at the end of the session's time for runs and counts as a failed run, so the closure target (seed 1 and one of seeds 2 to 4 of both variants) is met by variant A at e894b1d but not by variant B. Variant B was not placed and routed at e894b1d, and variant A at e894b1d was run after the four-state and netlist runs, which are at 46fc9bd. The PLL lock outputs stay untimed (README, known issue 10).
