# Area of the window scheduler

The window scheduler (`me_sched` with its three bank ports, their queues and the eleven read
requesters) was made smaller without changing what it does at its ports. A lockstep comparison
against the scheduler of `6343674` showed no difference on any output in any cycle. The vector
broadcast and job dispatch (`me_dispatch`) was measured and left unchanged. In a synthesis that
keeps the hierarchy, as the full synthesis does, the scheduler now takes 6,814 LUT sites instead
of 8,559. It meets 120 MHz out of context on all three seeds, and the previous version missed it
on all three.

## Commands

    yosys -p "read_slang -D SYNTHESIS --empty-blackboxes --keep-hierarchy --top me_sched \
              flow/ecp5_blackboxes.sv rtl/pkg/me_pkg.sv rtl/core/me_sched*.sv; \
              synth_ecp5 -nowidelut -top me_sched -noflatten; stat"
    python3 flow/ooc.py --build build/ooc --units scheduler dispatch --jobs 3
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/ooc/scheduler/unit.json \
                 --freq 120 --placer static --seed 2

The first command keeps the hierarchy as the full synthesis does and gives the count per
submodule. `flow/ooc.py` synthesizes the unit flat and runs seed 1. Seeds 2 and 3 were run with
nextpnr alone on the same netlist. The figures before the change come from the same commands on
the files of `6343674`.

## Results

LUT sites are LUT4 + 2·CCU2C + 6·TRELLIS_DPR16X4. TRELLIS_COMB is the count that nextpnr packs.

| Unit | Synthesis | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | LUT sites | TRELLIS_COMB | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|---|---|
| `me_sched` before | hierarchy | 5,577 | 735 | 252 | 3,719 | 0 | 2 | 8,559 | | |
| `me_sched` after | hierarchy | 4,300 | 501 | 252 | 3,552 | 0 | 2 | 6,814 | | |
| `me_sched` before | flat | 5,421 | 717 | 252 | 3,652 | 0 | 2 | 8,367 | 9,065 | 111.8, 115.5, 114.9 |
| `me_sched` after | flat | 4,186 | 483 | 252 | 3,486 | 0 | 2 | 6,664 | 7,058 | 137.6, 136.8, 127.5 |
| `me_dispatch`, unchanged | flat | 928 | 251 | 16 | 934 | 2 | 2 | 1,526 | 1,776 | 125.3 |

No EBR was added. The scheduler and the dispatch together take about 8,300 LUT sites and 2 EBR,
against the estimate of 2,500 LUTs and 4 EBR.

Per requester and per bank port, from the hierarchical synthesis:

| Part | Before (LUT sites) | After (LUT sites) |
|---|---|---|
| Read requester, each of 11 | 241 | 92 |
| Bank port control, each of 3 | 228 | 177 |
| Bank port queues, each of 3 | 775 | 743 |
| Arbiter, address pipeline, row guard, return crossbar | 2,899 | 3,042 |

    Info: Max frequency for clock 'clk': 111.81 MHz (FAIL at 120.00 MHz)      (before, seed 1)
    Info: Max frequency for clock 'clk': 137.63 MHz (PASS at 120.00 MHz)      (after, seed 1)

## Causes and fixes

Each read requester carried its own adders for the next column, the words left, the next line,
the next row and the last-row test, and tested its short-row limits with carry chains. A
requester now holds its request, the row it is on, the bursts already sent in that row and two
flags for the end of the row and the last row. The selection of the granted burst derives the
line (first line plus row), the column (first column plus 16 words a burst sent), the burst index
and the length from these. Only one requester is granted a cycle, so the next row, burst count
and flags are worked out once, in the address pipeline, from the burst granted a cycle earlier,
and written back to that requester. The grant itself still updates the requester's bank and its
finished flag, because the arbiter looks at both in the next cycle. The rest is needed two cycles
after a grant at the earliest, because a granted requester is skipped in the next cycle. The beat
count is derived from the selected length. A requester is now 92 LUT sites, and 60 of them are
the `line_bank` call.

`line_bank` in the shared package costs 21 CCU2C and 18 LUT4 at each of its 14 uses in the
scheduler (11 requesters, 3 writers), because yosys builds the digit sum and the modulo as
arithmetic. A tree of mod-3 residues gives the same bank in 10 LUT4, and yosys `sat` proved the
two equal for every 11-bit line. The package is outside this unit, so the function was not changed
in these runs. It was replaced at 8eb434c by a table of nibble residues (10 LUT4), which the
figures of `runs/synth-8eb434c.md` include.

The return crossbar now registers a one-hot select per bank and requester and builds each
requester's beat as an AND-OR of the three banks. Answers without data no longer have their data
cleared by a gate on each of 64 bits in every bank port. They carry a blank flag in the return
queue, and a separate data select in the crossbar sends zeros for them. The scheduler queues tell
empty from their pointers, which are one bit wider, instead of keeping a separate count.

The version before missed 120 MHz on all three seeds. Its worst path ran from a return queue's
head flag through the take decision and the pop into that queue's count, which is gone. The lane
round-robin came next, from a bank's `read_ok` through the requester's ready flag to the lowest
ready lane and into the grant register. The lowest lane is now found with two carry chains at
once, above the pointer and over all lanes, and the choice between them comes last. A form with a
running OR instead of the carry chains was mapped by yosys as ten LUT levels in a row and reached
only 103.6 MHz. That form is in `e19589c`, and `2f49abb` replaces it. The worst path on seed 1 is
now the reservation in a bank port, from the registered grant through the trimmed beat count into
`read_ok` (7.27 ns).

## Checks

`make lint`, `make unit` (4 units passed) and `make top-test` (26 passed, 0 failed) passed on the
final files and on each earlier commit of this work. A lockstep testbench, kept outside the
repository, ran the new scheduler beside the one of `6343674` and compared every output in every
cycle. Its stimulus has random requests, writes, epoch changes, buffer swaps and resets, and SRAM
returns that are either random or answer the reference's read commands in order. It ran 400,000
cycles for each of seeds 1, 2 and 3, in both return modes, at full size and at 192×108, with no
difference. With one term of the `words_left ≤ 32` test changed on purpose, it reported
differences in both modes. The forms of the lowest-lane selection were proved equal with yosys
`sat`, and a wrong mask was shown to fail the proof.

## Not checked

The full synthesis of variants A and B was not run, so the saving in the whole design is taken
from the unit figures. Nothing was timed in context, and hold times were not checked. The lockstep
stimulus completes far fewer requests than real traffic, about 1,600 a run with random returns
and 700 to 850 with ordered ones. The unit testbench and the top-level runs cover the full
request cycles.

Dispatch was not changed and was placed and routed with seed 1 only. Its 251 carry cells sit in
many short compares and counters of the rung bookkeeping, the window clamp and the scaling, and no
single part stood out. In the scheduler the largest parts left are the return crossbar, at two
LUT4 for each of 78 bits to each of 11 requesters, and the three return queues of 32 beats, at 372
LUT sites each. Both shrink only with fewer returns a cycle or shallower queues, which would
change the timing at the ports, so neither was tried.
