# Activity measure in the refinement lane

A full-step, lower-rung or activity-only job now opens with four pass periods of the first
engine, ahead of its search. The pass periods travel through the nine-cycle period pipeline like
search periods, marked by a pass bit with `sub` counting 0 to 3, and the score never takes them
as final candidates. During a pass the first engine loads one current line a cycle into its
window row, straight from the current-row words of both banks, and its current register holds
the reference. Each engine sum (`sum` plus `sum_borrow`) is then one line's sum of absolute
differences against the reference. The first pass runs against zero and gives the sum S, and the
second runs against the mean m = (S + 128) >> 8 and gives the activity. An activity-only job
(step 3) runs the passes alone and makes no window request.

The bank read port carries a current line in every cycle of the passes, except for three cycles
that wait for the mean. The second pass takes the phase 2 and 3 reads that would stage the first
rows of the search, so its own reads of lines 0 and 8 are kept in the staging registers instead.
A mid job does not start in the last pass period of an activity-only job, because nothing staged
its rows, and it starts one period later.

The lane keeps one mean and one activity for both slots. A job starts only when the previous
result will find the result register free, so that result is loaded before the new job's first
pass writes the mean. In the testbench runs below the closest margin was 10 cycles.

## Constant reference

The reference sits in `first_current`, the 128 flip-flops in front of the first engine's
difference units, and it never goes through a select.

* Zero is made by the synchronous reset of `first_next` in phase 5 before the first pass. The
  usual phase 8 load moves it into `first_current`, whose load is then held until the last pass
  period.
* The mean is written by the synchronous set of `first_current`. An 8-bit register (`mean_set`)
  holds m for exactly one cycle and is cleared by its own reset otherwise. Bit b of it drives the
  set of bit b of all 16 bytes, and since `first_current` still holds zero, every byte becomes m.

Both use the flip-flops' LSR input, so the reference costs 8 flip-flops and three LUT4 (the
clear of `first_next`, the hold of the `first_current` load and the reset of `mean_set`). The
line sums go into one 16-bit accumulator of 9 carry cells. The accumulate module now takes a
preset operand on input D of each carry cell, so the first pass starts from 128 and the upper
byte of its total is the rounded mean without an adder.

This form of the reference was replaced at d201f6d, because flip-flops with a synchronous set
or reset per bit plane were placed away from their engine (`runs/pnr-cf10aa1.md`). The engine now
selects a reference byte inside its subtraction carry cells (`runs/growth-activity.md`,
`runs/pnr-d201f6d.md`).

Variant B's score used to add the delayed halves of the first engine again, so synthesis had
removed the first engine's own 12-bit sum. The passes need that sum, and B's score now adds the
delayed sums as A does. That saves 22 LUT4 in the score, costs 24 flip-flops and leaves the sum's
6 carry cells as B's extra.

## Cycle figures

The lane unit testbench and a copy of it with activity-only jobs (see below) measured these.

| Job | Cycles | Limit |
|---|---|---|
| 16x16 job back to back | 684 (648 before) | 692 |
| Mid job back to back | 162 | 168 |
| 16x16 job from an idle lane, last window beat to result | 703 (667 before) | |
| Activity-only job from an idle lane, last current row to `res_valid` | 50 to 58 | 64 |
| Activity-only jobs back to back | 36 | |

The activity-only figure depends on the phase in which the last row arrives. All nine phases
were seen, and 58 is the worst.

## Results

The lane was synthesized alone and placed and routed out of context at 120 MHz on the
LFE5U-85F, grade 8, CABGA554. The figures before the change come from the same commands on an
export of `61d39c8`.

    python3 flow/ooc.py --build build/ooc-new --units lane_A lane_B --jobs 2
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/ooc-new/lane_A/unit.json \
                 --freq 120 --placer static --seed 2 --report build/ooc-new/lane_A/report_s2.json

`flow/ooc.py` runs seed 1, and you get seeds 2 and 3 by running nextpnr alone on the netlist it
writes. LUT sites count a LUT4 as 1, a CCU2C as 2 and a TRELLIS_DPR16X4 as 6, from the yosys
count. TRELLIS_COMB is the packed count of seed 1.

| Variant | Lane | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites | TRELLIS_COMB | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| A | `61d39c8` | 1,044 | 340 | 4 | 1,928 | 4 | 1,748 | 1,966 | 167.5, 163.3, 159.5 |
| A | after | 1,079 | 349 | 4 | 2,022 | 4 | 1,801 | 2,023 | 158.2, 161.6, 162.2 |
| B | `61d39c8` | 1,000 | 426 | 18 | 2,335 | 4 | 1,960 | 2,222 | 161.9, 165.9, 159.3 |
| B | after | 1,013 | 441 | 18 | 2,465 | 4 | 2,003 | 2,273 | 163.9, 159.4, 156.3 |

The lane grows by 53 LUT sites in variant A (3.0%) and by 43 in B (2.2%). Taking out one part
at a time in variant A shows roughly where the 35 LUT4 go: the pass address and line counter 6, the
period advance and the activity job's last period 7, the staging clear, hold and load enables 8,
the start rule 3, the zeroed result fields 3, the fill state 2, the engine load 2, and the line
decode and end strobes the rest. From the seed 1 reports after the change:

    Info:         logic LUTs:   1079/83640     1%
    Info: Max frequency for clock 'clk': 158.18 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source fill_state_TRELLIS_FF_Q.Q

    Info: Max frequency for clock 'clk': 163.88 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source first_engine.pair[0].absadd.subtract[0].low_a_TRELLIS_FF_Q.Q

The first is variant A, whose slowest path runs from the fill state through `job_ready` and
`job_take` to the error flags of a slot. The second is variant B, whose slowest path starts at
the first engine's current register and runs through a pair adder, as before the change.

## Checks that were run

| Check | Result |
|---|---|
| `make lint` | passed |
| Lane unit testbench, both variants | 28 of 28 passed, 684 and 162 cycles back to back |
| Copy of the lane unit testbench with 158 activity-only jobs mixed into the committed cases and result stalls of 300 to 1,500 cycles, each mean and activity compared with NumPy | 312 measures a run, none wrong, seeds 1 to 3 in both variants; every vector, SAD and quadrant result as expected |
| The same with the first pass started from 0 instead of 128 | 159 of 312 measures wrong, as it should |
| The same testbench watching the shared mean and activity registers | 624 writes a run, none while an older job's result waited, the closest 10 cycles after a result was loaded; with a start rule that ignores a waiting result, 35 such writes and 20 wrong measures |
| Carry-chain accumulate against its behavioural body (yosys miter and SAT, yosys's CCU2C model) | equal for widths 16/12, 16/13 and 14/11; a wrong INIT is found |
| `make top-test` at `6b22ef8`, four runs at a time (`taskset -c 0-3`) | 50 of 50 runs passed (25 a variant), with the expected files unchanged |

The activity-only blocks of the testbench copy include flat blocks, eight lines of 0 above eight
of 255, all 0, all 255, a checkerboard of 0 and 255, blocks whose sum leaves 127 and 128 modulo
256, and random blocks. The copy is not part of the repository. The lane unit testbench now
allows 692 cycles for a 16x16 job and does not compare mean and activity.

## Not checked

Neither variant was synthesized whole or placed in context. The collector does not use the mean
and the activity yet, so a whole-device synthesis would remove the accumulator and the reference
logic and show less than the lane costs. Hold times, the four-state run and a netlist simulation
of the changed lane were not run.
