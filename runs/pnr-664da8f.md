# Place and route at 664da8f

664da8f lays out both variants after five mends. Three are in the core and change its netlist
only: the scheduler's row guard registers a zero mark in the cycle in which `wr_buf` changes
(a64d36b), the packetizer keeps each waiting frame's destination in a table beside its slot
(db70565, 24 distributed-RAM cells), and register and ARP replies carry the address their request
was sent to (3dc83ba). Two are in the shell: every port reset now passes two flip-flops on the
clock of the domain it enters instead of setting at once (8bc0ef5), and the luma inputs take 65
delay taps instead of 71, which centre the capture edge in the window worked with a pixel clock
high for 40% to 60% of the period (9b6b0af, `doc/io_budget.rst`).

The shell netlist changed, so the reference placement was taken again: the place-only run of
`make pnr-reference` placed variant A seed 1 with the shell regions in 23.1 minutes, and `make
shell-lock` wrote
`flow/shell_lock.json` from it (7,471 shell, I/O and clock cells, 421 other cells of their
clusters). The pixel clock's pad and global buffer stayed on X107/Y95/PIOA and X67/Y95/BDCC0, so
the lock kept the 17-pip route of `runs/route-lock.md` (`flow/shell_lock.py extract --keep-route`).
Then `make pnr-locked-runs JOBS=8` placed and routed seeds 1 to 4 of both variants side by side
(the static placer with two threads, router1), on a machine with 15 cores that also ran
top-level simulations and CI during the first 90 minutes, and from then on four variant A runs of
an RTL change that is not in the tree (below).

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device
from `flow/hold_check.py`, the video window from `flow/video_taps.py`.

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|---|
| core | 90 | **86.10** | 96.77 | 94.81 | 97.80 |
| SRAM | 150.015 | 160.18 | 160.18 | 160.18 | 163.67 |
| pixel | 148.5 | 193.46 | 193.46 | 193.46 | 188.82 |
| receive | 125 | 208.03 | 202.80 | 198.73 | 203.67 |
| Ethernet transmit | 125 | 147.21 | 146.50 | 146.37 | 145.94 |
| reference | 25 | 218.72 | 221.63 | 220.17 | 221.04 |
| Hold (ns) | | 0.327 | 0.368 | 0.327 | 0.368 |
| Video window, R and margin (ns) | | 1.998, 0.197 | 1.998, 0.197 | 1.998, 0.197 | 1.998, 0.197 |
| Bitstream (bytes) | | 1,809,359 | 1,804,036 | 1,810,944 | 1,813,967 |
| Run time (min) | | 95.7 | 92.3 | 106.4 | 127.9 |

Variant A seeds 2, 3 and 4 meet every clock and hold. Seed 1 misses the core clock by 0.51 ns
(below). Every variant A run passes the shell check against the new lock with 0 differences, the
pixel clock route included, the crossing check (42 crossings, 0 errors), the video window at 65
taps and the bitstream packing. Each uses 65,017 of 83,640 LUT and carry sites (77%), 49,407
flip-flops, 182 of 208 EBR and 76 of 156 multipliers. `runs/pnr-664da8f-A2.png` is the placement
of A seed 2.

```
ERROR: Max frequency for clock               '$glbnet$core_clk': 86.10 MHz (FAIL at 90.00 MHz)   (A seed 1)
Info: Max frequency for clock               '$glbnet$core_clk': 97.80 MHz (PASS at 90.00 MHz)    (A seed 4)
shell_lock: PASS, 0 differences between build/pnr/A_seed1_static_router1_locked/routed.json and the lock flow/shell_lock.json
video_taps: PASS, VID_DELAY_TAPS 65 on the falling edge leaves 0.197 ns
check_crossings: 42 crossings, 0 errors
hold met on 6 clocks, worst 0.327 ns on posedge $glbnet$core_clk                                   (A seed 1)
```

