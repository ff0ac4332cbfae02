# Place and route at d201f6d

d201f6d changes how the lanes' first engine gets its zero and mean reference. Until then
`first_next` was cleared through a synchronous reset and `first_current` took the mean through a
synchronous set, one set net for each of the eight bit planes of a lane, and in every run read at
c904211 and cf10aa1 those flip-flops were placed away from their engine (`runs/pnr-cf10aa1.md`). Now
the engine selects a reference byte in place of `first_current` inside its subtraction LUTs, on the
C and D inputs of the carry cells, which the subtraction left free. Both staging registers are plain
enabled flip-flops. Each lane takes 8 more LUT sites and 10 more flip-flops than at cf10aa1
(`runs/growth-activity.md`).

The runs are those of `make -k -j3 full` in a clean clone of d201f6d with an empty build folder,
on a machine with 15 cores, beside the other targets of `make full` (`make pnr-locked-runs`: seeds
1 to 4 of both variants, eight runs side by side, the static placer with two threads, router1,
the committed shell lock with the pixel clock route). The shell netlist is that of release 1.0.

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device
from `flow/hold_check.py`, the video window from `flow/video_taps.py`.

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core | 90 | 97.25 | 96.26 | 94.27 | 101.81 | not routed (below) |
| SRAM | 150.015 | 154.39 | 156.69 | 150.33 | 160.85 | |
| pixel | 148.5 | 217.44 | 199.56 | 206.87 | 208.99 | |
| receive | 125 | 180.60 | 186.08 | 186.05 | 186.05 | |
| Ethernet transmit | 125 | 167.36 | 161.89 | 165.34 | 166.86 | |
| reference | 25 | 214.45 | 214.41 | 213.58 | 216.12 | |
| Hold (ns) | | 0.368 | 0.327 | 0.368 | 0.368 | |
| Video window, R and margin (ns) | | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | |
| Bitstream (bytes) | | 1,808,051 | 1,806,019 | 1,805,947 | 1,803,946 | |
| Run time (min) | | 53.3 | 45.4 | 53.6 | 37.6 | |

Every variant A run meets every clock and hold, passes the shell check against the committed lock
with 0 differences (the pixel clock route included), the crossing check (42 crossings, 0 errors)
and the video window, and its bitstream packs. Variant A seed 3 leaves the least on the SRAM clock
(150.33 against 150.015 MHz, 0.2%). Each variant A run uses 64,892 of 83,640 LUT and carry sites
(77%) and 49,439 flip-flops, 182 of 208 EBR and 76 of 156 multipliers. `runs/pnr-d201f6d-A1.png` is
the placement of A seed 1.

