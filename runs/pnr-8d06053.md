# Place and route at 38292ef, faa3ee0 and 8d06053

Both variants were placed and routed on the LFE5U-85F, grade 8, CABGA554, with the real pins (`flow/pins.lpf`), the clocks of `flow/clocks.lpf` and seed 1, through `flow/pnr.py` with nextpnr 0.11.1 (`--ignore-rel-clk`, the static placer with two threads, router1). The first runs used the netlists of 38292ef (`runs/synth-38292ef.md`). Their worst paths led to three changes, and the second runs used the netlists of faa3ee0. One more change to the SRAM controllers' reset copies followed, and variant A was routed once more at 8d06053. A run with the shell regions holds the shell's cells in strips along the device's edges (`flow/floorplan.py`), and a free run does not.

    python3 flow/pnr.py --build build --variants A B --seeds 1 --placer static --router router1 --threads 2 --tag regions
    python3 flow/pnr.py --build build --variants A B --seeds 1 --placer static --router router1 --threads 2 --no-regions

## Routed clocks

Frequencies in MHz from nextpnr's report after routing.

| Clock | Target | A 38292ef, regions | A 38292ef, free | A faa3ee0, regions | A faa3ee0, free | A 8d06053, regions |
|---|---|---|---|---|---|---|
| pixel | 148.5 | 157.9 | 174.2 | 197.4 | 153.3 | 200.0 |
| reference | 25 | 216.9 | 212.7 | 216.9 | 204.7 | 223.2 |
| receive | 125 | 174.7 | 188.8 | 198.3 | 173.8 | 175.7 |
| Ethernet transmit | 125 | 151.5 | 188.2 | 183.5 | 172.0 | 186.0 |
| SRAM | 150 | 144.1 (fails) | 116.4 (fails) | 101.2 (fails) | 109.7 (fails) | 148.4 (fails) |
| core | 90 | 71.6 (fails) | 72.0 (fails) | 83.2 (fails) | 83.8 (fails) | 80.1 (fails) |
| router1 time | | 1,443 s | 2,961 s | 4,184 s | 2,514 s | 1,880 s |

Variant B routed once, free at faa3ee0, after 10,459 s of router1 (2 h 54 min), with the receive clock failing for the first time.

| Clock | Target | B faa3ee0, free |
|---|---|---|
| pixel | 148.5 | 158.5 |
| reference | 25 | 225.9 |
| receive | 125 | 120.0 (fails) |
| Ethernet transmit | 125 | 156.0 |
| SRAM | 150 | 139.7 (fails) |
| core | 90 | 79.8 (fails) |

Its utilization is 66,204 of 83,640 LUT sites (79%), 49,330 flip-flops and 960 RAM write slices, with the same EBR, multipliers, I/O and PLLs as variant A. `runs/pnr-faa3ee0-B.png` shows its placement.

The other runs of variant B were stopped when router1 had made little progress for a long time. The wire length after placement grew from 566,355 in the routed run of 8eb434c (`runs/pnr-8eb434c-B.md`) to 601,812 and 644,205 in the free runs, which the register stages, the pad registers held next to their pads and the reset copies added since then may explain in part. The cause was not found. The free run of faa3ee0 had 54,000 arcs left after 5,460 s, 23,000 after 9,390 s and finished after 10,459 s, so the stopped runs might have finished with more time.

| Run | Wire length after placement | Arcs left | Routing time when stopped |
|---|---|---|---|
| B 38292ef, regions | 713,666 | 128,641 | 4,977 s |
| B 38292ef, free | 601,812 | about 47,900, flat for 30 minutes | 7,626 s |
| B faa3ee0, regions | 658,656 | 73,599, flat for 30 minutes | 7,253 s |
| B faa3ee0, free | 644,205 | routed | 10,459 s |


Utilization of variant A at 8d06053: 62,238 of 83,640 LUT sites (74%), 45,484 flip-flops, 820 of 10,455 RAM write slices, 181 of 208 EBR, 55 of 156 MULT18X18D, 238 of 365 I/O, 2 of 4 PLLs (62,218 LUT sites at faa3ee0). `runs/pnr-8d06053-A.png` and `runs/pnr-faa3ee0-A.png` show the placements with the regions, with the shell in orange along the edges.

## Worst paths and the changes they led to

