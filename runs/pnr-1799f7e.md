# Place and route on the shared shell at 1799f7e

Both variants were placed and routed with the RTL and shell of 1799f7e (which holds the registered close request of 8089dbf and the SRAM controller of 5e76726), nextpnr 0.11.1, the static placer with two threads and router1, with the shell lock of `flow/shell_lock.json` and the flow of bd14ffd (netlist pairs and slice rule) and 1262118 (pre-route script). The checks of each run (shell check, hold, crossings, unit paths, video capture window) were run again with the flow of ffa21ff (`flow/pnr.py --post-only`). The runs are those of

    make pnr-locked

started as two jobs (variant A seeds 1 to 4, variant B seeds 2 to 4) beside variant B seed 1, which had been started 30 minutes earlier with the same lock and netlist rewrite to test the pairing fix. Eight nextpnr processes shared the 15 cores, with a CI run for part of the time.

## Reference placement

Variant A seed 1 with the shell regions and no lock was the reference. Its routed run was stopped after 6,443 s of router1 with 36,733 arcs still left (`Info: 721000 | 228015 482221 | 520 480 | 36733`), because the locked runs need only its placement. A second run of it with `--place-only` (24.0 minutes) gave the same site for every shell, I/O and clock cell, and `make shell-lock` wrote `flow/shell_lock.json` from it: 7,472 shell, I/O and clock cells and 409 other members of their packer clusters. Every locked run held 2,777 slices with a locked cell, none of which also held an unlocked cell.

## Variant B on the shared shell

The first locked run of variant B (seed 1, before the fix) stopped in router1 after 1,047 s:

```
Warning: Failed to find a route for arc 2 of net shell.video.pixel[5].
ERROR: Routing design failed.
```

The cause was the packer, not the router. `shell.video.pixel_LUT4_Z` drives two flip-flops on DI (`last_pair_TRELLIS_FF_Q_12` and `left_TRELLIS_FF_Q_4`), and nextpnr pairs a LUT with the first such flip-flop in its list of the net's users, whose order depends on the whole design. Variant A paired the LUT with `last_pair`, variant B with `left`, which the lock put in another slice (X7/Y89 against the LUT's X9/Y90), so its DI had no route. Eight video LUTs drive two flip-flops each, and variant A's own pairing differs from a name order on two of them. The failure of `shell.video.pixel[2]` in `runs/pnr-7dd0aa9.md` has the same form. `flow/shell_pairs.py` now moves the other flip-flops of such an output to M before packing (8 in each variant), after which both variants pack all 1,645 shell LUT and flip-flop pairs as the lock has them, and every locked run of variant B went past the point of the failure, and seeds 2 and 4 routed.

## Results

Frequencies in MHz from nextpnr's report after routing. Hold is the worst slack inside the device from `flow/hold_check.py`.

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|---|
| core | 90 | routing | 90.79 | 83.98 (fails) | 82.03 (fails) |
| SRAM | 150 | | 153.33 | 153.52 | 150.13 |
| pixel | 148.5 | | 193.46 | 188.82 | 192.68 |
| receive | 125 | | 197.71 | 198.77 | 200.76 |
| Ethernet transmit | 125 | | 168.41 | 171.94 | 168.38 |
| reference | 25 | | 223.06 | 215.52 | 217.34 |
| Hold | | | met, 0.368 ns | met, 0.327 ns | met, 0.327 ns |
| Crossing check | | | 42 groups, 0 errors | 42 groups, 0 errors | 42 groups, 0 errors |
| Shell check | | | passes | passes | passes |
| Router1 | | | 6,059 s | 6,082 s | 3,773 s |

| Clock | Target | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|---|
| core | 90 | routing | 85.97 (fails) | routing | 85.08 (fails) |
| SRAM | 150 | | 150.7 | | 149.59 (fails) |
| pixel | 148.5 | | 188.8 | | 193.5 |
| receive | 125 | | 197.0 | | 198.8 |
| Ethernet transmit | 125 | | 168.9 | | 168.4 |
| reference | 25 | | 223.3 | | 223.3 |
| Hold | | | met, 0.327 ns | | met, 0.327 ns |
| Crossing check | | | 42 groups, 0 errors | | 42 groups, 0 errors |
| Shell check | | | passes | | passes |
| Router1 | | | 8,968 s | | 9,033 s |

Variant A seed 2 meets every clock and hold on the shared shell. Each variant A run used 63,550 of 83,640 LUT and carry sites, 46,246 flip-flops, 182 DP16KD, 134 IOLOGIC and 70 SIOLOGIC, and each variant B run 67,595 LUT and carry sites (81%) and 50,103 flip-flops. Both variants pass the shell check against the same lock:

```
shell_lock: shell fabric 7428, 0 differ, 0 cluster members beside shell cells that the lock does not hold; PLL 2, 0 differ; I/O 442, 0 differ; clock 7, 0 differ; pixel clock route not compared (placement)
shell_lock: PASS, 0 differences between build/pnr/A_seed2_static_router1_locked/routed.json and the lock flow/shell_lock.json
shell_lock: PASS, 0 differences between build/pnr/B_seed2_static_router1_locked/routed.json and the lock flow/shell_lock.json
shell_lock: PASS, 0 differences between build/pnr/B_seed4_static_router1_locked/routed.json and the lock flow/shell_lock.json
hold: worst hold slack   0.368 ns on posedge $glbnet$eth_rxc$TRELLIS_IO_IN at eth_rx_ctl$tr_io$IOL.DI
check_crossings: 42 crossings, 0 errors
```

