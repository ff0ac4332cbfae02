# Place and route with the activity measure at cf10aa1

Both variants were placed and routed on seeds 1 to 4 with the RTL of cf10aa1, which is that of
c904211 (`runs/pnr-c904211.md`) plus the registered drained test of the scheduler reader (fc7af72).
The shell netlist is that of release 1.0, and the runs used the committed shell lock with the pixel
clock route. The command was the recipe of `make pnr-locked-runs` in a clean clone of cf10aa1, eight
runs side by side on a machine with 15 cores:

    make synth
    make pnr-locked-runs JOBS=8

Beside the eight runs the machine ran only one lint, the lane bench, one top-level test set and one
placement of variant A (below); the load average read once during routing was 8.0.

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device
from `flow/hold_check.py`, the video window from `flow/video_taps.py`.

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core | 90 | stopped in router1 | 94.68 | 82.95 (fails) | stopped in router1 | stopped in router1 |
| SRAM | 150.015 |  | 160.90 | 157.51 |  | |
| pixel | 148.5 |  | 210.08 | 209.73 |  | |
| receive | 125 |  | 186.05 | 180.73 |  | |
| Ethernet transmit | 125 |  | 162.87 | 162.26 |  | |
| reference | 25 |  | 213.63 | 223.66 |  | |
| Hold (ns) | |  | 0.368 | 0.327 |  | |
| Video window, R and margin (ns) | |  | 1.998, 0.720 | 1.998, 0.720 |  | |
| Run time (min) | | stopped after 107 | 86.0 | 66.4 | stopped after 107 | stopped after 107 |

Both routed runs pass the shell check against the committed lock with 0 differences, the pixel
clock route included, the crossing check (42 crossings, 0 errors), hold and the video window, and
their bitstreams were packed. Each variant A run uses 64,797 of 83,640 LUT and carry sites (77%)
and 49,339 flip-flops, each variant B run 68,545 (81%) and 53,581, both 182 of 208 EBR and 76 of 156
multipliers. `runs/pnr-cf10aa1-A2.png` is the routed placement of A seed 2.