| Run | Clock | Worst path | Delay (ns) | Routing (ns) | LUT levels |
|---|---|---|---|---|---|
| A 38292ef, regions | core | `core.sched.bank[1].port.data_fifo.count` through the port's room flag, the writer select and the push back into the count | 13.97 | 11.39 | 13 |
| A 38292ef, regions | SRAM | `shell.g_bank[0].ctrl.down.write_seen` through the command load to the CE of `down.r_data` | 6.94 | 5.65 | 5 |
| A 38292ef, regions | pixel | `shell.video.pix_timing_rst`, placed at (25,8), to the video timing at (18,91) | 6.33 | 5.40 | 3 |
| A 38292ef, free | core | `shell.resets.g_reset[4].reset_sync.rst` (the core reset) through the lane's job handshake to an LSR in lane 9 | 13.88 | 12.30 | 5 |
| A 38292ef, free | SRAM | `shell.g_bank[2].ctrl.sram_sequencer_rst`, placed at (5,8), to its bank on the right edge at (120,72) | 8.59 | 7.73 | 1 |
| A faa3ee0, regions | core | `core.rung_writer.stream[1].burst_words` to the CE of `commit_pointer`, the writer spread from row 7 to row 68 | 12.02 | 10.72 | 5 |
| A faa3ee0, regions | SRAM | `shell.resets.g_port[1].from_core.rst` (the SRAM port reset) through the OR shared by the three banks, placed at (116,18), to bank B's `sram_fifo_rst` at (8,31) | 9.89 | 9.31 | 1 |
| A faa3ee0, regions | pixel | the pixel port reset from the reset controller at (20,7) to the video FIFO's reset copy at (20,90) | 5.07 | 4.49 | 1 |
| A faa3ee0, free | core | `core.frame_ctl.queued` through dispatch to an LSR of `core.dispatch.lane_q` | 11.94 | 9.45 | 10 |
| A faa3ee0, free | SRAM | bank C's `sram_sequencer_rst` copy, placed at (7,5), to its loads at (119,92) | 9.11 | 8.43 | 0 |
| A faa3ee0, free | pixel | `shell.video.luma[0]` at (121,93) to `trs_ahead` at (12,92) | 6.52 | 5.59 | 3 |
| A 8d06053, regions | core | `core.g_scaler[2].scaler.overrun` through frame control's event logic to the write enable of its event queue (distributed RAM) | 12.48 | 10.56 | 7 |
| A 8d06053, regions | SRAM | `shell.g_bank[1].ctrl.down.held` through the command load to the CE of `down.r_data`, which spreads along bank B's pins | 6.74 | 5.44 | 5 |
| A 8d06053, regions | pixel | the pixel reset from the reset controller at (24,9) to the video FIFO's reset copy at (23,90) | 5.00 | 4.42 | 1 |
| B faa3ee0, free | core | the MAC's receive FIFO memory (`shell.mac.rx_words.mem`) through its read handshake to the CE of the host's receive header register, from (69,46) to (24,21) | 12.53 | 7.17 | 7 |
| B faa3ee0, free | SRAM | `shell.g_bank[1].ctrl.down.held` through the command load to the CE of `word_high` | 7.16 | 6.04 | 4 |
| B faa3ee0, free | receive | `shell.mac.receiver.rx_dv` to the CE of `hold_valid`, with the receiver spread from the left edge to the middle of the device | 8.33 | 7.22 | 4 |
| B faa3ee0, free | pixel | `shell.video.pix_timing_rst`, placed at (8,6), to the video timing at (4,89) | 6.31 | 5.38 | 3 |

```
ERROR: Max frequency for clock               '$glbnet$core_clk': 71.61 MHz (FAIL at 90.00 MHz)    (A 38292ef, regions)
Info:    routing  2.97 core.sched.data_ok[1] (37,11) -> (108,11)
Info:    routing  2.21 core.sched.data_push[1] (62,30) -> (36,12)
```

Three changes went into faa3ee0:

- 0b94a25 registers the write-data bus on its way to the bank ports and registers each port's room flag with room for the beat in flight, which breaks the loop from the data queue's count through the writer select back into the count.
- 4ac6975 lets a slice group of the floorplan take the region of its flip-flops. The video input's reset copies were fed by a LUT that synthesis had named after the reset controller, so their group spanned two regions, was left free and placed at the top.
- faa3ee0 gives each unit of the core its own registered copy of the core reset, so that no core path starts at the single reset flip-flop in the shell.

In variant A with the regions, the core clock rose from 71.6 to 83.2 MHz and the pixel clock from 157.9 to 197.4 MHz. The SRAM clock fell from 144.1 to 101.2 MHz, because the OR of the SRAM reset and port reset, which synthesis shares among the three controllers, was placed by bank C while one of its loads sits in bank B. Registering the two resets in each controller before the OR would give each bank its own LUT, but it delays the reset of the controller's pins by one cycle, and the SRAM controller bench failed in six cases (`device selected in reset`), so that change was not made. 76b16ed and 8d06053 instead build each such copy as a flip-flop that takes the SRAM reset on its synchronous set and the port reset on its data input (`me_reset_copy`), so no OR gate is left to share. With that change, variant A routed with the regions in 1,880 s of router1, and the SRAM clock reached 148.4 MHz, 0.07 ns short of 150 MHz on a path inside bank B's controller that is again five LUT levels into the CE of the write-data register. The core clock reached 80.1 MHz, limited by the scaler's overrun flag, which reaches frame control's event queue through seven LUT levels and 3.09 ns of wire from the scaler to the top of the device. Every other clock is met, the pixel clock at 200.0 MHz. The rung writer's path of faa3ee0, with the writer's logic split between its scaler near row 60 and the bank ports near the top edge, was not changed.

## Crossings

The crossing check found the 43 listed crossing groups and no error in every routed run. For the two runs of 38292ef it was run by hand after routing, because `flow/pnr.py` had been started before its command gained `--netlist`. It read the capture phase of 180° from the PLL in the routed netlist. The longest capture transfer of variant A at faa3ee0 has 1.650 ns of routing against a bound of 3.333 ns, and the asynchronous `vid_lock` reaches its synchronizer in the reference domain after 9.0 ns, within its 40 ns bound. 221 paths into output pads are left to `doc/io_budget.rst`.

```
check_crossings: capture clock at 180.0 degrees after the SRAM clock
check_crossings: 43 crossings, 0 errors
```

## Not checked

No hold analysis, because nextpnr 0.11 prints no hold report for this design. Only seed 1 was run. Variant B was routed at faa3ee0 without the regions only, and two runs of variant B at 8d06053, with and without the regions, were stopped after about 10 minutes of routing to land this record. The I/O paths into the pads are left to `doc/io_budget.rst`. The change of 8d06053 was routed in variant A only.
