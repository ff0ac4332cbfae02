# Bit-exact model

The `memodel` package computes every step that the RTL shares, in the same integer arithmetic: luma rounding, top padding, the L1 and L2 pyramid, the three rung scalers, the coarse, mid and full steps with their tie rules, the broadcast to the lower rungs and their ±4 steps, the variant B quadrant minima, the block activity, the frame rules and the record stream. It needs NumPy only and runs a full-size frame pair in about 7 s. The picture size comes from `Geometry(TOP_W, TOP_H)`, with 1920×1080 for the product and 192×108 for the short test size. TOP_H must be a multiple of 6 and TOP_W a multiple of 96, because every rung width must hold whole 16-pixel blocks.

The scaler coefficients in `memodel/scaler.py` are printed by `tools/gen_coeffs.py` and are the same as `SCALER_COEFF` in the shared package.

## Running the model

You run the model from this folder, or with `model` on `PYTHONPATH`:

```
cd model
/usr/bin/python3 -m memodel run --seq ../tests/cases/short/pan --variant B --out pan_B.hex
/usr/bin/python3 -m memodel pictures --seq ../tests/cases/short/pan --frame 1 --out pictures
/usr/bin/python3 -m memodel steps --seq ../tests/cases/short/pan --frame 1 --reference 0 --out steps.txt
```

`run` writes the records of every frame as 16 hex digits a line, frame after frame, and each frame ends with its closing record. Within a frame the records are in model order (rung 0 to 3, block rows, then columns). Each block is its 16×16 record, in variant B its four quadrant records, and its activity record, so a block is 2 records in A and 6 in B. The hardware sends blocks in completion order, so a testbench must compare each frame as a multiset. `--broken FRAME:LINES` replaces the broken frames of `sequence.json` when you need records for another break. `pictures` writes the six pictures of one frame (two hex digits a pixel) for the scaler and pyramid testbenches, and `steps` writes the centre, clamped centre, vector and SAD of every step of one frame pair.

## Closing record

| Field | Model value | Compared |
|---|---|---|
| flags | broken and no reference as the sequence implies | exactly |
| completed top-rung block rows | TOP_HP/16 (7 or 68), also in a frame without a reference | exactly, see below for broken frames |
| records | the vector and activity records of the frame | exactly |
| latency | 0 | never, the model does not know it |

The model never sets the parity-error or record-loss flag. A testbench that injects such errors must expect them itself.

## Block activity

`memodel/activity.py` measures every 16×16 block of every rung on the current picture as stored, which is the block that the full step (padded top rung) and the lower-rung step (padded rung picture) read. The padding lines count like any other line.

| Figure | Definition | Range |
|---|---|---|
| sum S | sum of the 256 pixels | 0 to 65,280 |
| mean m | (S + 128) >> 8 | 0 to 255 |
| activity | sum of \|x − m\| over the 256 pixels | 0 to 65,280 |

The activity record (type 0x2) carries the rung in bits 59:58, the block row in 54:48, the block column in 47:41, m in 23:16 and the activity in 15:0, with every other bit 0. It never carries error bits.

A frame without a reference sends one activity record for every block of its block set and no vector records. Each of these records is a block of its own.

## Broken frames

The reference of a frame is the last clean frame before it, and a frame without one sends only the activity records of its blocks. A broken frame is searched against that reference for every block whose input lines all arrived before the break. On the top rung this is every block row whose 16 lines arrived. A lower-rung block row counts when the vertical taps of its last line (input line base+3) arrived, when it holds no padding lines and when the top block row of its broadcast source is complete. The completed-rows field is the number of such top-rung rows. A frame without a reference, broken or not, has the same block set and the same completed-rows field.

This is the set that the RTL sends if it finishes every job that it can start after the break. If the RTL drops jobs in flight, it sends a subset, and the testbench must then check that the frame's records are a sub-multiset of the expected ones and that the count field matches the records received.

## SRAM resets

An SRAM reset breaks the frame it hits and leaves no reference, because writes still queued for the newest clean frame may be lost in it. You model it with `run_frames(frames, geometry, variants, sram_resets={frame: lines})`. The hit frame is broken after `lines` active lines as described above, and then every stored picture is forgotten. The next frame has no reference, keeps the same write buffer and sends its activity records and its closing record with the no-reference flag. The frame after it is searched against it if it is clean, and frame numbers run on.

The command line has no option for an SRAM reset. `tests/top/gen_reset_cases.py` calls `run_frames` itself to write the expected files of the SRAM reset runs in `tests/top/runs.txt`. In the hardware the reads in flight at the reset return no data, so the hit frame can send fewer records than the model, with the record-loss flag, and the testbench compares it as a sub-multiset.

## Error bits

`run_frames` plants no errors. You model a parity error or a read without data with the functions of `memodel/errors.py`, which follow the section Error bits of `doc/interface.rst`. `coarse_errors` turns maps of the L2 beats that had the error into the bits of the coarse results, and `chain_errors` passes the bits through the mid and full steps to every rung and tells which blocks still send records. `no_source_records` gives the vector records of the lower-rung blocks whose source block has no full result, searched around (0, 0) and with the no-data bit. `tests/top/gen_error_cases.py` applies them to the clean records to write the expected files of the error runs in `tests/top/runs.txt`, and `--check` compares its output with the committed files. An activity record stays unchanged after its block and is dropped only with a block whose records are dropped.

