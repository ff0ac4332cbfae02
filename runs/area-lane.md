# Area of the refinement lane

The lane now keeps the current rows of both job slots in its two window banks instead of 64
distributed RAMs. Each bank was 128 words deep and is built from two DP16KD of 512 words, so the
rows fit in the unused depth and the lane still takes 4 EBR. A current row is written in two
halves, the low eight pixels to the even bank and the high eight to the odd bank, in words whose
address bit 7 is set. An 8×8 job still writes each pair of rows in both orders.

The bank read ports carry window words in phases 7, 8, 0 and 1 of the nine-cycle period. The
next period's rows are read in the free phases, the bottom row for the second engine with the
address of phase 2 and the top row for the first engine with the address of phase 3. Each row is
staged in a 128-bit register and moved into the engine's current register at the engine's load,
so both engines see every current row in the same cycle as before. The lane unit testbench
measures the same job times as before.

The next period is known from phase 0. It is either the advance of the running period or the
first row of the slot that would start in phase 4. A slot can only start after its current rows
are written, so a read for a job that then does not start reads unused data and does no harm.

## Write path

A plain select between current rows and window beats would cost 128 LUTs in front of the banks.
Instead, rows and beats are held for one cycle in registers that the flip-flops' synchronous reset
clears whenever they carry nothing. Each bank input is then an OR that folds into the last LUT of
the byte rotation. The rotation passes unshifted during a row write, and an 8×8 row reaches the
odd bank through it, so the full/mid select of the odd half disappears as well. Window beats,
their byte lanes and their error bits are written one cycle later than before. A job starts at
the earliest one cycle after its last beat, and its first bank read follows at least two cycles
later, so no read can meet a pending write.

## Smaller changes

The job identity (30 bits a slot) and the centres (28 bits a slot) sat in 15 distributed RAMs,
90 LUT sites for 116 bits. They are now flip-flops with a 2:1 select, 47 LUT4. Variant B keeps its
four quadrant rings in one 56-bit memory, which takes 14 distributed RAMs instead of 16.

## Results

LUT sites count a LUT4 as 1, a CCU2C as 2 and a TRELLIS_DPR16X4 as 6. The first table is lane 0
in the full synthesis (`flow/synth.sh`, hierarchy kept) of `6343674` and of `32ffb3b`. The other
nine lanes differ by at most one LUT4.

| Variant | Lane | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|
| A | before | 904 | 364 | 83 | 1,085 | 4 | 2,130 |
| A | after | 973 | 364 | 4 | 1,976 | 4 | 1,725 |
| B | before | 941 | 432 | 99 | 1,456 | 4 | 2,399 |
| B | after | 1,009 | 432 | 18 | 2,347 | 4 | 1,981 |

Out of context (`flow/ooc.py`, flattened) at 120 MHz, seed 1 from the script and seeds 2 and 3
from nextpnr alone on the same netlist:

| Variant | Lane | LUT4 | CCU2C | DPR16X4 | FF | LUT sites | TRELLIS_COMB | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| A | before | 978 | 340 | 83 | 1,037 | 2,156 | 2,374 | 131.6, 136.7, 133.4 |
| A | after | 1,045 | 340 | 4 | 1,928 | 1,749 | 1,967 | 167.0, 158.3, 164.9 |
| B | before | 934 | 426 | 99 | 1,444 | 2,380 | 2,642 | 136.4, 139.1, 133.4 |
| B | after | 1,000 | 426 | 18 | 2,335 | 1,960 | 2,222 | 154.2, 162.0, 162.2 |

Steps, out of context, seed 1:

| Step | A: LUT sites | A: FF | B: LUT sites | B: FF | Fmax A, B (MHz) |
|---|---|---|---|---|---|
| Before | 2,156 | 1,037 | 2,380 | 1,444 | 131.6, 136.4 |
| Current rows in the banks (`e01d3d9`) | 1,910 | 1,539 | 2,135 | 1,946 | 157.1, 156.7 |
| Held rows and beats, OR into the rotation (`4c20a28`) | 1,792 | 1,812 | 2,017 | 2,219 | 160.8, 160.1 |
| Identity and centres in flip-flops, one quadrant memory (`32ffb3b`) | 1,749 | 1,928 | 1,960 | 2,335 | 167.0, 154.2 |

The limiting path used to run from the current-row address through a distributed-RAM read into
the difference units. The current row now comes from a register. On seed 1 of variant A the
slowest path starts at a window register and runs through a pair adder:

    Info: Max frequency for clock 'clk': 167.00 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source first_engine.pair[3].absadd.subtract[0].low_b_TRELLIS_FF_Q.Q

On seed 2 it starts at a bank output (`even_bank.0.0.DOB11`, 4.26 ns clock to output).

## Whole device

Both commits were synthesized whole with `flow/synth.sh` and packed with
`nextpnr-ecp5 --pack-only` and the project's LPF files.

| Variant | Commit | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| A | `6343674` | 73,673 (88%) | 38,948 (46%) | 1,610 | 181 of 208 |
| A | `32ffb3b` | 69,616 (83%) | 47,858 (57%) | 820 | 181 of 208 |
| B | `6343674` | 76,672 (91%) | 42,658 (51%) | 1,770 | 181 of 208 |
| B | `32ffb3b` | 72,509 (86%) | 51,568 (61%) | 960 | 181 of 208 |

The ten lanes take about 4,060 fewer LUT sites in variant A and 4,160 fewer in B, and about 8,900
more flip-flops. The extra flip-flops are the two staging and two current registers (512), the
held rows and beats (about 270) and the identity and centre registers (116) of each lane.

## What is left

Of the 1,725 sites in variant A, the 16 pair adders (32 absolute differences and their first
adder level) take 448 as carry chains and the further adder levels of both engines 152. The
sliding window rows of both engines take about 500 LUT4, because every window register is loaded
from a bank word as well as shifted, which costs a 2:1 select per bit. The byte rotation and the
bank inputs take about 165 LUT4. `me_lane_absadd` was not changed.

## Checks that were run

| Check | Result |
|---|---|
| `make lint` | passed at every commit |
| `make unit` (lane both variants, coarse, scheduler, SRAM) | passed at every commit, lane 28 of 28, coarse 12 of 12 |
| `make top-test` | 26 of 26 passed at every commit |
| Lane cycle counts (unit testbench) | 648 and 162 cycles a job back to back, 667 and 183 from an idle lane, the same as before |
| Lane unit testbench on the flat netlist of `flow/ooc.py`'s synthesis, at `32ffb3b` | 14 of 14 verdicts passed in each variant |

The netlist run used yosys's LUT, flip-flop, carry and distributed-RAM models and the DP16KD
model of `tests/netlist/ecp5_models.v`, with the testbench's parameter override removed.

## Not checked

Neither variant was placed and routed in context, so the effect of the extra flip-flops on
placement and routing is not known, and hold times were not checked. `make mutate` and
`make model-test` were not run. The whole-device figures come from `flow/synth.sh` and
`nextpnr-ecp5 --pack-only` run by hand, not from `make synth pack`.