The video window is now worked with the pixel clock's high time as a range, and every routed run
finds R = 1.998 ns on the locked route, so 65 taps leave 0.197 ns on the nearer side where 71 taps
would leave 0.047 ns. The Ethernet transmit clock fell from 161.89 to 167.36 MHz at d201f6d to
145.94 to 147.21 MHz, on the transmit domain's own reset into the transmitter's staging register
(6.79 ns in A seed 1), with 14% of its period left.

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py` (delay,
slack, in ns).

| Unit | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|
| Lane SAD trees with running minima | 9.50, 1.61 | 8.67, 2.44 | 8.67, 2.44 | 8.37, 2.74 |
| Window scheduler | 10.68, 0.43 | 9.36, 1.75 | 10.03, 1.08 | 9.69, 1.43 |
| Broadcast to every lane | 9.44, 1.67 | 8.21, 2.90 | 8.51, 2.60 | 9.64, 1.47 |

The scheduler's worst path ends at a bank port's `read_ok` register in every run, as at d201f6d.
The worst core paths of the passing runs run from the MAC's transmit FIFO flag into the
packetizer's frame pointer (A seed 2, 10.33 ns) and from the frame control into the dispatcher's
lane pointer (A seeds 3 and 4).

## Variant A seed 1

The core clock misses on one path of the coarse unit:

```
Info:   clk-to-q  0.40  0.40 Source core.coarse.queue_TRELLIS_FF_Q_188.Q
Info:    routing  3.69  4.09 Net core.coarse.head[28] (29,65) -> (106,64)
Info:    routing  1.72  8.01 Net core.coarse.head_high_TRELLIS_FF_Q_LSR_LUT4_Z_D (107,65) -> (86,69)
Info:    routing  3.14 11.33 Net core.coarse.head_high_TRELLIS_FF_Q_LSR (86,69) -> (13,71)
Info: 2.21 ns logic, 9.40 ns routing
```

The head block's column goes from the block queue, which sits by the search array, through the
compare that forms `head_high` (the window's last word inside the picture) to a flip-flop at the
left edge, and the compare's carry cells were placed at X106. The path is 11.61 ns, of which 9.40
ns is routing. It did not appear in the other seeds or at d201f6d. A mend that forms `head_base`,
`head_low` and `head_high` from a registered copy of the head's column, which only they load, was
written and checked in the coarse unit bench with an assertion that the copy has caught up at
every block start. It was not part of this layout and is not in the tree.

## Variant B

Variant B seed 4 routed after 243.2 minutes, 3.47 hours of them in router1 (1,465,442
iterations), and meets every clock and hold: core 92.14, SRAM 156.69, pixel 193.46, receive
205.97, Ethernet transmit 146.86 and reference 218.96 MHz, hold 0.368 ns. It passes the shell check
with 0 differences, the crossing check (42 crossings, 0 errors), the video window (R = 1.998 ns,
0.197 ns) and the bitstream packing (1,893,673 bytes). It is the first variant B run with the
activity measure that finished routing. Its worst core path runs from the store's start-of-frame
register into a write stream's word address (10.85 ns, 9.06 ns of it routing), and the units'
worst paths are 9.37 ns in the lanes (the collector's ready copy into a lane's result register),
10.28 ns in the scheduler (a bank port's `read_ok`, 0.83 ns left) and 9.11 ns on the broadcast.

Seeds 1, 2 and 3 were stopped in router1 after about 3.5 hours (12,457 to 12,703 s of router1,
about 246 minutes of place and route) and count as failed runs. Seed 1 was still losing about 300
arcs a minute. Router1 of seed 4 took an hour and a half to go from 60,000 to 24,000 arcs left,
then fell to 1,348 in 17 minutes and finished 12 minutes later.

```
Info: Max frequency for clock               '$glbnet$core_clk': 92.14 MHz (PASS at 90.00 MHz)     (B seed 4)
Info: Router1 time 12499.46s                                                                    (B seed 4)
shell_lock: PASS, 0 differences between build/pnr/B_seed4_static_router1_locked/routed.json and the lock flow/shell_lock.json
Info:    1288000 |   472876     803708 |  440   547 |     41453|       7.28   12457.23|             (B seed 1, stopped)
```

| | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|
| Router1 iterations | 1,288,000, stopped | 871,000, stopped | 621,000, stopped | 1,465,442, routed |
| Arcs left | 41,453 | 123,066 | 142,940 | 0 |
| Placer wire estimate | 767,129 | 785,577 | 763,202 | 735,701 |
| Moved by legalisation | 224,926 | 284,687 | 232,947 | 238,122 |
| Routing demand estimate (`flow/congestion.py`) | 926,219 | 943,608 | 921,140 | 894,575 |

Each variant B run uses 68,770 of 83,640 LUT and carry sites (82%) and 53,649 flip-flops, against
68,626 and 53,681 at d201f6d. Seed 4, the one that routed, has the lowest placer wire estimate
and routing demand of the four, below those of every run at d201f6d (760,694 to 787,323 and
918,951 to 946,102), while seeds 1 to 3 lie in that range. The mends did not change what limits
variant B (README, known issue 3). `runs/pnr-664da8f-B4.png` is the placement of B seed 4 after
routing.

## Before and after

| | d201f6d | 664da8f |
|---|---|---|
| Core clock, variant A seeds 1 to 4 (MHz) | 97.25, 96.26, 94.27, 101.81 | 86.10, 96.77, 94.81, 97.80 |
| Lanes' worst path, variant A (ns) | 8.02 to 8.68 | 8.37 to 9.50 |
| Scheduler's worst path, variant A (ns) | 9.25 to 10.19 | 9.36 to 10.68 |
| Variant A place and route (min) | 37.6 to 53.6 | 92.3 to 127.9, on a shared machine |
| Variant A LUT and carry sites, flip-flops | 64,892, 49,439 | 65,017, 49,407 |
| Variant B runs routed, core clock (MHz) | none of four | seed 4, 92.14 |
| Variant B LUT and carry sites, flip-flops | 68,626, 53,681 | 68,770, 53,649 |
| Video delay taps, window margin on R = 1.998 ns | 71, 0.720 with a half-period high time | 65, 0.197 with a 40% to 60% high time |
| Shell check, crossing check | 0 differences, 42 crossings 0 errors | 0 differences on the new lock, 42 crossings 0 errors |

## Not run or not checked

The release rule fails on both variants, because seed 1 of each missed, and the target exited with
status 2:

```
release: A seed 1 missed nextpnr exit 1, core 86.10/90.00 MHz
release: B seed 1 missed nextpnr exit -15, not routed, ...
release: B seed 4 meets every clock, hold and check
release: variant A FAIL, seed 1 missed
release: variant B FAIL, seed 1 missed
release: FAIL
```

Variant B seeds 1 to 3 have no clock, hold, crossing, video window or bitstream figures, because
they did not route.

Only the placement of `make pnr-reference`, `make shell-lock` and `make pnr-locked-runs` ran
for this record, not `make full`. CI passed on a clean clone of fef0e65, whose RTL is that of this layout, in 34
minutes beside the place and route (70 top-level runs, the reset fan-out check on both netlists,
7 of 7 planted faults). The out-of-context unit runs, the quality comparison, the Murphi models,
the full-length run, the netlist smoke test, the four-state run and the line coverage were not
repeated.