```
ERROR: Max frequency for clock               '$glbnet$core_clk': 82.95 MHz (FAIL at 90.00 MHz)     (A seed 3)
Info: Max frequency for clock               '$glbnet$core_clk': 94.68 MHz (PASS at 90.00 MHz)      (A seed 2)
shell_lock: shell fabric 7442, 0 differ, 0 cluster members beside shell cells that the lock does not hold; PLL 2, 0 differ; I/O 442, 0 differ; clock 7, 0 differ; pixel clock route vid_pclk$TRELLIS_IO_IN 17 pips, 0 differ
video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.720 ns
check_crossings: 42 crossings, 0 errors
hold: worst hold slack   0.327 ns on posedge $glbnet$core_clk at core.store.g_bank[2].cells.0.3.ADB4   (A seed 3)
```

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py` (delay,
slack, in ns). The lanes' row is the worst path into any pin of a lane, the broadcast's the worst
path from the dispatcher into a lane.

| Unit | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|
| Lane SAD trees with running minima |  | 10.38, 0.73 | 12.05, −0.94 |  |
| Window scheduler |  | 10.56, 0.55 | 11.38, −0.27 |  |
| Broadcast to every lane |  | 10.38, 0.73 | 12.05, −0.94 |  |

## Before and after

| Path | Release 1.0 (e894b1d) | c904211 | cf10aa1 |
|---|---|---|---|
| Core clock, variant A seeds 1 to 4 | 96.92, 93.24, 88.11, 90.16 | 95.59, 87.35, 78.79, 88.66 | stopped, 94.68, 82.95, stopped |
| Variant B | 91.80, 87.57, 87.05, 90.42 | stopped in router1 | stopped in router1 |
| Scheduler reader `busy` (A seed 2 at c904211) | | 11.45 ns | 11.38 ns in A seed 3, from `busy` into the grant register |
| Pixel clock route R (ns) | 1.998 to 2.859 | 1.998 | 1.998 |

## The lanes' staging registers

Each lane stages the first engine's current row in `first_next` and `first_current`, and since the
activity measure `first_next` is cleared through a synchronous reset and `first_current` takes the
mean through a synchronous set, one set net for each of the eight bit planes. The second engine's
registers `second_next` and `second_current` take neither. `flow/register_spread.py` prints, for
each lane, the box that holds the middle 80% of each register's flip-flops (10th to 90th percentile
of the tile columns and rows) next to that of the first engine
(`python3 flow/register_spread.py build/pnr/<run>/routed.json`, or the run's `placed.json`). At release 1.0 every lane's
`first_current` box lies on its engine's box in A seed 1 and A seed 3. At c904211 and cf10aa1 the
two registers with the synchronous set and reset spread away from the engine in several lanes
of every run read, while the second engine's registers stay beside theirs:

| Lane 0 | `first_next` | `first_current` | `second_current` | first engine |
|---|---|---|---|---|
| release 1.0, A seed 3 | x 83-92, y 49-61 | x 83-92, y 50-61 | x 65-79, y 48-55 | x 82-92, y 49-60 |
| cf10aa1, A seed 3 | x 18-35, y 7-16 | x 16-32, y 4-38 | x 56-67, y 16-23 | x 55-67, y 8-16 |
| cf10aa1, A seed 4 (placement; stopped in router1) | x 23-27, y 4-30 | x 14-26, y 3-36 | x 30-41, y 18-30 | x 41-49, y 19-28 |

Such a spread costs a long wire on a path that ends in a carry chain: at c904211 it set A seed 4's
core clock (6.17 ns on one wire of `first_current`), and at cf10aa1 A seed 3's `first_current` path
into its quad sum has 0.06 ns left with 6.30 ns on one wire. Each lane has 256 of these flip-flops,
so the spread may also add to the routing demand; how much of the slower routing it explains was not
measured.

To test the cause, `runs/pnr-cf10aa1-lane-d.patch` feeds the mean into `first_current` through its
D logic (`mean_set | (load ? first_next : first_current)`) instead of the set, and leaves
`first_next` as it is. With the patch the lane bench (36 passed) and the 62 top-level runs pass,
and variant A was synthesized and placed on seed 4 with the lock (place only). No `first_current`
flip-flop takes a set net, and in 9 of 10 lanes its box now lies on the engine's (lane 0: x
110-116, y 51-69 against the engine's x 109-117, y 50-67), while `first_next`, which keeps its
synchronous reset, still spreads in lanes 0 and 1 (lane 0: x 94-119, y 65-83). The patch is not
taken into the RTL: it costs 1,292 LUT4 in variant A (30,271 to 31,563 before packing), which by that
count alone would lift the growth of the lanes and packetizer to about 10.3% against the bar of
under a tenth (3.17% at `runs/growth-activity.md`; `make growth` was not run on the patch). A cheaper form was not found in the session. The ECP5
flip-flop's synchronous set overrides its clock enable (Yosys legalizes to `$_SDFFE_`), so one set
net a lane with the bit planes chosen by clock enables is not available, and a choice by plane
needs either a set net for each plane, as now, or a LUT on each D input, as in the patch. Writing
the mean into the lane's memory and reading it as a reference row would avoid both and was not
tried.

## Misses and their causes

- A seed 3 misses at 82.95 MHz on the broadcast into lane 0: the dispatcher's leaf flag copy at
  (100,71) reaches `cur_valid` at (78,33), lane 0's `row_write` at (77,24), a LUT at (45,8) and the
  synchronous reset of `row_low_data` at (74,75) (12.06 ns, 10.81 ns of it wire). Lane 0 of this run
  is spread over the device (the box of its `first_current` lies 23 columns left of its engine).
  The scheduler reader's `busy` flag also misses in this run, by 0.27 ns into the grant register
  (5.38 ns of wire), so fc7af72 took one of its two long wires out of the cycle but not the
  distance between requester and grant.
- A seed 2 meets every clock. Its scheduler's worst path is again bank 2's command stage
  (`spare_valid` into the port's pending FIFO count, 10.56 ns, 6.12 ns of wire), the path that failed
  A seed 3 at c904211; it is not fixed.
- Variant B: no run finished routing (below), so no path of variant B is known.

## Not finished or not checked

Variant A seeds 1 and 4 and the four variant B runs were stopped in router1 after 107
minutes, so that the work could be committed within the session; they count as failed runs, and
seed 1 of each variant is among them, so neither variant meets the release rule at cf10aa1. Arcs
still to route at the stop: A seed 1 35,709 (after 5,847 s of routing), A seed 4 48,757, B seed 1 94,809, B seed 2 128,873, B seed 3 151,159, B seed 4 164,051. Router1 converged more slowly than at release 1.0: variant B
seed 1 had 95,992 arcs left after 937,000 arc routings, where release 1.0's B seed 1 had 44,672
after 921,000 (both on seed 1 with the same lock; release 1.0 shared the machine with the other
targets of `make full`). The release rule of `flow/pnr.py` was not applied to a full summary,
because the summary is written only after the last run ends. No routing demand estimate
(`flow/congestion.py`) was made for these placements. The placement of the patch in "The lanes'
staging registers" was not routed.
