# Full-length 1080p60 run at 4c821f0

Both variants ran five 1920×1080 frames with 1080p60 timing in Verilator, and every vector record and closing record matched the model of the same commit. The worst latency field was 44,944 core cycles (0.50 ms), against the 2 ms design target and the 4 ms limit. The block-row store never flagged an overwrite, and each SRAM bank moved 56.9% of the words its 150 MHz clock allows in a frame period. The RTL and the model at this commit are those of c2e8bb8, the first commit with the coarse bias λ = 2 in both.

## Setup

The testbench (`tests/full/tb_full.sv`) instantiates `me_top` with the video source, ZBT SRAM and RGMII host models of the top-level testbench. The video source sends 2,200 samples a line and 1,125 lines a frame (`LINE_BLANK` 280, `FRAME_BLANK` 45) at 148.50 MHz, so a frame lasts 16.67 ms. The oscillator runs 50 ppm slow, which leaves the core 1,499,879 cycles a frame instead of 1,500,000.

The sequence is `edge_128` from the frozen full-size set. Its camera moves 128 pixels a frame on both axes, the edge of the ±128 search range, while `pan_fast` moves at most 63. The set holds three frames, so the run sends frames 0, 1, 2, 1 and 2, and each of the four searched frames moves 128 pixels on both axes. Frame 0 has no reference and sends only its closing record. The frames are regenerated from the manifest in every run and checked against its hashes. They are already in the testbench's hex format, so no conversion is needed.

The script takes `rtl/`, `model/`, `tests/top/` and the manifest from one commit with `git archive`, so the RTL and the model always come from the same commit, whatever is being edited in the checkout. Read-only probes in `tests/full/full_probes.sv` are connected to `me_core` signals by hierarchical references. Every figure is counted per frame interval, from the start of one frame at the core to the start of the next.

## Command

    make full-run

This runs `tests/full/full_run.sh build/fullrun`, and a second argument to the script sets the number of frames (5 by default). The target took 8 min 44 s on 15 processors, with both variants simulated side by side at about 85 s of wall time for each 16.7 ms frame. The figures below are identical to those of the same run at d9b0aed, which has the same RTL and model but did not yet report the longest coarse row after row 0.

## Checks

A variant fails when its testbench stops with an error, times out, or does not reach its pass line. The testbench fails the run on any of the following.

| Check | Required |
|---|---|
| vector records of each frame, compared as a multiset | equal to the model's |
| closing record, bits 63:24 | equal to the model's, exactly one a frame, last in the frame |
| latency field | at most 360,000 core cycles (4 ms) |
| last packet of a frame at the host, after the frame's last active sample leaves the source | at most 4 ms |
| latency field against the probe (last pair taken to the hand-over of the closing record) | within 2 cycles |
| `core.overwrite_flag` and `core.overwrite_count` | 0 at every closing record and at the end |
| `FRAME_COUNT`, `BROKEN_COUNT`, `PARITY_COUNT`, `LOSS_COUNT` | 5, 0, 0, 0 |
| `LAST_LATENCY` | latency field of the last closing record |
| frames at the host with a bad FCS or of an unknown kind | none |

The simulators are built with `--assert`, so the check in `me_core` that no result of a frame is passed on after the frame two later has started is active.

## Results

| Frame | A records | A latency (cycles) | A latency (ms) | A last packet (ms) | B records | B latency (cycles) | B latency (ms) | B last packet (ms) |
|---|---|---|---|---|---|---|---|---|
| 0 | 0 | 2 | 0.000 | 0.001 | 0 | 2 | 0.000 | 0.001 |
| 1 | 14,720 | 44,695 | 0.497 | 0.500 | 73,600 | 44,528 | 0.495 | 0.514 |
| 2 | 14,720 | 44,639 | 0.496 | 0.499 | 73,600 | 44,643 | 0.496 | 0.515 |
| 3 | 14,720 | 44,944 | 0.499 | 0.504 | 73,600 | 44,750 | 0.497 | 0.514 |
| 4 | 14,720 | 44,429 | 0.494 | 0.499 | 73,600 | 44,622 | 0.496 | 0.515 |

The latency field and the probe agreed to the cycle in every frame. The specification's Latency section derives about 0.42 ms of work after the last active line, and the measured 0.50 ms is 25% of the design target. The last packet reaches the host 3 to 6 µs after the hand-over of the closing record in variant A and 17 to 20 µs after it in variant B.

### Lanes

A lane counts as occupied from the cycle in which it accepts a job to the cycle in which its result is taken, so window fetches and the wait for a held result are included. Every searched frame of both variants kept the lanes occupied for 12.12 M to 12.14 M of 15.0 M lane cycles (80.8% to 80.9%). The specification's Lane budget counts 11.03 M cycles of computation (74%). Dispatch takes the lowest free lane, so the spare capacity sits in lanes 5 to 9.

