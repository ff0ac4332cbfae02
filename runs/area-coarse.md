# Area of the coarse search

The coarse unit (`me_coarse` with `me_coarse_array`) was made smaller without a change of
function or timing at its ports. It still sweeps 169 slides a block over 13 by 2 candidates, forms
the same keys from the SAD and the predictor distance, and breaks ties in the same order. The
array keeps its latency of 12 cycles, so every result leaves the unit in the same cycle as before.
The unit was synthesized alone at full size (1920×1080) and placed and routed out of context at
120 MHz on the LFE5U-85F, grade 8, CABGA554.

## Commands

    python3 flow/ooc.py --build build/ooc --units coarse
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/ooc/coarse/unit.json \
                 --freq 120 --placer static --seed 2
    make lint unit top-test

`flow/ooc.py` runs seed 1, and seeds 2 and 3 come from nextpnr alone on the same netlist.
`TMPDIR=/tmp` is set for yosys. The figures before the change come from the same commands on the
files of `6343674`.

## Results

| Figure | Before (6343674) | After |
|---|---|---|
| LUT4 | 3,084 | 2,344 |
| CCU2C | 4,910 | 4,890 |
| TRELLIS_DPR16X4 | 2 | 2 |
| LUT sites | 12,916 | 12,136 |
| Flip-flops | 9,667 | 6,245 |
| EBR | 27 | 27 |
| Fmax, seeds 1, 2, 3 | 148.4, 114.2, 149.6 MHz | 130.0, 135.3, 134.2 MHz |

LUT sites count a LUT4 as one, a CCU2C as two and a distributed RAM as six. The unit is 780 sites
(6%) and 3,422 flip-flops (35%) smaller, with no EBR added.

| Step | LUT4 | CCU2C | Flip-flops | LUT sites | Fmax, seed 1 |
|---|---|---|---|---|---|
| Before | 3,084 | 4,910 | 9,667 | 12,916 | 148.4 MHz |
| Adder tree in two stages, row masks, row distances in ones' complement | 3,080 | 4,774 | 6,584 | 12,640 | 128.8 MHz |
| Ring readout by read reset, window base by column group | 2,757 | 4,774 | 6,460 | 12,317 | 126.7 MHz |
| Tournament in three stages | 2,747 | 4,774 | 6,117 | 12,307 | 122.7 MHz |
| Two-input adders for the means, quotient and band products | 2,344 | 4,890 | 6,117 | 12,136 | 127.7 MHz |
| Second copy of the current pixels | 2,344 | 4,890 | 6,245 | 12,136 | 130.0 MHz |

The timing run of the second row was made on a form that differed from the committed one only in
the width of one XOR (3,090 LUT4).

## Causes and fixes

The adder tree of every candidate had a register after each of its four levels, 4,186 flip-flops
in all. The differences and the first pair sums now share stage 1, and the last two levels share
stage 2. The tournament takes two rounds a stage in its first two stages. The slide winner is then
delayed four cycles, 108 flip-flops, so the array latency stays at 12. Yosys merges chained sums
with a carry input into one multi-operand sum built from full adders in LUTs (1,040 extra LUT4 in a
first attempt). Each carry therefore sits below a one in a low bit of the other operand, and the
sum is taken from bit 1 up, which keeps every level a single two-input carry chain.

The same mapping had taken the 12 rounded means of the L1 and L2 rows (five terms each), the
quotient by 9 (four terms) and the band products by 13 (three terms). The means are now three
two-input adders with the rounding halves entering below a one, the quotient is
`(8v - v)·8 + v`, and the products of a 3-bit band number are tables. This moved about 400 LUT4
into 116 carry cells.

Row validity was 13 additions and 26 compares of the 11-bit line number. It is now two 4-bit masks
from shifts and a single subtraction. The row distances were negated row by row. After the array
change, yosys chained those negations through 13 carry chains (51.2 MHz on seed 1):

```
Info:      logic  0.18  19.42 Source array.row_distance_LUT4_Z_7.F
Info:    routing  0.12  19.54 Net row_distance[13] (15,8) -> (15,8)
Info:      setup  0.00  19.54 Source array.row_distance_q_TRELLIS_FF_Q_5.DI
```

Each row distance is now handed over in ones' complement with its sign, and the sign enters the
array's distance adder as its carry.

The 18 ring memories were read through a registered 2-way and a 9-way multiplexer of 32-bit words.
Every memory but the addressed one now clears its output with the EBR read reset, so the readout
is an OR of four words per LUT and then of five partial words. Yosys maps the reset into the
DP16KD (18 of the 27 have a driven RSTB), and the EBR count stays at 27. The window base, a lookup over 128 columns, is now a lookup
over 32 column groups joined with the two low column bits.

Stage 1 of the array, the two chains of a pixel pair and the first pair sum, is now the critical
path. With one register for each current pixel feeding all 26 candidates, seed 3 reached 119.6 MHz,
with 3.6 ns spent on the net from one such register to a distant candidate:

```
Info:    routing  3.60  3.99 Net slide_block[114] (45,83) -> (18,43)
Info:      setup  0.00  8.36 Source array.level2[0]_TRELLIS_FF_Q_101.DI
```

A second copy of the current pixels (128 flip-flops) now feeds candidate rows 7 to 12. Only the
copy is reset, which keeps yosys from merging the two registers. The critical path is still in
stage 1 on every seed, at 7.4 to 7.7 ns.

Seed 2 before the change stopped on the block input handshake, from the ready flag through the
row counters, with three nets that each crossed at least a quarter of the die:

```
Info:    routing  2.99  3.94 Net accept_row (103,65) -> (33,65)
Info:      setup  0.00  8.76 Source blocks_unpushed_TRELLIS_FF_Q_1.DI
```

That logic was not changed. It no longer sets the limit on any seed, which depends on where
nextpnr places the floating ports.

## What remains

The 208 pair units take 2,912 carry cells (5,824 sites) and the adder trees 988 (1,976 sites).
Both already spend about one LUT site per sum bit, so the unit cannot reach the estimate of
10,000 sites without another form of the difference units. The tournament takes about
1,150 sites, and the key and distance adders about 570.

## Not checked

Cycle equality at the ports was checked by the coarse unit bench, whose log, with the cycle of each
frame's first result and the result spacing in every block row, is identical before and after,
and by the 26 top-level runs. No port trace was compared cycle by cycle. The full synthesis
(`make synth`) and a netlist simulation of the unit were not run. The runs are out of context, so
port-to-register paths depend on where nextpnr places the floating ports.
