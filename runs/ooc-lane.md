# Out-of-context runs of the smaller refinement lane

The refinement lane (`me_lane`) was rebuilt so that its window, current block and partial sums
live in memories instead of flip-flops. Each of the two engines keeps one window row of 24 pixels
that slides one pixel a cycle under its 16 difference units. The engine loads pixels 0 to 15 of
the next row straight from the two block-RAM banks at the start of a nine-cycle period and
pixels 16 to 23 one cycle earlier. The first engine works on block rows 0 to 7 and the second,
two cycles behind it, on rows 8 to 15, so a 16×16 job takes 72 periods (648 cycles) and a mid
job 18 periods (162 cycles). In a mid job each engine carries two 8-pixel rows of the same
candidate, the second one's last eight pixels in an extra register. Window beats are rotated by
the window's byte offset on their way into block RAM, so every load is word-aligned. The current
rows sit in distributed RAM and feed the difference units directly. The row sums of each candidate
row are kept in distributed RAM as well.

Both variants were synthesized alone and placed and routed out of context at 120 MHz on the
LFE5U-85F, grade 8, CABGA554, with seeds 1, 2 and 3. The lane meets 120 MHz on every seed in both
variants and stays bit-exact in the lane unit testbench.

## Commands

    python3 flow/ooc.py --build build/ooc --units lane_A lane_B
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/ooc/lane_A/unit.json \
                 --freq 120 --placer static --seed 2
    yosys -p "read_slang -D SYNTHESIS --empty-blackboxes --top me_lane -G VARIANT=8'h0A \
              flow/ecp5_blackboxes.sv rtl/pkg/me_pkg.sv rtl/core/me_lane*.sv; synth_ecp5 -nowidelut -top me_lane; stat"
    make -C tests/unit/lane

`flow/ooc.py` runs seed 1. You get seeds 2 and 3 by running nextpnr alone on the same netlist.
`TMPDIR=/tmp` is set for yosys. The figures before the change come from the same commands on the
lane files of `ae9e474`.

## Results

LUT-equivalents are LUT4 + 2·CCU2C + 2·TRELLIS_DPR16X4 from the yosys count. TRELLIS_COMB is the
count of LUT sites that nextpnr packs.

| Variant | Lane | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT-equivalents | TRELLIS_COMB | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| A | before | 1,533 | 416 | 24 | 3,178 | 4 | 2,413 | 2,787 | 142.2, 147.5, 147.6 |
| A | after | 977 | 340 | 83 | 1,037 | 4 | 1,823 | 2,373 | 136.8, 132.7, 134.1 |
| B | before | 1,658 | 535 | 24 | 4,109 | 4 | 2,776 | 3,214 | 142.0, 141.1, 138.9 |
| B | after | 933 | 426 | 99 | 1,444 | 4 | 1,983 | 2,641 | 133.8, 132.7, 135.8 |

From the final seed 1 reports of variant A:

    Info:         logic LUTs:    977/83640     1%
    Info:         carry LUTs:    680/83640     0%
    Info:           RAM LUTs:    332/10455     3%
    Info:          RAMW LUTs:    166/20910     0%
    Info:   clk-to-q  0.40  0.40 Source first_row_address_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  7.31 Source first_engine.quad_sum[2]_TRELLIS_FF_Q_8.DI

The limiting path runs from the current-row address register through a distributed-RAM read,
both carry chains of a pair adder and the next adder level into its register.

A synthesis that keeps the hierarchy (1,797 LUT-equivalents in all) shows where the variant A
figure goes.

| Part | LUT-equivalents |
|---|---|
| 32 absolute differences with the first adder level | 448 |
| Further adder levels of both engines | 152 |
| Window rows of both engines, loading and sliding | 504 |
| Current rows (64 distributed RAMs) and the mid-row write select | 199 |
| Rotation of window beats | 134 |
| Sums, rings, distance and minimum | 156 |
| Slots, request, addressing, job identity | 204 |

Variant B adds four quadrant rings, accumulators and minima, 160 LUT-equivalents and 407 FF.

## Steps

