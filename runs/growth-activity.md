# Growth of the lanes and packetizer with the activity measure

The activity measure may grow the ten refinement lanes and the packetizer by less than a tenth of
their LUT sites in each variant. `make growth` (`flow/growth.py`) synthesizes `me_lane` and
`me_packetizer` alone with `synth_ecp5 -nowidelut`, once from the sources of release 1.0
(`6c58aad`, exported with `git archive`) and once from the working tree, and fails when the bar
is missed. The result collector is synthesized beside them and reported, but it is not part of
the bar. LUT sites count a LUT4 as 1, a CCU2C as 2 and a TRELLIS_DPR16X4 as 6, as in
`runs/area-lane.md`.

Run at `c4daa64`:

    TMPDIR=/tmp make growth BUILD=build

    growth: A lane       x10 LUT sites   1749 ->   1801, FF  1928 ->  2022, EBR 4 -> 4
    growth: A packetizer x1  LUT sites    668 ->    723, FF   478 ->   490, EBR 2 -> 2
    growth: A collector  x1  LUT sites    889 ->   1079, FF   315 ->   387, EBR 1 -> 1 (not in the bar)
    growth: A ten lanes and packetizer 18158 -> 18733 LUT sites, +3.17% against below 10%, met
    growth: B lane       x10 LUT sites   1960 ->   2003, FF  2335 ->  2465, EBR 4 -> 4
    growth: B packetizer x1  LUT sites    713 ->    731, FF   489 ->   490, EBR 2 -> 2
    growth: B collector  x1  LUT sites   1980 ->   2177, FF   587 ->   659, EBR 1 -> 1 (not in the bar)
    growth: B ten lanes and packetizer 20313 -> 20761 LUT sites, +2.21% against below 10%, met

| Variant | Ten lanes and packetizer, release 1.0 | Now | Growth | Bar |
|---|---|---|---|---|
| A | 18,158 | 18,733 | +3.17% | below 10%, met |
| B | 20,313 | 20,761 | +2.21% | below 10%, met |

Each lane grows by 52 LUT sites in A and 43 in B, and by 94 and 130 flip-flops. The lane makes
its constant reference without a select in front of the differences: the first engine takes one
current line a cycle as its window row, and its current register holds the reference, cleared
through its synchronous reset for the sum and then set to the mean one bit plane at a time through
the flip-flops' synchronous set. The 16 line sums go into one 16-bit carry-chain accumulator that
starts from 128, so its upper byte is the rounded mean (`runs/area-activity-lane.md`). The
packetizer grows by 55 LUT sites in A and 18 in B for the whole-block rule of both variants and
format version 2. No unit takes another EBR.

The collector grows by 190 LUT sites in A and 197 in B (not in the bar), most of it for the 24
bits of mean and activity in its lane multiplexer and a registered one-hot grant whose copies
drive the lanes' `res_ready`.

## Reference selected in the engine

At d201f6d the first engine takes the zero and the mean as a reference byte that its subtraction
LUTs select in place of `first_current`, and the staging registers lose their synchronous reset and
set, because flip-flops with eight set nets a lane were placed away from their engine. Run at
`d201f6d`:

    growth: A lane       x10 LUT sites   1749 ->   1809, FF  1928 ->  2032, EBR 4 -> 4
    growth: A packetizer x1  LUT sites    668 ->    723, FF   478 ->   490, EBR 2 -> 2
    growth: A ten lanes and packetizer 18158 -> 18813 LUT sites, +3.61% against below 10%, met
    growth: B lane       x10 LUT sites   1960 ->   2011, FF  2335 ->  2475, EBR 4 -> 4
    growth: B packetizer x1  LUT sites    713 ->    731, FF   489 ->   490, EBR 2 -> 2
    growth: B ten lanes and packetizer 20313 -> 20841 LUT sites, +2.60% against below 10%, met

| Variant | Release 1.0 | c4daa64 | d201f6d | Growth at d201f6d |
|---|---|---|---|---|
| A | 18,158 | 18,733 | 18,813 | +3.61% |
| B | 20,313 | 20,761 | 20,841 | +2.60% |

Each lane takes 8 more LUT sites and 10 more flip-flops than at c4daa64: the reference byte, the two
flags that say whether the staged and the loaded row are zero, and their logic. The select itself
uses the C and D inputs of the carry cells, which the subtraction left free.

## Fewer activity registers

At cb85018 the lane keeps the activity in 15 bits (a block's sum of absolute deviations from its
rounded mean is at most 32,640), the reference takes the mean straight from the line total
through its flip-flops' enable and clears through their reset, and the copies `mean_set`,
`fill_alone` and `next_data` are gone. Run at `cb85018`:

    growth: A lane       x10 LUT sites   1749 ->   1797, FF  1928 ->  2020, EBR 4 -> 4
    growth: A ten lanes and packetizer 18158 -> 18693 LUT sites, +2.95% against below 10%, met
    growth: B lane       x10 LUT sites   1960 ->   2001, FF  2335 ->  2463, EBR 4 -> 4
    growth: B ten lanes and packetizer 20313 -> 20741 LUT sites, +2.11% against below 10%, met

Each lane has 12 flip-flops fewer than at d201f6d in both variants, and 12 (A) and 10 (B) LUT
sites fewer. Place and route was not run at cb85018.

The script was seen to fail with `--bar -0.01`, which reports both variants as missed and exits
with status 1. Synthesis alone was not followed by place and route for this record; the placed
sizes of both variants come from the place-and-route record of the same sources.

## Destination kept per frame

At 664da8f the packetizer keeps each waiting frame's destination MAC, IP address and port beside
its slot, so that a packet leaving after the next frame start still goes to its own frame's host.
The four 96-bit entries sit in distributed RAM. Run at `664da8f`:

    growth: A lane       x10 LUT sites   1749 ->   1797, FF  1928 ->  2020, EBR 4 -> 4
    growth: A packetizer x1  LUT sites    668 ->    872, FF   478 ->   490, EBR 2 -> 2
    growth: A ten lanes and packetizer 18158 -> 18842 LUT sites, +3.77% against below 10%, met
    growth: B lane       x10 LUT sites   1960 ->   2001, FF  2335 ->  2463, EBR 4 -> 4
    growth: B packetizer x1  LUT sites    713 ->    847, FF   489 ->   490, EBR 2 -> 2
    growth: B ten lanes and packetizer 20313 -> 20857 LUT sites, +2.68% against below 10%, met

The packetizer takes 149 LUT sites more than at cb85018 in A and 116 in B, most of them the 24
distributed-RAM cells of the destination table, and no flip-flop more. The lanes are unchanged.