## Test sequences

`tools/gen_sequences.py` draws the sequences with its own integer hash, so the frames never depend on the NumPy version. Both sets are frozen. Never change them, because the quality records and the expected files refer to them.

| Short sequence | Frames | Content | Broken frame |
|---|---|---|---|
| pan | 6 | textured picture under a changing pan | frame 2 after 50 lines (short) |
| zoom | 5 | zoom in and out with light noise | |
| cut | 5 | pan with a scene cut at frame 3 | frame 0 after 30 lines (lock_loss) |
| still | 4 | still picture whose last line differs from the one above | |
| flat | 6 | dark objects on flat grey, still, then panning | |
| edge | 5 | pans of exactly 128 pixels and motion at the edges | |
| noise | 4 | slow pan under heavy noise | |

The short set is committed in `tests/cases/short/<sequence>/`. Each folder contains `frame_NN.hex` (one 3-digit 10-bit sample a line in raster order, for `$readmemh`), `sequence.json` and `expected_A.hex` and `expected_B.hex`. The file `tests/cases/short/manifest.json` holds the generator recipes and the SHA-256 of every frame and `sequence.json`.

| sequence.json field | Meaning |
|---|---|
| width, height | TOP_W and TOP_H |
| bits | sample width (10) |
| frames | number of frame files |
| broken | list of frame, lines and kind |
| recipe | generator parameters |

A broken entry tells the testbench to send only the first `lines` active lines of that frame. With kind `short` the next frame follows as usual, and with kind `lock_loss` the receiver loses lock after those lines and regains it before the next frame. The model treats both the same.

The full set (nine sequences of three 1920×1080 frames) is too large to commit, so only `tests/cases/full/manifest.json` is kept. You regenerate the frames and check them against the manifest with

```
/usr/bin/python3 model/tools/gen_sequences.py --from-manifest tests/cases/full/manifest.json --out build/quality/full
```

which ends with a failure if any hash differs.

## Tests

```
/usr/bin/python3 -m pytest -q tests/model
/usr/bin/python3 -m pytest -q -m full tests/model
```

The first command (`make model-test`) runs the hand-worked tests, checks the committed short set against its manifest, regenerates it and compares the model with the expected files, in about 15 s. It leaves out the full-size check, and the summary reports it as deselected. The second command runs only that check on `build/quality/full` (or on `$ME_FULL_CASES`), and `make quality` runs it before the quality comparison. After a deliberate model change you rewrite the expected files with `model/tools/gen_expected.py --cases tests/cases/short`.

## Quality

`tools/quality.py` regenerates and checks the full set, then compares the total SAD of the shared search on each lower rung with an independent exhaustive search of ±85 (720p), ±64 (540p) and ±43 (360p) pixels on that rung. It uses 14 processes, takes about 5 minutes on a loaded machine and writes `runs/quality-<commit>.md` (`make quality`). A rung passes when the shared total is at most 3% above the independent one. The tool ends with a failure when any rung misses.

## Search rule options

The search functions take keyword options for the rules that were studied. Their defaults give the specified search, which the expected files and the RTL follow. The coarse bias is part of that search with λ = 2 (`COARSE_BIAS`), and `coarse_bias=0` (`--coarse-bias 0` in the quality run) gives the earlier rule, in which the distance only breaks SAD ties. The other two options are off by default.

| Option | Function | Rule |
|---|---|---|
| `coarse_bias=λ` | `search_frame`, `coarse_search` (`bias`) | the coarse cost is SAD + λ·(\|dx − px\| + \|dy − py\|), and the key continues with the distance and the raster index. The result keeps the winner's SAD, not its cost |
| `overlap_centres=True` | `search_frame` | each lower-rung job also tries the scaled vectors of the corner blocks of the top-rung area that its block covers (the other three of 2×2 at 720p and 540p, the four corners of 3×3 at 360p) |
| `neighbour_candidates=True` | `search_frame` | each full job from block row 1 on also tries the final full-step vectors of the blocks above left, above and above right |

The extra vectors are single candidates. Each is clamped per component so that its reference block lies inside the picture, and it is skipped when it falls in the ±4 square or repeats an earlier extra vector. The key is the same as for the square, with raster indices 81 and up in the order listed (the corner blocks in raster order, or above left, above and above right). The result of a step with extra candidates has a field `extra` with the number of them that were evaluated, which sets the lane cycles and window reads of the job.

You measure a rule with the quality run, for example

```
cd model
PYTHONPATH=. /usr/bin/python3 tools/quality.py --build ../build/quality --overlap-centres --attempt 2
```

which writes `runs/quality-<commit>-2.md`. That record also gives the totals without the border blocks, whose true match leaves the active picture, and the number of extra candidates a job.
