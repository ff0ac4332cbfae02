# Release 1.0 at 6c58aad

Release 1.0 is the RTL, constraints, flow, model and testbenches of 6c58aad, whose RTL is that of e894b1d. `make -k -j3 full` was run in a clean clone of 6c58aad with an empty `build/` folder, on a machine with 15 cores and 47 GB whose tools are listed below. Every target of `make full` ran: synthesis, the eight locked place-and-route runs, CI (`make ci`), the hold check demonstration, the quality run, the Murphi models, the full-length runs, the synthesized-netlist smoke test, the four-state run and the line coverage. The only target that failed is `make quality`, because the quality target is missed (README, known issue 1).

    git clone <repository> release && cd release && mkdir build
    TMPDIR=/tmp make -k -j3 full

Tools: Yosys 0.69+post with read_slang, nextpnr-ecp5 0.11.1, Project Trellis 1.4-12-ge821bcb (ecppack), Verilator 5.046, Icarus Verilog 13.0, rumur v2025.02.02 from Debian, Python 3.13.5 with NumPy 2.2.4 and pytest 8.3.5.

## Starts that did not get through

| Commit | What happened | Fix |
|---|---|---|
| e75a9f9 | `make -j3 full` stopped in `make model-test`: the new machine's Python had no pytest | `python3-pytest` installed from Debian, as `.ci/run` does and the README lists |
| e75a9f9 | `make quality` exits with 1 while its target is missed, and without `-k` make started no further target, place and route included | ea28d9a: the README and the Makefile give `make -k -j3 full` |
| ea28d9a | after 20 minutes synthesis of the variants had still not started. With `-j`, make starts what it can down its list of goals before it returns to the start, so `synth-A` and `synth-B`, which waited on `synth-shell`, came after every other target | 6c58aad: `make full` synthesizes first and then runs the locked runs through `pnr-locked-runs`, which has no prerequisites, so they start at once |

After each, the run was ended and the next start began from a new clone with an empty build folder.

## Place and route

Both variants were placed and routed on seeds 1 to 4 with the committed shell lock, by `make pnr-locked-runs` (nextpnr 0.11.1, the static placer with two threads, router1, eight runs side by side). Each routed run then went through the shell check, the crossing check, `flow/hold_check.py`, `flow/unit_paths.py` and `flow/video_taps.py`. `flow/pnr.py` at 6c58aad does not pack the bitstream, so each routed configuration was packed afterwards with `ecppack --compress` (below).

| Clock | Target | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 90 | 96.92 | 93.24 | 88.11 (fails) | 90.16 | 91.80 | 87.57 (fails) | 87.05 (fails) | 90.42 |
| SRAM | 150 | 161.21 | 156.67 | 156.86 | 154.39 | 159.64 | 157.08 | 156.81 | 159.92 |
| pixel | 148.5 | 217.72 | 203.38 | 201.90 | 203.92 | 202.18 | 196.08 | 204.88 | 206.27 |
| receive | 125 | 186.64 | 186.08 | 180.18 | 180.21 | 180.18 | 186.05 | 186.05 | 180.18 |
| Ethernet transmit | 125 | 166.61 | 167.45 | 166.69 | 166.72 | 166.72 | 165.56 | 162.87 | 167.36 |
| reference | 25 | 216.87 | 216.83 | 222.47 | 221.14 | 224.37 | 228.83 | 220.12 | 227.38 |
| Hold (ns) | | 0.368 | 0.327 | 0.368 | 0.327 | 0.327 | 0.327 | 0.368 | 0.368 |
| Video window, R and margin (ns) | | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | 1.998, 0.720 | 2.859, 0.173 | 2.369, 0.663 | 2.321, 0.711 | 1.998, 0.720 |
| Bitstream (MB) | | 1.78 | 1.79 | 1.78 | 1.78 | 1.87 | 1.87 | 1.87 | 1.87 |
| Run time (min) | | 32.5 | 40.4 | 30.6 | 31.8 | 138.9 | 127.2 | 181.7 | 108.4 |

Every routed run passes the shell check against the committed lock with 0 differences (7,442 shell fabric cells, 2 PLLs, 442 I/O cells, 7 clock cells) and the crossing check (42 crossings, 0 errors). Each variant A run used 64,070 of 83,640 LUT and carry sites (77%) and 48,074 flip-flops, each variant B run 68,093 (81%) and 52,067, both 182 of 208 EBR and 76 of 156 multipliers.

Every clock, hold and video window figure of the table, the worst unit paths quoted in its Hardest places table and the start and end of the worst core path of B seeds 2 and 3 repeat `runs/pnr-e894b1d.md` to the last digit, so the causes of the three misses given there stand: the scheduler's write bus in A seed 3, the video pad's start-of-frame flag into the top writer in B seed 2 and the result collector's lane pointer into its ready flag in B seed 3. The placement pictures of seed 1 are byte for byte those committed as `runs/pnr-e894b1d-A1.png` and `runs/pnr-e894b1d-B1.png`, so no new picture is committed. Only the run times differ: 31 to 40 minutes a variant A run against 65 to 87 at e894b1d, and 108 to 182 minutes a variant B run against 212 to 334.

