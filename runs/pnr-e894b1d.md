# Place and route on the shared shell at e894b1d, both variants

Both variants were placed and routed with the RTL of e894b1d, nextpnr 0.11.1, the static placer with two threads and router1, on the shell lock committed at 591a372. The shell netlist did not change (`flow/stage.py` found `synth-shell` up to date), so the lock stayed valid and no new reference placement was taken. Variant A ran at e894b1d itself (its four runs are also quoted in `runs/pnr-46fc9bd.md`), variant B at 27c2a4c, whose RTL, flow and synthesized netlists are those of e894b1d (`flow/stage.py` found `synth-A` and `synth-B` up to date). The commands are the recipe of `make pnr-locked`, one variant at a time, with their own folders:

    python3 flow/pnr.py --build build --variants A --seeds 1 2 3 4 --jobs 4 --placer static \
        --router router1 --threads 2 --lock flow/shell_lock.json --tag locked-e894b1d
    python3 flow/pnr.py --build build --variants B --seeds 1 2 3 4 --jobs 4 --placer static \
        --router router1 --threads 2 --lock flow/shell_lock.json --tag locked-e894b1d

Variant A's four runs shared the machine with the four-state and netlist runs of 46fc9bd; variant B's four runs shared it with the four-state and netlist runs of 27c2a4c, a CI run on a clean clone and unit and top-level simulations of the scheduler change named below; the load average read once during placement was 15.1 on 15 cores.

## Repeatability

Variant A seed 1 was placed a second time at 27c2a4c (`--place-only`, tag `repeat-e894b1d`). All 113,673 cells came to the same tiles as in the first placement, and the last two wire-length lines of the refinement read the same in both logs (595,276 and 595,297 at iteration 25), and the shell check passed with 0 differences. With the same netlist, seed and thread count nextpnr 0.11.1 repeats its placement here, so a new run of unchanged sources is expected to give the same figures. Routing was not repeated.

## Changes since 46fc9bd

| Path at 46fc9bd | Run | Figure at 46fc9bd | Change |
|---|---|---|---|
| First scaler's phase select in front of its multipliers | A seed 2 | 11.67 ns, a LUT and two long wires (8.03 ns) | the phase coefficients registered, so each multiplier input comes from a flip-flop (e894b1d) |