```
Info: Max frequency for clock               '$glbnet$core_clk': 101.81 MHz (PASS at 90.00 MHz)      (A seed 4)
Info: Max frequency for clock               '$glbnet$core_clk': 94.27 MHz (PASS at 90.00 MHz)       (A seed 3)
Info: Max frequency for clock         '$glbnet$shell.sram_clk': 150.33 MHz (PASS at 150.01 MHz)     (A seed 3)
shell_lock: PASS, 0 differences between A_seed1_static_router1_locked/routed.json and the lock flow/shell_lock.json
video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.720 ns
check_crossings: 42 crossings, 0 errors
hold met on 6 clocks, worst 0.327 ns on posedge $glbnet$core_clk                                    (A seed 2)
```

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py` (delay,
slack, in ns).

| Unit | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|
| Lane SAD trees with running minima | 8.68, 2.44 | 8.42, 2.69 | 8.52, 2.59 | 8.02, 3.09 |
| Window scheduler | 9.48, 1.63 | 10.03, 1.08 | 10.19, 0.92 | 9.25, 1.86 |
| Broadcast to every lane | 8.85, 2.26 | 8.23, 2.88 | 7.86, 3.25 | 8.07, 3.04 |

The scheduler's worst path ends at a bank port's `read_ok` register in every run (10 or 11 logic
levels from a reader's bank or the registered grant). The worst core paths run from the frame
control's `queued` flag into the dispatcher's lane pointer (A seeds 1 and 2), inside the 540p
scaler (seed 3) and inside the store (seed 4).

## The lanes' staging registers

`flow/register_spread.py` on the placement of A seed 2 and B seed 1 puts the box of `first_next`
and `first_current` on that of the first engine in all ten lanes of both, where at cf10aa1 several
lanes of every run had them spread over up to 45 columns.

```
| Lane | first_next | first_current | second_next | second_current | row_low_data | first engine |
| 0 | x 22-37, y 52-59 | x 22-36, y 52-57 | x 21-37, y 63-69 | x 20-36, y 64-69 | x 35-49, y 43-53 | x 23-37, y 51-61 |   (A seed 2)
| 0 | x 13-58, y 18-74 | x 27-54, y 32-64 | x 38-55, y 48-55 | x 38-55, y 48-55 | x 38-62, y 14-51 | x 37-51, y 43-49 |   (A seed 2 at cf10aa1)
```

The placer's wire estimate after placement fell from 723,300 to 757,556 at cf10aa1 to 622,479 to
635,458 in variant A, and from 850,321 to 914,597 to 760,694 to 787,323 in variant B.

## Before and after

| | Release 1.0 (e894b1d) | cf10aa1 | d201f6d |
|---|---|---|---|
| Core clock, variant A seeds 1 to 4 (MHz) | 96.92, 93.24, 88.11, 90.16 | stopped, 94.68, 82.95, stopped | 97.25, 96.26, 94.27, 101.81 |
| Lanes' worst path, variant A (ns) | 8.29 to 9.87 | 10.38 and 12.05 | 8.02 to 8.68 |
| Variant A place and route (min) | 30.6 to 40.4 | 66.4 and 86.0 | 37.6 to 53.6 |
| Variant A LUT and carry sites, flip-flops | 64,070, 48,074 | 64,797, 49,339 | 64,892, 49,439 |
| Pixel clock route R (ns) | 1.998 to 2.859 | 1.998 | 1.998 |

## Variant B

No variant B run finished routing. Seeds 1, 2 and 4 were stopped after 4.0 hours of router1
(263.6 minutes of place and route) and seed 3 after 4.6 hours (294.1 minutes), when it was losing
about 50 arcs a minute. They count as failed runs:

| | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|
| Router1 iterations | 1,237,000 | 978,000 | 1,945,000 | 759,000 |
| Arcs left of 307,640 | 81,055 | 105,772 | 28,854 | 111,337 |
| Placer wire estimate | 787,323 | 770,766 | 773,286 | 760,694 |
| Moved by legalisation | 212,038 | 200,341 | 196,893 | 205,111 |
| Routing demand estimate (`flow/congestion.py`) | 946,102 | 929,536 | 932,838 | 918,951 |

At release 1.0 every variant B run finished after about 1.3 million iterations (108 to 182 minutes),
with 47,000 arcs left after 900,000 in seed 1. Here seed 3, the best, had 81,000 left after
1.02 million and 28,854 when it was stopped after 1,945,000; seeds 2 and 4 ran fewer than a million iterations in the
same time, which means a long search for each arc.

Each variant B run uses 68,626 of 83,640 LUT and carry sites (82%) and 53,681 flip-flops, against
68,093 and 52,067 at release 1.0, so the sites grew by 0.8% and the flip-flops by 3.1%, while the
placer's wire estimate grew by 8 to 13% seed by seed (695,640 to 710,285 at release 1.0) and legalisation moves
the placement further (162,629 to 186,846 at release 1.0). The routing demand estimate peaks in the
block-RAM rows beside the lanes (Y22) and the scalers (Y57 to Y59), as at release 1.0, but higher
(193 to 255 against 197 in release-1.0 seed 1). `runs/pnr-d201f6d-B3.png` is the placement of
B seed 3; no routed picture of variant B exists.

`flow/wire_by_unit.py` sums, for each group of nets named after the unit that holds them, the
half perimeter of every net's tiles in the placement, here for release-1.0 B seed 1 against
d201f6d B seed 3 (the twelve largest growths of the total's 77,612):

```
python3 flow/wire_by_unit.py <release 1.0 B1 placed.json> <its netlist.json> <d201f6d B3 placed.json> <its netlist.json> --rows 12
```

| Group | Wire before | Nets before | Wire after | Nets after | Change |
|---|---:|---:|---:|---:|---:|
| core.collect | 26772 | 3384 | 35212 | 3786 | +8440 |
| core.g_lane[].lane.first_engine | 37406 | 6314 | 45278 | 6478 | +7872 |
| core.cur_data | 26800 | 640 | 31564 | 640 | +4764 |
| core.store.write_data | 8244 | 128 | 12004 | 128 | +3760 |
| core.g_lane[].lane.quadrant_vy | 1870 | 400 | 5249 | 400 | +3379 |
| core.g_lane[].lane.even_bank | 19236 | 640 | 22512 | 640 | +3276 |
| core.g_lane[].lane.odd_data_ | 8293 | 1051 | 11217 | 1033 | +2924 |
| core.g_lane[].lane.row_high_data | 3257 | 383 | 5980 | 356 | +2723 |
| core.store.bank_or_ | 6059 | 512 | 8782 | 495 | +2723 |
| core.dispatch | 19703 | 1473 | 22193 | 1487 | +2490 |
| core.g_lane[].lane.wret_data | 6862 | 640 | 9052 | 640 | +2190 |
| core.g_scaler[].scaler.v | 25667 | 2741 | 27751 | 2748 | +2084 |
| Total | 684983 | 82442 | 762595 | 84900 | +77612 |

The growth is spread over the design, not held by one unit. The largest parts are the collector,
whose lane multiplexer gained the 24 bits of mean and activity and whose registered one-hot grant
drives every lane's `res_ready`, and the first engine, which now also feeds the activity sums. The
current rows broadcast to the lanes (`cur_data`) and the store's write data and bank outputs
follow. The script names a group by the net's name up to its first capital or digit, so one
signal can be split over two groups (`odd_data` and `odd_data_`), and net counts are bits.

## The other targets of the same run

Every other target of `make full` ran beside the eight runs and finished before this record was
written. Only `make quality` failed, because the quality target is missed (README, known issue 1).

| Target | Result | Compared with release 1.0 |
|---|---|---|
| `make ci` | lint, constraints (238 ports, 0 errors), model tests (68 passed), flow tests (222 passed), unit benches (4 units), 62 top-level runs, synthesis and packing of both variants, 7 of 7 planted faults caught | every stage passes |
| `make hold-demo` | the hold check fails on both planted violations and passes on the shared clock | as before |
| `make quality` | 9 of 27 rungs within 3%, `runs/quality-d201f6d.md`; the target exits with 1 | every total equal to `runs/quality-6c58aad.md` |
| `make model` | six configurations pass, 55 to 157 s each | same state counts as `runs/murphi-25e0f4d.md` |
| `make full-run` | both variants, 52 of 52 checks each, every record matches the model, worst latency 0.503 ms (A) and 0.506 ms (B), lanes busy 84.5% to 84.7% | 0.500 and 0.501 ms |
| `make netlist` | primitive models pass, four smoke runs pass | as before |
| `make four-state` | both variants pass, 133,198 (A) and 133,200 (B) pin changes checked, none unknown | as at a7bc90e |
| `make coverage` | 95.3% of the RTL lines, bar 90% | 94.8% |
| `make growth` | +3.61% (A) and +2.60% (B) against below 10% | |

Beside the run, `make -C formal planted` found all five planted bugs in 78 s.

```
ci: all stages passed
mutate: 7 passed, 0 failed
record written to runs/quality-d201f6d.md, 18 of 27 rungs above 1.03
model: all configurations pass
full A: worst latency field 45244 cycles (0.503 ms), target 180000, limit 360000, worst wire time 0.512 ms
full B: worst latency field 45518 cycles (0.506 ms), target 180000, limit 360000, worst wire time 0.523 ms
netlist: 4 passed, 0 failed
coverage: passed, 95.3% of the RTL lines, the bar is 90%
growth: B ten lanes and packetizer 20313 -> 20841 LUT sites, +2.60% against below 10%, met
```

## Not run or not checked

No variant B run routed, so the release rule is missed and there is no release 2.0. The variant
B rows of the clock, hold, video window, crossing and bitstream checks are empty. The release
target failed as it should, and `make -k -j3 full` exited with status 2 (`make quality` and
`make pnr-locked-runs` failed):

```
release: variant A PASS on seed 1 and seed 2, 3, 4
release: variant B FAIL, seed 1 missed; none of seeds 2 to 4 met (2, 3, 4 run)
release: FAIL
make[1]: *** [Makefile:122: pnr-locked-runs] Error 1
```

The reference placement was not taken again, because the shell netlist is
that of release 1.0 and every variant A run passed the shell check against the committed lock.
The out-of-context unit runs were not repeated. The lane changes after d201f6d (cb85018, 12
flip-flops a lane fewer, `runs/growth-activity.md`) have not been placed and routed.
