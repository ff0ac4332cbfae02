# Area of the block-row store, result collection and picture writers

The block-row store (`me_store`), the result collection (`me_collect`) and the three picture
writers (`me_pic_writer` as `top_writer`, `pyramid_writer` and `rung_writer`) were reworked for
LUT area. Their function is unchanged, and no change was meant to move a port signal by a cycle.
The store keeps its 94 EBR, and no unit gained an EBR or a multiplier. In the variant A synthesis
the five instances shrink from 10,570 to 6,760 LUT sites.

LUT sites count a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4 as six.

## Commands

    make synth-A synth-B
    python3 flow/ooc.py --build build/ooc --units store
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/ooc/store/unit.json \
                 --freq 120 --placer static --seed 2
    yosys -p "read_slang -D SYNTHESIS --empty-blackboxes --top me_store flow/ecp5_blackboxes.sv \
              rtl/pkg/me_pkg.sv rtl/shell/*.sv rtl/core/*.sv; synth_ecp5 -nowidelut -top me_store; stat"
    make lint unit top-test

The unit figures are the sums over each instance and its submodules in `build/synth/units_A.txt`
and `units_B.txt`, the way `flow/unit_report.py` sums them. The figures before the change come
from the same commands on `6343674`. `flow/ooc.py` runs seed 1, and seeds 2 and 3 were run with
nextpnr alone on the same netlist. To find where the LUTs go, each unit was also synthesized alone
and every LUT4 and CCU2C was charged to the first register or memory whose input cone reaches it.

## Results

| Variant | Unit | Step | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|---|
| A | store | before | 3,896 | 250 | 16 | 3,478 | 94 | 4,492 |
| A | store | after | 1,750 | 274 | 16 | 3,563 | 94 | 2,394 |
| A | collect | before | 1,979 | 32 | 0 | 334 | 0 | 2,043 |
| A | collect | after | 679 | 32 | 0 | 194 | 0 | 743 |
| A | top_writer | before | 310 | 30 | 55 | 257 | 0 | 700 |
| A | top_writer | after | 253 | 26 | 55 | 279 | 0 | 635 |
| A | pyramid_writer | before | 681 | 57 | 94 | 408 | 0 | 1,359 |
| A | pyramid_writer | after | 564 | 49 | 94 | 452 | 0 | 1,226 |
| A | rung_writer | before | 1,010 | 84 | 133 | 559 | 0 | 1,976 |
| A | rung_writer | after | 820 | 72 | 133 | 625 | 0 | 1,762 |
| B | collect | before | 1,978 | 32 | 0 | 334 | 0 | 2,042 |
| B | collect | after | 1,769 | 32 | 0 | 330 | 0 | 1,833 |

The store and the writers have the same figures in variant B as in variant A. The whole design
goes from 33,436 to 29,623 LUT4 in variant A and from 33,795 to 31,073 in variant B. In variant A
the five instances hold 77 more flip-flops than before. The store gains one write register per
stream and loses the collision bypass, and the collection no longer holds the quadrant fields in
variant A.

| me_store out of context, 120 MHz | Fmax, seeds 1, 2, 3 |
|---|---|
| before | 133.9, 137.1, 120.5 MHz |
| after | 144.9, 139.5, 144.3 MHz |

```
Info: Max frequency for clock 'clk': 120.45 MHz (PASS at 120.00 MHz)    before, seed 3
Info: Max frequency for clock 'clk': 139.53 MHz (PASS at 120.00 MHz)    after, seed 2
```

## Store

Most of the store's excess was a read-write collision bypass, not the bank multiplexer. Each
bank reads and writes its memory in one process, so the RTL asks for the old word when a read
and a write meet at one address. The block RAM does not promise that across its two ports, so
Yosys emulated it with extra registers and a 2:1 multiplexer in front of each of the 896 bank
register bits (about 910 LUT4 and 280 flip-flops). Such a meeting only happens when a slot is
taken over while a job still reads it, which the overwrite check then counts, so the memories now
carry `no_rw_check` and the bypass is gone. Simulation still returns the old word.

The other changes are smaller:

| Change | LUT4 saved, unit alone |
|---|---|
| bank registers cleared unless their bank was read, so a 7-input OR replaces the 7:1 multiplexer | 380 |
| gather registers written with one enable per 16-bit part, because the indexed part-select left a shifter | 255 |
| L1 mean from per-line pair sums with a carry of 1, so two lines need one more adder (40 more CCU2C) | 220 |
| one write data register per stream, cleared unless granted and merged by an OR | 205 |
| equal and newer of the query from one subtraction a frame | 60 |
| write address through the same registers, and the line number as the low bits of the read address, because slot bases are whole block columns | 30 |

The gain in Fmax comes from the word address, which now takes the stream's slot register. A word
never ends in the cycle that claims a slot, so the claim no longer sits on the path from the line
counter to the word address (8.11 ns on seed 1 before this step).

What remains of the store alone (1,776 LUT4, 274 CCU2C) is mostly the slot-tag compares for reads
and for the overwrite check (about 490 LUT4 for twenty 23-bit compares), the stream position
counters (about 330), the bank OR (256), the query answers (140 and 64 CCU2C) and the write OR
(142). It stays well above the 1,000 LUTs of the estimate.

## Collection

The lane's result was taken through a 10:1 multiplexer on the 208-bit `lane_result_t`. It now
goes through an AND-OR with `res_ready`, which is one-hot in the TAKE state. Variant A lanes load
the quadrant fields with zeros, so in variant A only the 72 other bits are selected and the
quadrant fields of `held` are constant zero. Variant B keeps all 208 bits and gains only from the
AND-OR.

## Writers

A beat was assembled by a multiplexer from the held pairs and the incoming pair in the cycle of
its last pair. Each pair now goes straight into its own register of the beat, a line end clears
the registers above its last pair, and the beat is stored one cycle later. A beat is read no
sooner than four cycles after its burst is queued (FIFO head, request, grant, data phase), so the
late store is never seen. The distributed RAM of the beat FIFOs and the multiplexer in front of
the output FIFO stay as they were.

## Not checked

The collection and the writers have no entry in `flow/ooc.py` and were not timed out of context.
Nothing was placed and routed in context. No equivalence check was run, and the port timing was
reasoned about, not compared cycle by cycle with the old units. The only proof of function is
`make lint`, `make unit` and the 26 runs of `make top-test`, which pass and keep the overwrite
count at 0. The hardware result of a read-write collision in the store is now undefined, and no
simulation can show it.