Lint, the unit benches and the 50 top-level runs pass at e894b1d, CI passed on a clean clone at eb18e8d (same RTL) in 33 minutes, and the synthesized-netlist smoke test and the four-state run pass at 27c2a4c (`runs/netlist-27c2a4c.md`, `runs/four-state-27c2a4c.md`).

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device from `flow/hold_check.py`, the video window from `flow/video_taps.py` (R is the delay of the pixel clock's route to its global buffer, which each build routes for itself). Every routed run passes the shell check against the committed lock with 0 differences (7,442 shell fabric cells, 2 PLLs, 442 I/O cells, 7 clock cells) and the crossing check (42 crossings, 0 errors).

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 90 | 96.92 | 93.24 | 88.11 (fails) | 90.16 | 91.80 | 87.57 (fails) | 87.05 (fails) | 90.42 |
| SRAM | 150 | 161.21 | 156.67 | 156.86 | 154.39 | 159.64 | 157.08 | 156.81 | 159.92 |
| pixel | 148.5 | 217.72 | 203.38 | 201.90 | 203.92 | 202.18 | 196.08 | 204.88 | 206.27 |
| receive | 125 | 186.64 | 186.08 | 180.18 | 180.21 | 180.18 | 186.05 | 186.05 | 180.18 |
| Ethernet transmit | 125 | 166.61 | 167.45 | 166.69 | 166.72 | 166.72 | 165.56 | 162.87 | 167.36 |
| reference | 25 | 216.87 | 216.83 | 222.47 | 221.14 | 224.37 | 228.83 | 220.12 | 227.38 |
| Hold (ns) | | 0.368 | 0.327 | 0.368 | 0.327 | 0.327 | 0.327 | 0.368 | 0.368 |
| Video window, R and margin (ns) | | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | 2.859, 0.173 | 2.369, 0.663 | 2.321, 0.711 | 1.998, 0.720 |
| Run time (min) | | 69.6 | 87.3 | 65.1 | 68.5 | 259.6 | 240.4 | 333.8 | 212.5 |

So both variants meet every clock, hold, the shell check, the crossing check and the video window on seed 1, the committed seed, and on at least one of seeds 2 to 4: variant A on seeds 2 and 4, variant B on seed 4, all with the RTL of e894b1d and one shell placement.

```
Info: Max frequency for clock               '$glbnet$core_clk': 96.92 MHz (PASS at 90.00 MHz)      (A seed 1)
Info: Max frequency for clock               '$glbnet$core_clk': 91.80 MHz (PASS at 90.00 MHz)      (B seed 1)
Info: Max frequency for clock               '$glbnet$core_clk': 90.42 MHz (PASS at 90.00 MHz)      (B seed 4)
ERROR: Max frequency for clock               '$glbnet$core_clk': 87.57 MHz (FAIL at 90.00 MHz)     (B seed 2)
shell_lock: PASS, 0 differences between build/pnr/B_seed1_static_router1_locked-e894b1d/routed.json and the lock flow/shell_lock.json
hold: worst hold slack   0.327 ns on posedge $glbnet$core_clk                                         (B seed 1)
video_taps: R = 2.859 ns                                                                           (B seed 1)
video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.173 ns                            (B seed 1)
check_crossings: 42 crossings, 0 errors
```

Each variant A run used 64,070 of 83,640 LUT and carry sites (77%) and 48,074 flip-flops, each variant B run 68,093 (81%) and 52,067, both 182 of 208 EBR and 76 of 156 multipliers. `runs/pnr-e894b1d-A1.png` and `runs/pnr-e894b1d-B1.png` are the placements of seed 1 of each variant.

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py` (delay, slack, in ns).

| Unit | A seed 1 | A seed 2 | A seed 4 | B seed 1 | B seed 4 |
|---|---|---|---|---|---|
| Lane SAD trees with running minima | 9.17, 1.94 | 9.87, 1.24 | 8.29, 2.82 | 10.83, 0.28 | 9.84, 1.27 |
| Window scheduler | 10.09, 1.02 | 10.72, 0.39 | 11.09, 0.02 | 10.75, 0.36 | 10.19, 0.92 |
| Broadcast to every lane | 9.57, 1.54 | 9.87, 1.24 | 8.98, 2.13 | 9.71, 1.40 | 9.32, 1.79 |

The lanes' worst path in B seed 1 is the result collector's `res_ready` flag into a lane's result register (3.79 ns on `core.res_ready[0]`); the scheduler's worst path in variant A is its write bus (below), in B seed 1 the registered grant into bank 1's `read_ok` (11 levels), in B seed 4 bank 0's command stage into the port's pending count (5.04 ns on one wire). The broadcast's worst path is the dispatcher's centre into its job register in every run.

## Before and after

| Path | 46fc9bd | e894b1d |
|---|---|---|
| First scaler's phase select before its multipliers | 11.67 ns, slack −0.56 (A seed 2) | not the worst core path of any run |
| Core clock, variant A | 92.02, 85.71, 86.87, 75.36 | 96.92, 93.24, 88.11, 90.16 |
| Core clock, variant B | stopped, 92.54, 87.31, 93.10 | 91.80, 87.57, 87.05, 90.42 |
| Seeds meeting everything | A: 1; B: 2 | A: 1, 2, 4; B: 1, 4 |

## Worst paths left

- Variant A: the scheduler's write bus in seeds 2, 3 and 4. Bank 1's `data_ok` flag from its port at the top left goes through the bus logic into the write-data ready of the rung writer's output FIFO, three long wires in one cycle (A seed 3: 11.35 ns, 9.69 ns of it wire, 4.05 ns on `core.sched.data_ok[1]` alone, 88.11 MHz). Registering the flag once more beside the bus logic and letting the port show room below 14 beats instead of 15 takes one wire out of that cycle; that change passes the scheduler bench, the 50 top-level runs, lint and the Murphi models, but it is not in this RTL and was not placed and routed.
- B seed 2 fails at 87.57 MHz on the video pad's start-of-frame flag into the top writer's commit pointer (11.41 ns, 9.90 ns of wire): `core.top_sof` runs 4.15 ns from (32,76) to the top writer at (43,5), whose stream logic the placer stretched along the top edge from x 42 to x 98.
- B seed 4 meets core at 90.42 MHz; its worst path is the same kind, the fourth scaler's start-of-frame flag into the store's stream (11.06 ns, 9.03 ns of wire, 2.18 ns from (70,91) to (38,88)).
- B seed 3 fails at 87.05 MHz on the result collector's lane pointer into its `res_ready` flag (11.49 ns, 8.71 ns of wire), the flag that is also the lanes' worst path in B seed 1.
- B seed 1's worst core path runs from the coarse unit's queue into the LSR of its head register (10.89 ns, 8.53 ns of wire).
- B seed 1 routed the pixel clock to its global buffer in R = 2.859 ns and leaves 0.173 ns of the video window; the route is not locked (`doc/floorplan.rst`).

## Routing demand of variant B

`flow/congestion.py` (RUDY from each net's bounding box, nets from each run's netlist) on the eight placements gives a total demand of 738,700 (mean of variant A's seeds) against 858,300 (variant B), 16.2% more; the final placement wire is 598,100 against 703,400 (17.6% more), with 8% more routing arcs (277,671 and 299,704). Place and route took 65 to 87 minutes a run on variant A and 212 to 334 minutes on variant B, most of it in router1 and there in the last 30,000 arcs: B seed 1 had 22,067 arcs left after 11,055 s and 1,520 after 13,172 s. At 46fc9bd the difference in demand was 11.1%; the larger lanes and result collector of variant B remain where the extra demand sits (`runs/pnr-46fc9bd.md`).

## Not finished or not checked

Every run finished routing.

The PLL lock outputs stay untimed (README, known issue 10). Routing was not repeated for the repeatability check, only placement.