`runs/pnr-1799f7e-A2.png` is the placement of variant A seed 2 and `runs/pnr-1799f7e-B2.png` that of variant B seed 2.

## Hardest places

Worst routed path of each unit on the core clock (11.11 ns), from `flow/unit_paths.py`.

| Unit | A seed 2 | A seed 3 | A seed 4 | B seed 2 | B seed 4 |
|---|---|---|---|---|---|
| Lane SAD trees with running minima | 10.17 ns, slack 0.94 | 9.25 ns, slack 1.86 | 8.84 ns, slack 2.27 | 9.37 ns, slack 1.74 | 10.08 ns, slack 1.03 |
| Window scheduler | 9.95 ns, slack 1.16 | 10.86 ns, slack 0.25 | 10.58 ns, slack 0.53 | 11.42 ns, slack −0.31 | 11.16 ns, slack −0.05 |
| Broadcast to every lane | 9.66 ns, slack 1.45 | 9.80 ns, slack 1.31 | 11.27 ns, slack −0.16 | 10.29 ns, slack 0.82 | 10.52 ns, slack 0.59 |

Each lane path is one level of logic behind a block RAM output, most of it on one wire from the RAM to the search window (5.61 ns on `core.g_lane[5].lane.even_word[52]` in seed 2).

## Worst paths and fixes

- Seeds 2 and 4 end their worst core path in frame control's closing queue. In seed 4 it runs from bank C's port-open flag (`shell.g_bank[2].ctrl.port_open`) through five LUTs into the queue's write enable, 12.19 ns with 4.08 and 3.99 ns on two wires, and in seed 2 from `shell.sram_epoch` in 11.02 ns. 045dfb5 combines the breaks that come from the shell in one register inside frame control, so these wires end at a flip-flop. Lint and the 50 top-level runs pass with it. It has not been placed and routed.
- Seed 3 fails on the third scaler: `vt_lines` to the multiplier takes 4.40 ns of wire, the multiplier 3.07 ns without its registers, and its product 4.04 ns of wire to a fabric flip-flop. The multiplier's own input and output registers are not used. This is not fixed yet.
- Seed 4's broadcast misses by 0.16 ns on the dispatcher's rung arithmetic (`numerator_y` to `rung_q_cy`, five levels).
- Variant B seed 4 has the frame control path of 045dfb5 as its worst (11.75 ns from `shell.sram_epoch`) and misses SRAM by 0.4 MHz in bank A's controller (`sram_fifo_copy.copy` into the clock enable of `words_left`, three levels, 6.69 ns). Variant B seed 2 fails on a 16-level path from the collector's `held` register into the dispatcher's FIFO count (11.63 ns), and in both runs the scheduler's bank 1 return FIFO misses by up to 0.31 ns from its head data into its read pointer's clock enable, with 3.6 ns on one wire (`core.sched.return_head`). None of these is fixed yet.

Before and after for the variant A runs that met every clock:

| Variant A | 7dd0aa9, seed 1, shell regions | 1799f7e, seed 2, shared shell lock |
|---|---|---|
| core | 94.19 | 90.79 |
| SRAM | 165.15 | 153.33 |
| pixel | 209.6 | 193.46 |
| receive | 192.5 | 197.71 |
| hold | 0.327 ns | 0.368 ns |

## Video input

`flow/video_taps.py` reads R, the delay of the routed pips from the `vid_pclk` input buffer to its global buffer, from each routed design:

```
video_taps: vid_pclk$TRELLIS_IO_IN reaches X0/Y0/G_CLKI_BDCC0 after 17 pips, 1.998 ns
video_taps: rising edge: no setting meets the window (best 0 taps, -0.872 ns)
video_taps: falling edge: best 65 taps, margin 0.870 ns
video_taps: FAIL, VID_DELAY_TAPS 0 on the rising edge leaves -0.872 ns
```

R is 1.998 ns in variant A seeds 2 and 3, 2.315 ns in seed 4, and 2.053 and 2.369 ns in variant B seeds 2 and 4. That lies in the range from 1.07 to 2.87 ns where `doc/io_budget.rst` shows no rising-edge setting, so the video input misses its window in every run. Capture on the falling edge with 71 taps meets it for R from 2.00 to 2.37 ns with at least 0.66 ns each side. That is a change of the shell (the I/O cell registers' clock edge and a transfer to the rising edge), so it needs a new reference placement and new runs of both variants.

## Not finished or not checked

Variant A seed 1 and variant B seeds 1 and 3 were stopped in router1 before they finished, and count as failed: A seed 1 with 22,515 arcs left after 10,026 s, B seed 1 with 36,150 after 11,563 s and B seed 3 with 28,769 after 9,830 s (from their last progress lines). Variant B seeds 2 and 4 took 8,968 and 9,033 s of router1. The pixel clock route is no longer locked, so each run's R differs. The PLL lock outputs stay untimed (README, known issue 10).