```
Info: Max frequency for clock               '$glbnet$core_clk': 96.92 MHz (PASS at 90.00 MHz)      (A seed 1)
ERROR: Max frequency for clock               '$glbnet$core_clk': 88.11 MHz (FAIL at 90.00 MHz)     (A seed 3)
Info: Max frequency for clock               '$glbnet$core_clk': 91.80 MHz (PASS at 90.00 MHz)      (B seed 1)
ERROR: Max frequency for clock               '$glbnet$core_clk': 87.57 MHz (FAIL at 90.00 MHz)     (B seed 2)
shell_lock: PASS, 0 differences between build/pnr/B_seed3_static_router1_locked/routed.json and the lock flow/shell_lock.json
pnr: B seed 1 hold met on 6 clocks, worst 0.327 ns on posedge $glbnet$core_clk
pnr: B seed 1 video_taps: PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.173 ns
check_crossings: 42 crossings, 0 errors
```

## The other targets

| Target | Result | Compared with the last record |
|---|---|---|
| `make ci` | lint, constraints (238 ports, 0 errors), model tests (50 passed), flow tests (197 passed), four unit benches, 50 top-level runs, synthesis and packing of both variants, 4 of 4 planted faults caught | every stage passes, as on the CI runs since e894b1d |
| `make hold-demo` | the hold check fails on both planted violations and passes on the shared clock | as before |
| `make quality` | 9 of 27 rungs within 3%, `runs/quality-6c58aad.md`; the target exits with 1 | every total equal to `runs/quality-60d7f0a.md` |
| `make model` | six configurations pass, 46 to 151 s each | same state counts as `runs/murphi-25a821c.md` |
| `make full-run` | both variants, 46 of 46 checks each, every record matches the model, worst latency 0.500 ms (A) and 0.501 ms (B), last packet 0.504 and 0.520 ms after the last active line | 0.501 and 0.498 ms at 4901256, whose RTL is that of 8d06053, before the host-interface and timing changes that led to e894b1d |
| `make netlist` | primitive models pass, four smoke runs pass, each reads `OVERWRITE_COUNT` as 0 | as at 27c2a4c, with the register read in every run |
| `make four-state` | both variants pass, pixel domain out of reset at 166.13 µs, every domain running at 166.30 µs, 84,802 (A) and 84,801 (B) pin changes checked, none unknown | as at 27c2a4c |
| `make coverage` | 50 runs pass, 94.8% of the RTL lines (3,809 of 4,019) | 94.5% of 3,829 lines over 26 runs at faa3ee0 |

```
ci: all stages passed
mutate: 4 passed, 0 failed
record written to runs/quality-6c58aad.md, 18 of 27 rungs above 1.03
model: all configurations pass
full A: worst latency field 44985 cycles (0.500 ms), target 180000, limit 360000, worst wire time 0.504 ms
full B: worst latency field 45105 cycles (0.501 ms), target 180000, limit 360000, worst wire time 0.520 ms
netlist: 4 passed, 0 failed
four-state: 84802 pin changes checked in the 169418000 ps after reset, 0 with unknown values
coverage: passed, 94.8% of the RTL lines, the bar is 90%
```

In the full-length run each SRAM bank moved 56.8% to 56.9% of its 2,500,246 to 2,500,249 SRAM cycles at the pins over a searched frame with no 100 µs window above 72.3%, the lanes were busy 81.7% to 81.9% of their cycles, and the coarse unit took at most 20,773 cycles for a block row after row 0.

## Beside the release run

These checks are not targets of `make full` at 6c58aad. They ran on the release build, the first two beside the release run and the bitstream after each run had routed.

| Check | Command | Result |
|---|---|---|
| Murphi planted bugs | `make -C formal planted BUILD=$PWD/build/formal` | all four found (row guard removed, port epoch compare removed, room flag a cycle late, credit check removed), 56 s |
| Four-state check of the check | `tests/netlist/run_four_state.sh <copy of each image> +pixel_wait_us=20` | both variants fail as they should: pixel domain still in reset at 22 µs, not every domain running at 32 µs |
| Bitstream | `ecppack --compress me_top.config me_top.bit` in each routed run's folder | all eight pack, 1.78 to 1.79 MB compressed for variant A and 1.87 MB for variant B; a configuration cut to its first megabyte makes `ecppack` fail, and `flow/pnr.py --post-only` then reports the run as failed (03c7ac6) |

## Not run or not checked

The reference placement (`make pnr-reference`) was not taken again, because the shell netlist is unchanged and the lock of 591a372 held in all eight runs. The out-of-context unit runs (`make ooc`) were not repeated. Routing repeats its figures here, but the routed designs of e894b1d were not kept, so only the reports were compared, not the routes. The PLL lock outputs stay untimed (README, known issue 10).
