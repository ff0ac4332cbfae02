# Variant B routed at 8eb434c

Variant B was placed and routed on the LFE5U-85F, grade 8, CABGA554, with the real pins (`flow/pins.lpf`), the clocks of `flow/clocks.lpf` and seed 1, from the netlist of `runs/synth-8eb434c.md` (65,849 LUT sites, 78%). nextpnr 0.11.1 ran with `--ignore-rel-clk`, the static placer, router1 and no shell regions. Placement took about 17 minutes, router1 4,770 s, the whole run 97 minutes. Every clock but the pixel, SRAM and core clocks is met, and the routed crossing check passes.

    python3 flow/pnr.py --build build --variants B --seeds 1 --placer static --router router1 --no-regions

The flow files are those of af33f10, and the crossing check, which ran when routing ended, that of 9949511.

## Why the static placer

`runs/pnr-8eb434c.md` routed variant A with the heap placer in 2 h 28 min, but variant B did not finish in more than two hours. The static placer gave variant B about 30% less wire after placement, and router1 finished it. The runs below used the same netlists and seed 1, side by side on one machine.

| Variant | Placement | Router | Result |
|---|---|---|---|
| B | static, HPWL 566,355 after refinement | router1 | routed in 97 min |
| B | heap, highest bin density 0.5, HPWL 807,487 | router1 | 221,702 of 289,166 arcs left after 2,988 s, stopped |
| B | heap, density 0.5 | router2 | 58,671 overused wires at iteration 4, 61,457 at 6, stopped |
| B | static | router2 | 21,396 overused wires at iteration 9, 24,073 at 12, stopped |
| A | static | router2 | 24,058 at iteration 9, 27,954 at 12, stopped |
| A | static, one thread | router1 | strict legalization unfinished after 50 min, stopped |
| B | static, shell regions | router1 | 86,221 of 288,421 arcs left after 4,927 s, still routing |

router2 again reduced its overuse for about nine iterations and then let it grow, as it did on every heap placement. The static placer's strict legalization of variant A ran without end in one run, while the same placement with two threads (`--threads 2`) legalized in minutes, so `make pnr` now runs the static placer with two threads.

## Routed variant B

| Clock | Target (MHz) | Routed (MHz) | After placement (MHz) |
|---|---|---|---|
| pixel | 148.5 | 127.0 (fails) | 99.5 |
| reference | 25 | 199.5 | 152.3 |
| receive | 125 | 151.7 | 126.0 |
| Ethernet transmit | 125 | 128.3 | 102.7 |
| SRAM | 150 | 106.9 (fails) | 78.0 |
| core | 90 | 64.9 (fails) | 50.2 |

Utilization: 65,849 of 83,640 LUT sites, 48,165 flip-flops, 960 of 10,455 RAM write slices, 181 of 208 EBR, 55 of 156 MULT18X18D, 238 of 365 I/O, 2 of 4 PLLs.

| Clock | Worst path | Delay (ns) | Routing (ns) |
|---|---|---|---|
| core | `shell.g_bank[2].ctrl.core_rst_q` through `shell.video.crossing.emptied`, `vid_valid`, frame control and the pad to the LSR of `core.pad.write_x` | 15.41 | 12.75 |
| SRAM | `shell.g_bank[2].ctrl.sram_side_rst` through `issue_read`, `issue_write` and `down.load` to the CE of `down.r_data` | 9.35 | 8.06 |
| pixel | `shell.video.pix_side_rst` through the video FIFO's `full` logic to `full` | 7.87 | 6.76 |
| Ethernet transmit | `shell.resets.g_reset[2].reset_sync.rst` through `tx_frames.emptied` to the CE of `transmitter.count` | 7.80 | 6.68 |

```
ERROR: Max frequency for clock '$glbnet$vid_pclk$TRELLIS_IO_IN': 127.02 MHz (FAIL at 148.50 MHz)
ERROR: Max frequency for clock         '$glbnet$shell.sram_clk': 106.92 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock               '$glbnet$core_clk': 64.89 MHz (FAIL at 90.00 MHz)
Info:    routing  3.72  4.12 Net shell.video.core_rst_q (64,45) -> (28,90)
```

Every worst path starts at a reset register and spends its first wire crossing a large part of the device. Synthesis had merged the identical core-side reset registers of the video input and SRAM controller C into one flip-flop, which placed between the two (the net above runs from tile 64,45 to 28,90), and the video FIFO's output then passed through nine LUT levels of frame control and the pad before a register. Without the regions the shell spreads over the whole device (`runs/pnr-8eb434c-B.png`, shell orange), so each shell reset reaches far. e044089 and 738f61f add register stages toward the SRAM controllers and per-group copies of the controllers' resets, and 032dea5 a register stage on the video input of the core; the per-unit reset copies of the video input and the other shell units are still to come.

The crossing check found 43 crossing groups and no error, the same groups as in variant A. The asynchronous input `vid_lock` reaches its synchronizer in the reference domain after 8.55 ns, within its 40 ns bound.

## Shell lock

The shell sites of routed variant A (`flow/shell_lock.py extract`, 7,104 cells) were applied to variant B before placement. nextpnr 0.11.1 stopped with an internal error in every attempt, whether the cells were bound by the script or given as BEL constraints:

| Placement | Cells fixed | Result |
|---|---|---|
| heap | all shell cells, bound | `std::out_of_range: dict::at()` after 0.9 min |
| heap | all shell cells, BEL constraints | the same |
| static | all shell cells, bound or BEL constraints | `Assertion failure: index < length (relptr.h:56)` in the refinement after legalization |
| static | shell flip-flops only | `Assertion failure: slot == nullptr (arch.h:585)` |
| static | shell LUTs only | `Assertion failure: index < length` |
| static | distributed RAMs, EBR and PLLs only | placed without error |
| simulated annealing | all shell cells | initial placement stopped at 101,500 of 108,108 cells for 10 min, stopped |

So variant B has no routed build with the shell of variant A, and no shell comparison exists. The lock files named cells of the 8eb434c shell, so a new lock is needed after the shell changes since.

## Not checked

No hold analysis: nextpnr 0.11 prints no hold report for this design. The I/O paths into the pads are left to `doc/io_budget.rst`. Only seed 1 was run.