| Step | A: LUT-eq | A: FF | B: LUT-eq | B: FF | Fmax A, B (seed 1) |
|---|---|---|---|---|---|
| Lane before the change | 2,413 | 3,178 | 2,776 | 4,109 | 142.2, 142.0 MHz |
| Rows loaded straight from the banks, current rows and rings in distributed RAM | 1,936 | 1,010 | 2,134 | 1,509 | 135.7, 109.8 MHz |
| Centre offset computed once a job, distance and vectors a stage earlier, variant B total from the delayed halves | 1,873 | 1,035 | 2,078 | 1,442 | 136.9, 130.6 MHz |
| Slot flags, bank addresses from one row register, ring gate folded into the carry chain | 1,827 | 1,041 | 1,984 | 1,448 | not run |
| Candidate column decoded from the period phase | 1,823 | 1,037 | 1,983 | 1,444 | 136.8, 133.8 MHz |

The old lane held each engine's window and current row twice, once in the engine and once in
staging registers filled from the banks, and yosys built its rings, tails and level-2 arrays
from flip-flops. The first step removes the staging and the current-row registers. The bank
reads of the two engines never meet, because the second engine runs two cycles late, and its
partner's sum is delayed by the same two cycles before the two are added.

Variant B first reached 109.8 MHz. Its worst path ran from the score stage's tag through the
centre distance into the enables of the quadrant minima. The distance and the candidate vector
are now registered one stage earlier, which gave 130.6 MHz. The same rework replaced a 12-bit
clamp of the centre offset with an 11-bit subtraction and a range test, and the distance now
leaves out a constant of the job. Knocking out parts one at a time had shown 121 LUT-equivalents
in the centre distance. It now takes 66.

The rings start each candidate row from zero. Instead of a LUT per bit in front of the adder,
the zero gate sits in the LUT of each carry cell (`me_lane_accumulate.sv`). The step that brought
it lowered variant A by 46 LUT-equivalents and B by 94, of which the slot flags and the bank
addressing account for 23 when the lane's control is synthesized alone. The hand-placed carry
cells are only simulated through their behavioural body, so their equivalence was proven with a
yosys miter and SAT over all inputs, using yosys's own CCU2C model, for both widths and for the
existing pair adder. A wrong INIT planted in a copy made the proof fail.

## Held results

The old lane started a job while its result register could still be full. Its result then
overwrote a result that the collector had not taken. The lane now keeps a finished job's
result in its running minimum while the result register is full and loads it when `res_ready`
takes the register. A job starts only if no result waits in the minimum and, when the result
register is full, no other job is still running. Jobs still run back to back when results are
taken in time. A slot is freed only when its result has left the running minimum, so the lane
takes the job after next about 20 cycles later than before. The buffer rule of the lane unit
testbench judges only acceptances that come before the result of the job two places earlier, so
it now judges none.

A copy of the lane unit testbench whose collector sometimes holds `res_ready` low for 700 to
2,000 cycles shows the fault and the fix. The old lane stalled with 193 results for 196
accepted jobs. The new lane gave all 218 results correct in both variants.

## Checks that were run

| Check | Result |
|---|---|
| Lane unit testbench, both variants | 28 passed, 648 and 162 cycles a job back to back |
| Lane unit testbench on the synthesized netlists | both variants pass |
| Testbench copy with long result holds, RTL and netlists | both variants pass |
| Top-level suite at `c2e8bb8`, old and new lane | 26 of 26 passed with each |
| Top-level suite at `e2cd4ad`, old and new lane | 26 of 26 passed with each |
| Lint (Verilator on `me_top`, slang synthesis view) | no warning from the lane files |

The netlist runs used yosys's LUT, flip-flop, distributed-RAM and carry models and the DP16KD
model of the netlist test folder, because the installed DP16KD is an empty black box.

## Whole device

Each 16×4 distributed RAM takes six LUT sites in the packed design (four RAM and two write-port
LUTs), not the two that the LUT-equivalent figure counts. The packed lane is therefore 2,373
sites in variant A and 2,641 in B. Variant A was synthesized whole at `c2e8bb8` with each lane and
packed with `flow/synth.sh` and `nextpnr-ecp5 --pack-only` with the project's LPF files.

| Variant A at `c2e8bb8` | TRELLIS_COMB | TRELLIS_FF | RAM LUTs | DP16KD |
|---|---|---|---|---|
| Old lane | 77,076 (92%) | 60,337 (72%) | 4,080 of 10,455 | 181 of 208 |
| New lane | 72,539 (86%) | 38,947 (46%) | 6,440 of 10,455 | 181 of 208 |

The ten lanes save 4,537 LUT sites and 21,390 FF in the device. Variant A still packs to 86%,
far above the requirement's estimate, so the lane alone does not make the device fit.

## Not checked

Variant B was not synthesized whole, and neither variant was placed in context. Hold times were
not checked.
