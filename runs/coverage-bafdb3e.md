# Line coverage of the RTL at bafdb3e

The top-level testbench reaches 94.2% of the RTL's lines (3,497 of 3,711) over the 26
runs of `tests/top/runs.txt`, both variants, at the short test size. The release bar is
90%, so the check passes. The run was made on a clean export of commit bafdb3e.

```
make coverage
```

The target builds `tb_top` for each variant with `verilator --coverage-line` and the
flags of the ordinary top-level build, runs every line of `runs.txt` (read when the target
runs) with its own coverage file, merges the files with `verilator_coverage` and counts
the lines of `rtl/` in the merged lcov data. Testbench files are left out. All 26 runs
passed, none is marked xfail at this commit. Building both variants took about 4
minutes, the slowest run 151 s, the whole target 5 minutes on a shared machine.

```
coverage: 26 runs as listed, 0 failed
coverage: total                         3497   3711   94.2%
coverage: passed, 94.2% of the RTL lines, the bar is 90%
```

## Per file

| File | Lines reached | Lines | Coverage |
|---|---|---|---|
| rtl/core/me_coarse.sv | 438 | 444 | 98.6% |
| rtl/core/me_coarse_array.sv | 80 | 80 | 100.0% |
| rtl/core/me_collect.sv | 78 | 81 | 96.3% |
| rtl/core/me_core.sv | 5 | 5 | 100.0% |
| rtl/core/me_dispatch.sv | 262 | 284 | 92.3% |
| rtl/core/me_frame_ctl.sv | 79 | 79 | 100.0% |
| rtl/core/me_lane.sv | 166 | 166 | 100.0% |
| rtl/core/me_lane_engine.sv | 35 | 35 | 100.0% |
| rtl/core/me_lane_score.sv | 57 | 57 | 100.0% |
| rtl/core/me_mdio.sv | 14 | 36 | 38.9% |
| rtl/core/me_net_rx.sv | 60 | 60 | 100.0% |
| rtl/core/me_net_tx.sv | 120 | 121 | 99.2% |
| rtl/core/me_packetizer.sv | 105 | 110 | 95.5% |
| rtl/core/me_pad.sv | 72 | 73 | 98.6% |
| rtl/core/me_pic_writer.sv | 94 | 94 | 100.0% |
| rtl/core/me_pyramid.sv | 108 | 108 | 100.0% |
| rtl/core/me_regs.sv | 148 | 197 | 75.1% |
| rtl/core/me_scaler.sv | 338 | 349 | 96.8% |
| rtl/core/me_sched.sv | 198 | 212 | 93.4% |
| rtl/core/me_sched_fifo.sv | 16 | 16 | 100.0% |
| rtl/core/me_sched_port.sv | 89 | 89 | 100.0% |
| rtl/core/me_sched_reader.sv | 45 | 50 | 90.0% |
| rtl/core/me_store.sv | 200 | 239 | 83.7% |
| rtl/shell/me_cdc_fifo.sv | 83 | 83 | 100.0% |
| rtl/shell/me_io_bidir.sv | 1 | 1 | 100.0% |
| rtl/shell/me_mac.sv | 21 | 21 | 100.0% |
| rtl/shell/me_mac_iddr.sv | 7 | 7 | 100.0% |
| rtl/shell/me_mac_oddr.sv | 4 | 4 | 100.0% |
| rtl/shell/me_mac_rx.sv | 61 | 79 | 77.2% |
| rtl/shell/me_mac_tx.sv | 80 | 81 | 98.8% |
| rtl/shell/me_pll.sv | 13 | 19 | 68.4% |
| rtl/shell/me_reset_ctrl.sv | 62 | 62 | 100.0% |
| rtl/shell/me_shell.sv | 24 | 24 | 100.0% |
| rtl/shell/me_sram_ctrl.sv | 174 | 174 | 100.0% |
| rtl/shell/me_sram_io.sv | 15 | 15 | 100.0% |
| rtl/shell/me_sync.sv | 6 | 6 | 100.0% |
| rtl/shell/me_sync_pulse.sv | 10 | 10 | 100.0% |
| rtl/shell/me_sync_reset.sv | 10 | 10 | 100.0% |
| rtl/shell/me_video_in.sv | 119 | 130 | 91.5% |
| **Total** | **3,497** | **3,711** | **94.2%** |

