# Line coverage of the RTL at faa3ee0

The top-level testbench reaches 94.5% of the RTL's lines (3,618 of 3,829) over the 26 runs of `tests/top/runs.txt`, both variants, at the short test size, against the release bar of 90%. All 26 runs passed. `make coverage` ran in the checkout at faa3ee0, which adds the scheduler's bank-port stages, the write-bus register and the reset copies of the shell and the core since `runs/coverage-bafdb3e.md` (94.2%, 3,497 of 3,711). The method is the one described there.

```
coverage: 26 runs as listed, 0 failed
coverage: total                         3618   3829   94.5%
coverage: passed, 94.5% of the RTL lines, the bar is 90%
```

| File | Lines reached | Lines | Coverage |
|---|---|---|---|
| rtl/core/me_coarse.sv | 462 | 476 | 97.1% |
| rtl/core/me_coarse_array.sv | 87 | 87 | 100.0% |
| rtl/core/me_collect.sv | 85 | 88 | 96.6% |
| rtl/core/me_core.sv | 7 | 7 | 100.0% |
| rtl/core/me_dispatch.sv | 262 | 284 | 92.3% |
| rtl/core/me_frame_ctl.sv | 79 | 79 | 100.0% |
| rtl/core/me_lane.sv | 180 | 180 | 100.0% |
| rtl/core/me_lane_engine.sv | 35 | 35 | 100.0% |
| rtl/core/me_lane_score.sv | 58 | 58 | 100.0% |
| rtl/core/me_mdio.sv | 14 | 36 | 38.9% |
| rtl/core/me_net_rx.sv | 60 | 60 | 100.0% |
| rtl/core/me_net_tx.sv | 120 | 121 | 99.2% |
| rtl/core/me_packetizer.sv | 105 | 110 | 95.5% |
| rtl/core/me_pad.sv | 72 | 73 | 98.6% |
| rtl/core/me_pic_writer.sv | 92 | 93 | 98.9% |
| rtl/core/me_pyramid.sv | 108 | 108 | 100.0% |
| rtl/core/me_regs.sv | 158 | 197 | 80.2% |
| rtl/core/me_scaler.sv | 338 | 349 | 96.8% |
| rtl/core/me_sched.sv | 231 | 245 | 94.3% |
| rtl/core/me_sched_fifo.sv | 14 | 14 | 100.0% |
| rtl/core/me_sched_port.sv | 92 | 92 | 100.0% |
| rtl/core/me_sched_reader.sv | 36 | 36 | 100.0% |
| rtl/core/me_skid.sv | 16 | 16 | 100.0% |
| rtl/core/me_store.sv | 189 | 228 | 82.9% |
| rtl/pkg/me_pkg.sv | 10 | 13 | 76.9% |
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
| rtl/shell/me_sram_ctrl.sv | 184 | 184 | 100.0% |
| rtl/shell/me_sram_io.sv | 17 | 17 | 100.0% |
| rtl/shell/me_sync.sv | 6 | 6 | 100.0% |
| rtl/shell/me_sync_pulse.sv | 10 | 10 | 100.0% |
| rtl/shell/me_sync_reset.sv | 10 | 10 | 100.0% |
| rtl/shell/me_video_in.sv | 125 | 136 | 91.9% |
| **Total** | **3,618** | **3,829** | **94.5%** |

The files with no counted lines are `rtl/top/me_top.sv`, `me_host.sv`, `me_net.sv`, `me_lane_absadd.sv`, `me_lane_accumulate.sv`, `me_mac_crc.sv` and `me_io_delay.sv`. The 211 lines never reached were not regrouped at this commit. By file they match the groups of `runs/coverage-bafdb3e.md` (unused parameter values, error paths, MDIO, reset-only and abort paths, case arms that Verilator reports unreached, default arms and the PLL's simulation stand-in), and `me_sched_reader.sv` no longer has unreached lines. The run shared the machine with place-and-route jobs.
