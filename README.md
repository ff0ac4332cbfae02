# Motion-estimation front end

This repository holds a SystemVerilog motion-estimation front end for a four-rung 1080p60 adaptive-bitrate encoder on one Lattice LFE5U-85F (grade 8, CABGA554). Luma arrives from an SDI receiver on a 20-bit bus, is scaled down to 720p, 540p and 360p, and one hierarchical search on the top rung (a 1/16 pyramid level over ±128 pixels, then ±4 steps at 1/4 and full resolution) provides vectors that every lower rung refines by ±4 pixels. Vectors and SAD costs leave over gigabit Ethernet (RGMII) as UDP packets, and the same link carries register access. Reference frames and pyramid levels sit in three 1M×36 ZBT SRAM banks with byte parity.

Two variants come from one source through the `VARIANT` parameter of `me_top`: variant A (8'h0A) reports one vector per 16×16 block, variant B (8'h0B) adds the four 8×8 vectors found among the same candidates. The design is split into a fixed shell (`rtl/shell`: PLLs, I/O cells, video input, SRAM controllers, Ethernet MAC, reset controller, every clock crossing) and a core on the 90 MHz core clock (`rtl/core`). The shell is synthesized into its own netlist, so both variants carry the same shell cells.

The documents in `doc/` are the reference:

| Document | Content |
|---|---|
| `doc/specification.rst` | arithmetic shared by model and RTL, frames, memory map and traffic, budgets, clocks and resets, pins, shell and floorplan, test plan |
| `doc/interface.rst` | every port, the packet and record formats, the register map and register-bus protocol, and the outcome wherever requests meet |
| `doc/io_budget.rst` | timing budget of each external interface, with assumed figures marked |
| `doc/protocol_checks.rst` | the Murphi models of the scheduler protocol and the SRAM credit pipeline, and the rules they gave |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |

## Running the checks

You need Verilator 5, Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database, Icarus Verilog, and Debian's Python 3 with NumPy and pytest (`python3-numpy`, `python3-pytest`). `.ci/run` installs whatever of these is missing from Debian's packages and then runs the test command:

```
make -k -j4 ci
```

It lints both variants with Verilator and with the `read_slang` synthesis view, checks the pin and clock constraints, runs the model's tests, the unit testbenches, the top-level testbench of both variants (26 runs on short 192×108 frames, with broken frames, a lock loss, a parity error and a reset of every clock domain alone in mid-traffic), synthesizes both variants, packs them with `nextpnr-ecp5 --pack-only`, and plants the faults of `tests/mutation/table.csv`, each of which must be caught.