| Lane | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|---|---|
| A, frame 4 | 97.0% | 96.5% | 95.2% | 93.9% | 91.3% | 79.7% | 66.0% | 63.9% | 63.1% | 62.6% |
| B, frame 4 | 97.1% | 96.4% | 95.3% | 93.5% | 91.5% | 79.3% | 66.1% | 63.9% | 63.4% | 62.9% |

### SRAM banks

Both variants moved the same words in every bank, because window and write sizes do not depend on the variant. A command cycle is a core cycle in which the bank port accepts a command. The words counted at the core port equal those counted at the SRAM pins. The busiest window is the largest share of 15,000 SRAM cycles (100 µs) spent moving words.

| Bank | Command cycles | Words read | Words written | Words at the pins | Share of 2,500,248 SRAM cycles | Busiest 100 µs (A, B) |
|---|---|---|---|---|---|---|
| 0 | 185,424 | 1,054,380 | 369,000 | 1,423,380 | 56.9% | 71.2%, 71.0% |
| 1 | 184,881 | 1,051,815 | 368,520 | 1,420,335 | 56.8% | 72.9%, 72.4% |
| 2 | 184,927 | 1,052,205 | 367,760 | 1,419,965 | 56.8% | 69.8%, 69.2% |

The table is frame 4. In every searched frame the three banks together moved 4,263,680 words (3,158,400 read and 1,105,280 written), exactly the total in the specification's Traffic section. Frames 1 and 3 split the reads between the banks slightly differently, within 1,000 words. Frame 0, which only writes, used 14.7% to 14.8% of each bank. No 100 µs window of any frame or bank went above 72.9%.

### Coarse unit

Each block row is timed from row 0 of its first block entering the unit to the last block's vector leaving it.

| Frame | Rows | Shortest | Mean | Longest after row 0 | Row 0 |
|---|---|---|---|---|---|
| A 1 | 68 | 20,318 | 20,428 | 20,695 | 25,386 |
| A 2 | 68 | 20,318 | 20,428 | 20,690 | 25,397 |
| A 3 | 68 | 20,318 | 20,435 | 20,668 | 25,386 |
| A 4 | 68 | 20,318 | 20,425 | 20,702 | 25,398 |
| B 1 | 68 | 20,318 | 20,437 | 20,681 | 25,386 |
| B 2 | 68 | 20,318 | 20,430 | 20,728 | 25,397 |
| B 3 | 68 | 20,318 | 20,428 | 20,670 | 25,386 |
| B 4 | 68 | 20,318 | 20,438 | 20,766 | 25,398 |

Every row after row 0 took at most 20,766 cycles, within the 21,333-cycle block-row period, against 20,280 cycles of sweep (169 a block). Row 0 takes about 5,100 cycles more in every frame. The unit restarts its L2 reference ring at a frame's first block, and the probe counts that fill into row 0. The split between fill and sweep was not measured.

From the run log of variant A:

    full: frame 3 latency field 44944 cycles (0.499 ms), probe 44944, last packet on the wire 0.504 ms after the last active line
    full: frame 4 bank 1 commands 184881, words read 1051815 written 368520, at the pins 1420335 of 2500248 cycles (56.8%), peak 72.9%
    full: frame 4 coarse 68 block rows, cycles a row min 20318 mean 20425 max 25398 (row 0), max after row 0 20702
    full: worst latency field 44944 cycles (0.499 ms), target 180000, limit 360000, worst wire time 0.504 ms
    full: 45 passed, 0 failed

## Earlier failing run

The first run, at f451e9d, failed in both variants. The model there already used the coarse bias λ = 2, while the RTL of 60d7f0a still ranked coarse candidates without it. About 15% of the records of every searched frame differed, with the same count missing and unexpected. A two-frame run at ca613c7 wrote the received records to the build folder, and they matched a model run with `coarse_bias=0` exactly (0 missing, 0 unexpected in both variants). The fix was the biased ranking in the coarse array (c2e8bb8), after which every record matched. The other figures of the failing run were close to those above (latency within 570 cycles, lane occupancy within 0.3 points, the same SRAM total and no store overwrite).

| Run | Coarse rule, RTL and model | A records differing a frame | B records differing a frame | Result |
|---|---|---|---|---|
| f451e9d | λ = 0 and λ = 2 | 2,231 to 2,301 of 14,720 | 11,153 to 11,511 of 73,600 | fail |
| 4c821f0 | λ = 2 and λ = 2 | 0 | 0 | pass |

## Not checked

- Only `edge_128` was run, lengthened by repeating its frames 1 and 2. `pan_fast` and the other full-size sequences were not run in the RTL.
- Each variant ran four searched frames. A longer run was not made.
- No faults, breaks, resets or register traffic occurred during the frames, and the clocks kept fixed ratios (only the oscillator offset). The short-size top-level runs cover those cases.
- The SRAM is the testbench's ZBT model with its own fixed timing, and the RGMII host accepts every frame at line rate.
- The last-packet time ends when the host has received the whole packet and does not include any handling on the host.
- Verilator simulates two states, so unknown values were not checked.