Verilator counts lines of procedural code only. The files that hold nothing but
instances and continuous assignments have no counted lines and are not in the table:
`rtl/top/me_top.sv`, `me_host.sv`, `me_net.sv`, `me_lane_absadd.sv`,
`me_lane_accumulate.sv`, `me_mac_crc.sv`, `me_io_delay.sv` and the package.

## Lines never reached

The 214 lines fall into the groups below. The full list with the source text is written
to `build/netlist/coverage/uncovered.txt` by every run.

| Group | Lines | Where |
|---|---|---|
| Unused parameter values and elaboration-time functions | 57 | picture sizes and store bases by picture (me_dispatch 88-102, me_sched 83-99, me_store 49-91), coefficient and pairing choice by ratio (me_scaler 41-52) |
| Error paths | 42 | receive preamble and overflow handling (me_mac_rx, 17), malformed TRS and short lines (me_video_in, 10), duplicate sequence, query and bad request in the register bus (me_regs 196-252, 13), store overwrite flag (me_store 475-476) |
| MDIO, never used by a test | 39 | the whole access sequence (me_mdio, 22), the MDIO register and the PHY link poll (me_regs 315-333, 410-419) |
| Reset-only and abort paths, back-pressure | 32 | dispatch queue flush on a cut (me_dispatch 557-559), store queries of an orphan or previous frame (me_store 303-332), scaler and pad drop on overflow or abort (me_scaler 81, me_pad 73), packetizer drop and closed-slot skip (me_packetizer 111, 210-212), coarse result spare register when the output stalls (me_coarse 1049-1060), closing-record latency branch (me_collect 173-174), dispatch miss return (me_dispatch 385), scaler pairing case 3'b111 (me_scaler 303-306) |
| Case arms reported unreached although the runs use them | 23 | register read multiplexer (me_regs 95-110, while ID, SCRATCH and STATUS are read in every run), rung arms of three dispatch functions (me_dispatch 125, 135-137, 146-148) |
| Default arms of state machines | 8 | me_net_tx, me_packetizer, me_regs, me_mac_tx, me_mac_rx, me_dispatch, me_collect, me_video_in |
| Simulation stand-in of the PLL | 6 | statements after `wait (locked)` in me_pll, which run in every test |
| Full-size path only | 5 | a read row longer than one 16-word burst (me_sched_reader 94-98), which at 192 pixels never occurs because an L2 line is 12 words |
| Register writes not tested | 2 | CONTROL and BOARD_IP writes (me_regs 309, 314) |

The 23 case arms and the 6 stand-in lines are counted as unreached by Verilator although
the runs execute them. The cause inside Verilator was not investigated, so these points
are not evidence of missing tests. Without them the testbench would reach 3,497 of 3,682
lines (95.0%).

What the testbench owner could add, if the bar is raised: an MDIO read and write, the
register-bus sequence rules (a repeated sequence number, a query, a bad count), a
malformed Ethernet preamble, a video line with a corrupted TRS, and a full-width line in
the scheduler reader, which needs a run wider than 256 pixels.

## Checks of the check

The target fails when a listed run does not behave as listed. At commit 60d7f0a, whose
expected records no longer matched the RTL, 22 of 26 runs failed and `make coverage`
exited with an error after printing its table. The report fails below the bar
(`--bar 95` gives `coverage: FAILED, 94.2% of the RTL lines, the bar is 95%` and exit
1) and when the merged file is missing (`coverage: ... is missing or empty`).