Full-size work runs outside CI with `make full`. It places and routes both variants with seed 1 (`make pnr`, the static placer with two threads and router1, because router2 did not converge on this design and the heap placer left router1 too much to do on variant B), again with the shell held in strips along the edges of the device (`make pnr-regions`), repeats the first with variant B on the shell placement of variant A (`make pnr-locked`), runs the full-size quality comparison on the model (`make quality`), the Murphi models (`make model`, which needs Debian's `rumur`), the full-length run (`make full-run`), the smoke test on the synthesized netlist, the four-state run of both variants and the line coverage. The locked run comes last, because it fails today (known issue 12). Each stage is keyed on the content of its inputs (`flow/stage.py`), so a new checkout of unchanged sources finds its results again in `build/`. `SEEDS="1 2 3"` adds seeds to the place and route.

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` on both variants, slang elaboration of the synthesis view |
| `make constraints` | every port of `me_top` has a pin and an I/O standard that fits its bank, clocks as specified |
| `make model-test` | pytest of the bit-exact model in `model/` |
| `make flow-test` | pytest of the routed crossing check on report fragments |
| `make unit` | unit testbenches of the lane, coarse unit, scheduler, SRAM controller and crossing FIFO |
| `make top-test` | top-level testbench, every run of `tests/top/runs.txt` |
| `make synth`, `make pack` | synthesis (`synth_ecp5 -nowidelut`) and packing of both variants |
| `make mutate` | planted faults |
| `make pnr` | place and route of both variants, with placement pictures and the crossing check |
| `make pnr-regions` | the same with the shell regions of `flow/floorplan.py` |
| `make pnr-locked` | variant A, then variant B with the shell sites of A, and the comparison of both shells |
| `make quality` | lower-rung quality of the shared search against an independent search, full size |
| `make model` | Murphi models |
| `make netlist`, `make four-state`, `make coverage` | smoke test on the synthesized netlist, four-state run in Icarus, line coverage of the top-level runs |
| `make ooc` | out-of-context timing of single units |

nextpnr runs with `--ignore-rel-clk`, so it does not time paths between clocks. `flow/check_crossings.py` replaces that check. It reads every path between clock domains from the routed design and fails unless the path starts at a register (or at one of the asynchronous pins `rst_n` and `vid_lock`), ends in a synchronizer's first stage or the SRAM capture transfer, stays within its bound and belongs to a group listed in `flow/crossings.txt`. A path into an LSR pin passes only from a reset synchronizer's request register into its own flip-flops. Paths into output pads are counted and left to `doc/io_budget.rst`.

## Status

The figures below come from the run records in `runs/`, each of which names the commit it was made at. CI runs on every commit; the full-size work was last run at the commits named.

Met:

| Requirement | Evidence |
|---|---|
| The model agrees with every vector and cost of both variants on short synthetic sequences (pans, zooms, cuts, noise, flat areas, motion at ±128 and at the edges, a still picture whose last two lines differ) | `make top-test`: 26 runs, all records and closing records compared, including broken frames, a lock loss, a parity error and a reset of each clock domain alone in mid-traffic |
| A full-length run sustains 60 frames a second at worst-case motion within the SRAM and latency budgets | `runs/full-run-4901256.md`: edge_128 at 1920×1080 (128 pixels a frame), every record matches the model in both variants, latency 0.50 ms at most (design target 2 ms, limit 4 ms), each SRAM bank 56.9% of its 150 MHz capacity over a frame, lanes 82% occupied, no block-row store overwrite |
| Lane and coarse cycles | `tests/unit/lane`: 648 cycles a 16×16 job and 162 a mid job back to back (limits 656 and 168); `tests/unit/coarse`: 169 cycles a block, 20,280 a block row |
| Protocols checked before their RTL | `runs/murphi-b4fe953.md`: scheduler protocol with the bank ports' register stages and SRAM credit pipeline, four configurations, no error or deadlock, three planted bugs found; the rules they gave are in `doc/protocol_checks.rst` and the RTL follows them |
| Every port has its pin and I/O standard | `flow/pins.csv` and `flow/pins.lpf` from `flow/pinplan.py` (238 ports), checked by `make constraints` |
| Out-of-context timing of the units, a third above their clocks | `runs/ooc-shell.md`, `runs/ooc-ether.md` for the shell and the host units, `runs/ooc-mem.md` for the scalers, `runs/ooc-ctl.md` for the dispatch, and the area records for the units changed since: lane 158 to 167 MHz (A) and 154 to 162 MHz (B) on three seeds (`runs/area-lane.md`), coarse unit 130.0 to 135.3 MHz (`runs/area-coarse.md`), scheduler 127.5 to 137.6 MHz (`runs/area-sched.md`, where the scheduler of 6343674 missed 120 MHz on all three seeds), store 139.5 to 144.9 MHz (`runs/area-store.md`); SRAM controller above 200 MHz, video input above 198 MHz, MAC above 167 MHz |
| Planted faults are caught | `tests/mutation/table.csv`: three faults in the core RTL and one in the clock constraints are caught, two drawn faults are equivalent and stay listed |
| The testbench covers 90% of the RTL's lines | `runs/coverage-faa3ee0.md`: 94.5% (3,618 of 3,829 lines) over the 26 top-level runs, `make coverage` |
| The smoke test passes on the synthesized netlist | `runs/netlist-8d06053.md`: four runs (still and pan, both variants) on the flat netlist at 8d06053, every record compared with the model, `make netlist` |
| A short four-state run shows no unknown control output after reset | `runs/four-state-8d06053.md`: both variants in Icarus at 8d06053, 4,455 pin changes checked, none unknown, with the pixel domain still in reset |

Open (each is also in the known issues below):

| Requirement | State |
|---|---|
| The shared search's total SAD on each lower rung within 3% of an independent search | missed on 18 of 27 rungs with the product rule (coarse bias λ = 2), `runs/quality-60d7f0a.md`; three attempts in `runs/quality-rules.md`, best 14 of 27 |
| Both variants close with identical shell placement | not reached: at 8d06053 variant A routed with the shell regions at core 80.1 MHz and SRAM 148.4 MHz, every other clock met (`runs/pnr-8d06053.md`); variant B routed at faa3ee0 without the regions at core 79.8, SRAM 139.7 and receive 120.0 MHz (target 125), the others met; each variant was placed on its own, because nextpnr stopped with internal errors whenever the shell of A was fixed in B |
| Variant sizes of about 45,000 and 47,500 LUTs | variant A packs to 62,152 LUT sites (74%), variant B to 66,138 (79%), `runs/synth-38292ef.md` |
| Every external interface within its budget | `doc/io_budget.rst` shows two hold misses with the assumed figures |

## Known issues

1. **Lower-rung quality target missed.** With the product rule (coarse cost SAD + 2·distance to the predictor) 9 of 27 sequence-rung pairs are within 3% (`runs/quality-60d7f0a.md`). Three rule changes were measured (`runs/quality-rules.md`). The best, which also tests the vectors of the other top-rung blocks that a lower-rung block covers, reaches 14 of 27 but needs about 40 more EBR for the lanes' extra reference blocks, and the device has 27 spare. On pan_fast, zoom_in, cut and edge_128 the blocks whose true match leaves the picture (and every block of a cut frame) carry more than 3% excess on their own under every rule, because the independent search picks the best of up to 29,241 chance matches where the shared search tries 81 to 85. flat rung 1 misses because its object edges lie on top-rung block boundaries, where both top blocks are flat and report vectors that are not the motion.
2. **Size well above the estimates.** At 38292ef variant A uses 54,882 LUT4 positions before packing (logic 28,516, carry 21,446, distributed RAM 4,920) and packs to 62,152 LUT sites (74%), variant B to 66,138 (79%), with 181 EBR (`runs/synth-38292ef.md`). One round of area work without a change of function took about 10,500 sites off each variant (`runs/area-*.md`), and the register stages toward the SRAM controllers added about 360 back. The largest parts are still the ten lanes (1,725 LUT sites each in A, 1,981 in B, against 1,500 and 1,750), the coarse unit (12,152 sites and 27 EBR against 10,000 and about 20), the scheduler (6,487 sites against 2,500 with the broadcast) and the store (2,382 against 1,000). The difference units use carry chains, and the 208 difference pairs of the coarse array alone take 5,824 sites. The lanes hold their current rows in registers, so the flip-flops are at 45,413 (A) and 49,259 (B).
3. **Place and route not closed.** At 8d06053, variant A routed with the shell regions in 1,880 s of router1 (`runs/pnr-8d06053.md`): core 80.1 MHz (target 90) and SRAM 148.4 MHz (target 150) fail, every other clock is met, the pixel clock at 200.0 MHz. The core's worst path runs from a scaler's overrun flag through seven LUT levels into frame control's event queue at the top of the device (12.48 ns, 10.56 ns of it wire), and at faa3ee0 a rung writer split between its scaler and the bank ports came close behind. The SRAM clock misses by 0.07 ns on a path of five LUT levels in bank B's controller, from its command FIFO to the CE of the write-data register, which spreads along the bank's pins. Variant B routed at faa3ee0 without the regions in 2 h 54 min of router1: core 79.8, SRAM 139.7 and receive 120.0 MHz (target 125) fail, the receive clock on a MAC receiver spread from the left edge to the middle of the device, and the core clock on a path from the MAC's receive FIFO into the host's header register. Its placement had 14% more wire than the one routed at 8eb434c, and three other runs of variant B at 38292ef and faa3ee0 were stopped with 47,900 to 129,000 arcs unrouted after 80 to 127 minutes. The cause of the growth was not found. Without the regions the shell's reset copies can land on the far side of the device (variant A at faa3ee0, SRAM 109.7 MHz), so the regions give the better shell timing, and `make pnr-regions` builds the recorded runs of variant A. The video input's reset copies were rebuilt the same way as the SRAM controllers' in dab9008, which was packed but not placed and routed. router2 did not converge on any placement. nextpnr 0.11 prints no hold report, so hold is not checked inside the device. Only seed 1 was run.
4. **I/O budgets.** `doc/io_budget.rst` shows, with assumed data-sheet figures, SRAM address hold at −0.80 ns with the clock forwarded in phase and RGMII receive hold at −1.80 ns with the PHY's receive delay on. Write data and their enables now leave from a register pair next to each pad (`flow/floorplan.py`), so their route is short and even, and by the routes of pins already that close in the build of 8eb434c they are expected to fail hold by 0.25 to 0.90 ns like address and control. The fix that the budget points to for all three, a forwarded clock with another phase, is not made. The board needs an SRAM read latency of 5 where the shell's default is 4 (which matches the testbench's SRAM model), and the video delay taps depend on the pixel clock route, which only a routed reference build gives.
5. **Coarse results carry no error bits.** A parity error or a no-data return in the L2 reference ring is not flagged in the records that depend on it.
6. **Register bus.** A request older than the last accepted number is dropped without a reply, so a host with two requests in flight cannot learn that the older one was executed. Vector packets go to MAC and IP address zero after every reset until the host sets `HOST_*`, because stream enable resets to 1.
7. **Store overwrite** is counted but not visible to the host (no register or record flag); the testbenches read it through the hierarchy.
8. **Host view of a transmit reset.** A closing record in the transmit FIFO during an Ethernet transmit reset is lost, and variant B blocks can straddle packets (178 records are 35 blocks and 3 records).
9. **Verilator version.** The testbenches need Verilator 5.046 (on this machine in `/usr/local/bin`); Debian's 5.032 cannot build `tests/top/rgmii_host.sv`.
10. **Release checks.** The smoke test on the synthesized netlist (`make netlist`) passes all four runs at 8d06053 (`runs/netlist-8d06053.md`), but its store overwrite check cannot run, because synthesis removes the counter. The four-state Icarus run (`make four-state`) failed at 38292ef and faa3ee0 with 8,910 unknown pin values, because the installed pad model left every pad that is held in high impedance from time 0 unknown in Icarus. With the project's own pad model it passes for both variants at 8d06053 (`runs/four-state-8d06053.md`), with the pixel domain still in reset, since the run is shorter than the 164 µs of steady pixel clock it waits for. The Murphi scheduler model leaves out the write-bus register and the port's registered room flag of 0b94a25 and holds one entry in the port queue and the controller FIFO (`runs/murphi-b4fe953.md`).
11. **Store read meeting a write.** The store's bank memories carry `no_rw_check`, so a read of the word being written in the same cycle returns undefined data in the device, while simulation returns the old word. By the design this can only happen when a slot is taken over while a job still reads it, which the overwrite counter records. No test drives that case.
12. **No shared shell yet.** The shell sites of routed variant A (7,104 cells) were given to variant B before placement, by binding or as BEL constraints. nextpnr 0.11.1 stopped with an internal error in the heap placer and in the static placer's refinement, with the shell's flip-flops alone and with its LUTs alone, and the annealing placer did not finish its initial placement (`runs/pnr-8eb434c-B.md`). So `make pnr-locked` fails and the two variants do not yet share a shell placement or a pixel clock route, and the video delay taps have no reference route.
13. **Crossing check limits.** nextpnr's report gives the PLL lock outputs no timing, so their synchronizers are not checked and have no line in `flow/crossings.txt`. The storage of the crossing FIFOs has no timing arc between the two clocks, so only their Gray pointers and handshake bits are checked. The capture transfer's wire delay is compared with the part of the SRAM period after the capture phase, which the check reads from the PLL in the routed netlist, without the capture register's clock to output and the transfer register's setup.
