# Ethernet gap check at a2072ab

The top-level host (`tests/top/rgmii_host.sv`) counts, on the rising edge of `eth_txc`, the byte times with `eth_tx_ctl` low from the end of one frame from the board to the start of the next, and `tests/top/tb_top.sv` fails a run with a gap shorter than 12 bytes (`doc/interface.rst`, section Ethernet). The check can fail only where the board sends two frames back to back.

| Run | Command | Wall time | Result |
|---|---|---|---|
| unchanged tree, all 70 runs | `tests/top/run_all.sh` on the tree of a2072ab | 182 s | 70 passed; 44 runs see a gap of exactly 12 |
| planted fault 10 (`count <= 4'(GAP_BYTES - 3)` in `rtl/shell/me_mac_tx.sv`) alone | `tests/mutation/mutate.py run --only 10` at a2072ab | baseline 326 s, fault 173 s | caught: `still_A` failed its checks after 34 s |
| the same fault built by hand, `still_A` alone | `Vtb_top +seq=tests/cases/short/still +frames=4` | | 37 passed, 1 failed: the gap check |
| CI on a clean clone, empty HOME, idle machine | `.ci/run` at 6dcbadc | 1,461 s | passed; 8 of 8 planted faults caught, row 10 by `still_A` after 266 s |
| CI on a clean clone, empty HOME, idle machine | `.ci/run` at 2e959c1 | 1,238 s | passed; 8 of 8 caught |
| unchanged tree after the host's two gap literals became one constant | `tests/top/run_all.sh` at dddf962 | | 70 passed, the least gap of every run as in the table below |

The faulty `still_A`:

```
host: gap of 11 bytes before the frame at 1845290127, 12 is the least
host: gap of 11 bytes before the frame at 2379602127, 12 is the least
top: 63 gaps between frames from the board, the least 11 bytes (2 times)
top: FAIL 2 gaps between frames from the board shorter than 12 bytes
top: 37 passed, 1 failed
```

In `zoom_A`, the one run read frame by frame, the three gaps of 12 bytes lie between two vector packets, one pair in each of three pictures. The other runs' frames were not read.

Least gap of each run at dddf962 (gaps counted, least gap in bytes, times it occurs); the counts at a2072ab were the same (44 runs at 12):

| Run | Gaps | Least | Times |
|---|---|---|---|
| activity_first_cycle_A | 87 | 12 | 2 |
| activity_first_cycle_B | 84 | 12 | 2 |
| activity_full_A | 42 | 12 | 3 |
| activity_full_B | 46 | 12 | 2 |
| activity_noref_core_A | 86 | 12 | 2 |
| activity_noref_core_B | 82 | 12 | 2 |
| activity_noref_lock_A | 56 | 12 | 2 |
| bank_stall_frames_A | 52 | 12 | 3 |
| bank_stall_frames_B | 50 | 12 | 2 |
| board_ip_A | 45 | 12 | 3 |
| board_ip_B | 43 | 12 | 2 |
| cut_A | 67 | 12 | 2 |
| destination_clear_A | 64 | 12 | 2 |
| destination_clear_B | 64 | 12 | 1 |
| destination_move_A | 76 | 12 | 2 |
| destination_move_B | 77 | 12 | 1 |
| edge_A | 75 | 12 | 2 |
| flat_A | 88 | 12 | 2 |
| full_nodata_A | 78 | 12 | 3 |
| l1_parity_A | 78 | 12 | 3 |
| l2_nodata_A | 78 | 12 | 3 |
| l2_parity_A | 78 | 12 | 3 |
| lock_access_A | 155 | 12 | 5 |
| lost_packet_A | 64 | 12 | 1 |
| mid_nodata_A | 78 | 12 | 3 |
| pan_A | 82 | 12 | 1 |
| reset_core_A | 100 | 12 | 3 |
| reset_core_B | 95 | 12 | 2 |
| reset_erx_A | 66 | 12 | 2 |
| reset_erx_B | 64 | 12 | 2 |
| reset_etx_A | 69 | 12 | 1 |
| reset_pixel_A | 89 | 12 | 3 |
| reset_pixel_B | 84 | 12 | 3 |
| reset_sram_A | 84 | 12 | 3 |
| reset_sram_B | 81 | 12 | 3 |
| row_guard_A | 165 | 12 | 1 |
| rung1_parity_A | 78 | 12 | 3 |
| still_A | 63 | 12 | 2 |
| store_overwrite_A | 64 | 12 | 1 |
| stream_open_A | 54 | 12 | 2 |
| stream_reset_A | 80 | 12 | 3 |
| stream_reset_B | 75 | 12 | 2 |
| top_parity_A | 78 | 12 | 3 |
| zoom_A | 78 | 12 | 3 |
| stale_A | 55 | 13 | 2 |
| stale_B | 54 | 13 | 2 |
| reset_etx_B | 68 | 68 | 1 |
| row_guard_B | 161 | 249 | 1 |
| activity_noref_lock_B | 54 | 257 | 1 |
| cut_B | 64 | 257 | 1 |
| edge_B | 73 | 257 | 1 |
| flat_B | 84 | 257 | 1 |
| full_nodata_B | 73 | 257 | 1 |
| l1_parity_B | 73 | 257 | 1 |
| l2_nodata_B | 73 | 257 | 1 |
| l2_parity_B | 73 | 257 | 1 |
| lost_closing_A | 68 | 257 | 1 |
| lost_closing_B | 66 | 257 | 1 |
| lost_packet_B | 62 | 257 | 1 |
| mid_nodata_B | 73 | 257 | 1 |
| noise_A | 62 | 257 | 1 |
| noise_B | 60 | 257 | 1 |
| pan_B | 77 | 257 | 1 |
| parity_B | 73 | 257 | 1 |
| rung1_parity_B | 73 | 257 | 1 |
| still_B | 61 | 257 | 1 |
| store_overwrite_B | 61 | 257 | 1 |
| stream_open_B | 50 | 257 | 1 |
| top_parity_B | 73 | 257 | 1 |
| zoom_B | 73 | 257 | 1 |
