# Pixel clock route lock at 61d39c8

The shell lock of release 1.0 fixed the sites of the shell cells but not the route of the pixel clock from its pad to its global buffer. Each build routed `vid_pclk$TRELLIS_IO_IN` for itself, and with it R, the clock delay that places the capture edge of the luma pins. Across the recorded builds R ran from 1.998 to 3.366 ns, and the video window margin at 71 taps from −0.334 ns (variant B seed 4 at 46fc9bd) to 0.720 ns. The pin plan claimed the route was locked.

## Fix

The lock now holds the route of variant A, seed 1, routed on the committed placement lock at 61d39c8, whose RTL is that of release 1.0 with a changed package type. `flow/shell_lock.py route` adds it to the lock (`make shell-lock-route`), and `flow/preroute.py` binds its source wire and its 17 pips at `STRENGTH_LOCKED` before routing in every build of both variants. router1 of nextpnr 0.11.1 leaves an arc alone in its setup when every wire from sink to source is bound to the net, and in its search skips any wire or pip held above `STRENGTH_STRONG` by another net, so it can neither reroute nor rip up the bound route. The shell check of every routed run now compares the route wire by wire and pip by pip, and fails on any difference. The global net behind the buffer goes to core sinks and is not compared.

The route runs from the pad at X107/Y95 (`JPADDIA_PIO`, `JDIA`) up to row 94, west along that row on six hex and four single wires to the clock input `JD7` of tile X61/Y94, and through the bottom-left clock mux (`G_JBLQPCLKCIB0`) to `G_CLKI_BDCC0` of the global buffer BDCC0 at X67/Y95. nextpnr's model gives it 1.998 ns.

## What was run

The netlists were synthesized in this worktree at 61d39c8. Because the flow scripts were being changed while nextpnr ran, each place-and-route run used a copy of `flow/` taken from a commit (`git archive`). Apart from that folder, every argument is that of `make pnr-locked-runs`, restricted to one variant and seed.

    make synth BUILD=build
    git archive 61d39c8 flow | tar -x -C build/base-61d39c8
    python3 build/base-61d39c8/flow/pnr.py --build build --variants A --seeds 1 --jobs 1 \
      --placer static --router router1 --threads 2 --lock build/base-61d39c8/flow/shell_lock.json --tag locked
    make shell-lock-route BUILD=build
    git archive 451bd63 flow | tar -x -C build/head-451bd63
    python3 build/head-451bd63/flow/pnr.py --build build --variants A --seeds 2 --jobs 1 \
      --placer static --router router1 --threads 2 --lock build/head-451bd63/flow/shell_lock.json --tag locked
    python3 build/head-451bd63/flow/pnr.py --build build --variants B --seeds 1 --jobs 1 \
      --placer static --router router1 --threads 2 --lock build/head-451bd63/flow/shell_lock.json --tag locked
    python3 flow/pnr.py --build build --variants A --seeds 1 2 --jobs 2 --placer static --router router1 \
      --threads 2 --lock flow/shell_lock.json --tag locked --post-only --release

The last command repeated every check of both variant A runs with the flow scripts of dad4550, including the route comparison and the release rule.

## Results

| Clock (MHz) | Target | A seed 1, route free | A seed 2, route locked |
|---|---|---|---|
| core | 90 | 93.34 | 97.45 |
| SRAM | 150.015 | 160.41 | 160.85 |
| pixel | 148.5 | 214.00 | 215.33 |
| receive | 125 | 181.46 | 186.08 |
| Ethernet transmit | 125 | 166.67 | 166.61 |
| reference | 25 | 227.53 | 212.04 |
| Worst hold (ns) | | 0.327 | 0.368 |
| Run time (min) | | 65.5 | 39.6 |

Variant A seed 1 met every clock, hold, the shell, crossing, unit-path and video checks, and its bitstream was packed. Its route became the lock. Variant A seed 2 routed with the locked route and passed every check as well. Its route carries strength 5 (`STRENGTH_LOCKED`) in `routed.json`, where variant A seed 1 has strength 1, so the route of seed 2 is the bound one and was not found again by the router. A copy of seed 2's `routed.json` with one hex wire of the route moved to the next track fails the shell check.

    preroute: route of vid_pclk$TRELLIS_IO_IN locked, 17 pips from X107/Y95/JPADDIA_PIO to X0/Y0/G_CLKI_BDCC0
    shell_lock: shell fabric 7442, 0 differ, 0 cluster members beside shell cells that the lock does not hold; PLL 2, 0 differ; I/O 442, 0 differ; clock 7, 0 differ; pixel clock route vid_pclk$TRELLIS_IO_IN 17 pips, 0 differ
    shell_lock: PASS, 0 differences between build/pnr/A_seed2_static_router1_locked/routed.json and the lock flow/shell_lock.json (...)
    video_taps: vid_pclk$TRELLIS_IO_IN reaches X0/Y0/G_CLKI_BDCC0 after 17 pips, 1.998 ns
    video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.720 ns
    release: variant A PASS on seed 1 and seed 2
    release: variant B FAIL, seed 1 missed; none of seeds 2 to 4 met (none run)   (with B seed 1, stopped)
    shell_lock: pixel clock net vid_pclk$TRELLIS_IO_IN is routed differently, 1 of the lock's 18 wires or pips missing, 1 added   (one wire moved)

The video window margin before and after the lock, at 71 taps on the falling edge:

| Build | R (ns) | Margin (ns) |
|---|---|---|
| release 1.0, variant A seeds 1 to 4 | 1.998 | 0.720 |
| release 1.0, variant B seed 1 | 2.859 | 0.173 |
| release 1.0, variant B seeds 2, 3, 4 | 2.369, 2.321, 1.998 | 0.663, 0.711, 0.720 |
| 46fc9bd, variant B seed 4 | 3.366 | −0.334 |
| 61d39c8, variant A seed 1, the reference | 1.998 | 0.720 |
| 61d39c8, variant A seed 2, route locked | 1.998 | 0.720 |
| 61d39c8, variant B seed 1, route locked | stopped in routing | none |

## What failed

The first start of synthesis stopped without a result, as a background job of a shell that had ended, and was started again detached from it. The first application of the release rule to a real summary (variant A seed 1) failed the run on its SRAM constraint, which nextpnr gives as 150.015 MHz from the PLL dividers against the 150 MHz of the rule. dad4550 accepts a constraint within 0.1% of the listed one.

## Not checked

Every recorded variant A build, before the lock too, had R = 1.998 ns, so the two variant A runs show that the route is bound and kept, but not a window that the lock has changed. Variant B, whose route changed from build to build, was not shown with a result. Its seed 1 ran with the locked route, and `flow/preroute.py` bound the route on its placement (the same `preroute:` line as above) without a conflict. The run was stopped in router1 after 74.8 minutes, at 97,626 of 300,117 arcs still to route, because it would have ended well after the time set for this record, on a machine with a load average of 16 to 35. Its summary line keeps it as a failed run, and the release rule applied to the summaries of the three runs fails variant B on it. Seeds 3 and 4 of either variant, seeds 2 to 4 of variant B and `make pnr-locked` as a whole were not run, so the release rule has been applied to these three runs and to the made-up summaries of `tests/flow/test_release_rule.py` only. The route delay is nextpnr's model for one corner, and no board was measured.
