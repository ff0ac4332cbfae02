# Register stages toward the SRAM controllers at e82597c

The routed variant A of `runs/pnr-8eb434c.md` missed the core clock on the count of a bank port's write-data queue (`core.sched.bank[2].port.data_fifo.count`, 12.88 ns, 10.48 ns of it routing) and the SRAM clock on the reset register of bank C's controller (`shell.g_bank[2].ctrl.sram_side_rst` to `down.rbin`, 8.49 ns, 7.19 ns routing). The queue is pushed by the scheduler's requester side and popped by the ready of the controller port, which sits beside its SRAM bank on a side of the device, so the placer stretched the queue between the two ends. The reset register alone reached every SRAM-side group of the controller.

Two changes were made:

- Each bank port of the scheduler now reaches its controller through one register stage per direction (`rtl/core/me_skid.sv`): two entries with a ready from a flip-flop for commands and for write beats, a plain register for read beats. The port's flush also empties the two forward stages, so nothing of an old epoch reaches a controller after it reopens. A read takes two core cycles more, and no return space was added, because a read holds its space from its grant until its beats leave the port's return queue (e044089).
- The SRAM-side reset of each controller is kept in four flip-flops (FIFO sides, command sequencer, read return path, I/O registers) and the core-side reset in two (FIFO sides, owed write beats), each fed by the same expression and kept from merging (738f61f). A yosys equivalence proof against the previous controller, with both clocks stepped together, showed every output equal, and the same proof fails when one copy's expression is altered.

## Commands

    python3 flow/ooc.py --build build/stages/ooc-after --units scheduler sram_ctrl --jobs 2
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/stages/ooc-after/<unit>/unit.json \
                 --freq <120 or 200> --placer static --seed <2 or 3>

`flow/ooc.py` synthesizes each unit flat and runs seed 1; seeds 2 and 3 ran with nextpnr alone on the same netlist. The figures before come from the same commands on the files of bf90fd4.

## Results

| Unit, clock | Target (MHz) | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|---|
| Scheduler, `clk` | 120 | 133.3, 139.4, 146.4 | 141.4, 142.1, 137.2 |
| SRAM controller, `sram_clk` | 200 | 217.2, 227.3, 206.5 | 231.8, 222.4, 228.2 |
| SRAM controller, `core_clk` | 200 | 218.0, 225.6, 231.0 | 226.1, 193.2 (fails), 216.8 |

| Unit | Synthesis | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|
| Scheduler | hierarchy | 4,202 | 4,557 | 3,552 | 4,464 |
| Scheduler | flat | 4,071 | 4,408 | 3,486 | 4,389 |
| SRAM controller | flat | 383 | 379 | 796 | 801 |

    ERROR: Max frequency for clock 'core_clk': 193.24 MHz (FAIL at 200.00 MHz)      (SRAM controller after, seed 2)

The controller's core side misses 200 MHz on seed 2 on `port_open` to `cmd_ready` to the write enable of the tracking memory (5.18 ns, 3.79 ns routing), logic that these changes did not touch. That clock runs at 90 MHz in the device, and seeds 1 and 3 pass.

Lint, the four unit benches (coarse 12, lane 28, scheduler 20, SRAM controller 37 cases) and the 26 top-level runs pass at e82597c. With the flush left off the stages, the scheduler bench fails its three epoch cases. In the scheduler bench the mean lane request took 476 core cycles instead of 452 at the short size and 458 instead of 473 at full size.

## Not checked

A unit alone has no far side, so these figures cannot show whether the routed paths are fixed; the full-device runs after e82597c show that. The Murphi models of `doc/protocol_checks.rst` do not contain the stages and were not rerun, and the full-length run was not repeated at this commit.
