# Place and route with the activity measure at c904211

Both variants were placed and routed on seeds 1 to 4 with the RTL of c904211: the activity measure
in the lanes, dispatcher, result collector and packetizer, the registered one-hot grant of the
collector, the second register on the scheduler's write-data room flag, and the input registers of
the store and the picture writers. The shell netlist is that of release 1.0, and the runs used the
committed shell lock with the pixel clock route of `runs/route-lock.md`. The command was the
recipe of `make pnr-locked-runs` in a clean clone of c904211, eight runs side by side:

    make synth
    make pnr-locked-runs JOBS=8

The runs shared the machine with CI (twice), the full-length run, the netlist and four-state runs,
the line coverage and the Murphi models; the load average read during routing was 9 to 24 on 15
cores.

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device
from `flow/hold_check.py`, the video window from `flow/video_taps.py`. Every routed run passes the
shell check against the committed lock with 0 differences, the pixel clock route included, and the
crossing check (42 crossings, 0 errors), and its bitstream was packed.

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core | 90 | 95.59 | 87.35 (fails) | 78.79 (fails) | 88.66 (fails) | stopped in router1 |
| SRAM | 150.015 | 160.72 | 157.90 | 163.83 | 160.85 | |
| pixel | 148.5 | 214.50 | 210.53 | 216.08 | 198.53 | |
| receive | 125 | 180.18 | 186.08 | 180.73 | 180.60 | |
| Ethernet transmit | 125 | 161.60 | 162.92 | 165.73 | 162.26 | |
| reference | 25 | 215.75 | 218.91 | 212.04 | 221.09 | |
| Hold (ns) | | 0.368 | 0.368 | 0.368 | 0.368 | |
| Video window, R and margin (ns) | | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | |
| Run time (min) | | 128.4 | 89.8 | 130.3 | 211.7 | stopped after 190 to 203 |

```
Info: Max frequency for clock               '$glbnet$core_clk': 95.59 MHz (PASS at 90.00 MHz)      (A seed 1)
ERROR: Max frequency for clock               '$glbnet$core_clk': 87.35 MHz (FAIL at 90.00 MHz)     (A seed 2)
ERROR: Max frequency for clock               '$glbnet$core_clk': 78.79 MHz (FAIL at 90.00 MHz)     (A seed 3)
shell_lock: shell fabric 7442, 0 differ, 0 cluster members beside shell cells that the lock does not hold; PLL 2, 0 differ; I/O 442, 0 differ; clock 7, 0 differ; pixel clock route vid_pclk$TRELLIS_IO_IN 17 pips, 0 differ
video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.720 ns
check_crossings: 42 crossings, 0 errors
```

The pixel clock route came out identical in every routed run, so every run has R = 1.998 ns and
0.720 ns of video window; at release 1.0 R ran from 1.998 to 2.859 ns. After placement each variant
A run uses 64,797 of 83,640 LUT and carry sites (77%) and 49,328 flip-flops, each variant B run
68,545 (81%) and 53,570, both 182 of 208 EBR and 76 of 156 multipliers (release 1.0: 64,070 and
48,074 in A, 68,093 and 52,067 in B). `runs/pnr-c904211-A1.png` is the routed placement of A seed 1,
`runs/pnr-c904211-B1.png` the placement of B seed 1.

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py` (delay,
slack, in ns).

| Unit | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|
| Lane SAD trees with running minima | 10.46, 0.65 | 9.54, 1.57 | 10.64, 0.47 | 11.28, −0.17 |
| Window scheduler | 10.16, 0.95 | 11.45, −0.34 | 12.69, −1.58 | 10.77, 0.34 |
| Broadcast to every lane | 9.89, 1.22 | 8.89, 2.22 | 10.63, 0.48 | 10.51, 0.60 |

The lanes' worst path in A seed 1 runs from the first engine's current register into its quad sum
(5.64 ns on one wire of `first_current`), the register that now also holds the activity reference.

## Before and after

| Path | Release 1.0 (e894b1d) | c904211 |
|---|---|---|
| Scheduler write bus, bank 1's `data_ok` into the rung writer's ready | 11.35 ns, A seed 3 at 88.11 MHz | not the worst path of any routed run |
| Core clock, variant A seeds 1 to 4 | 96.92, 93.24, 88.11, 90.16 | 95.59, 87.35, 78.79, 88.66 |
| Pixel clock route R (ns) | 1.998 to 2.859 | 1.998 in every routed run |

## Misses and their fixes

- A seed 2 misses at 87.35 MHz on the scheduler reader of requester 10: its `busy` flag at (19,60)
  is cleared through a LUT that the placer put at (91,14), beside the grant and the returns, so the
  cycle holds two long wires (5.00 and 5.08 ns). fc7af72 registers the test that the request has
  drained, so each cycle holds one of those wires, and `wreq_ready` rises three cycles after the
  last beat instead of two. Lint, the unit benches and the 62 top-level runs pass; it was not placed
  and routed.
- A seed 3 misses at 78.79 MHz on bank 2's command stage: the skid buffer's `spare_valid` at (2,59)
  drives the port's `cmd_ready` at (124,2) (7.28 ns of wire), and the port's pop, its pending FIFO's
  push and the FIFO's write enable follow in the same cycle (12.69 ns, 11.13 ns of it wire). The
  stage sits between the port and a bank whose shell region is on the other side of the device. Not
  fixed: the port needs its pop decided from a registered copy of the stage's ready, with one more
  place in the stage for the command sent meanwhile.
- A seed 4 misses at 88.66 MHz in lane 0: a flip-flop of `first_current` at (55,75) drives its
  difference unit at (104,14) over 6.17 ns of wire. That register now also takes the activity
  reference through its synchronous reset and set, and the placer put part of it far from the
  engine. Not fixed: the register must stay beside its difference units (for example with its
  control in the engine), which needs another lane synthesis and new runs.
- Variant B: no run finished routing (below), so no path of variant B is known.

## Not finished or not checked

The four variant B runs were stopped in router1 after 190 to 203 minutes, so that the work could be
committed before the end of the session; they count as failed runs. Arcs still to route at the
stop: seed 1 64,005 (after 11,916 s of routing), seed 2 122,045, seed 3 154,664, seed 4 145,614.
Variant B therefore misses the release rule at c904211, and so does variant A, whose seeds 2 to 4
all miss core. Place and route took 90 to 130 minutes a run on variant A, against 31 to 40
minutes at release 1.0 on this machine; the machine was busier, and how much of the difference comes
from the design was not measured (no routing demand estimate was made for this record). The
release rule was not applied to a full summary, because `flow/pnr.py` writes it only after the last
run ends.
