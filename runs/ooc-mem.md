# Out-of-context runs of the scheduler and the scalers

The window scheduler (`me_sched`) and the 720p scaler (`me_scaler`, `RATIO` 1) were
synthesized alone at full size (1920×1080) and placed and routed out of context for 120 MHz
on the LFE5U-85F, grade 8, CABGA554. The other two scalers, the padding, the pyramid and two
writer instances were run the same way for their figures. The first runs missed 120 MHz on
both required units. After the fixes below, both units meet it on every placer seed that was
tried.

## Commands

    python3 flow/ooc.py --build build/mem/ooc --units scheduler scaler
    yosys -p "read_slang -D SYNTHESIS --top me_scaler -G RATIO=2 <sources>;
              synth_ecp5 -nowidelut -top me_scaler; stat; write_json unit.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json unit.json
                 --freq 120 --placer static --seed 2

`flow/ooc.py` runs synthesis and place-and-route with seed 1. Seeds 2 and 3 were run on the
same netlists with the nextpnr command alone. The remaining units went through the yosys and
nextpnr commands with their own parameters and seed 1.

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | Fmax (MHz) |
|---|---|---|---|---|---|---|---|
| `me_sched` | 5,122 | 423 | 252 | 3,617 | 0 | 2 | 126.8, 122.2, 128.0 |
| `me_scaler` 720p | 983 | 152 | 10 | 1,020 | 5 | 24 | 130.0, 137.6, 133.0 |
| `me_scaler` 540p | 857 | 187 | 10 | 917 | 3 | 15 | 156.4 |
| `me_scaler` 360p | 684 | 138 | 10 | 782 | 3 | 12 | 153.2 |
| `me_pad` | 84 | 10 | 0 | 53 | 1 | 0 | 186.0 |
| `me_pyramid` | 129 | 31 | 0 | 165 | 2 | 0 | 140.7 |
| `me_pic_writer`, top | 306 | 30 | 55 | 257 | 0 | 0 | 179.4 |
| `me_pic_writer`, three rungs | 979 | 84 | 133 | 559 | 0 | 0 | 175.2 |

The Fmax column gives seeds 1, 2 and 3 where three were run. From the final seed 1 reports:

    Info: Max frequency for clock 'clk': 126.82 MHz (PASS at 120.00 MHz)      (me_sched)
    Info:         TRELLIS_COMB:    8010/  83640     9%
    Info:         TRELLIS_RAMW:     252/  10455     2%
    Info: Max frequency for clock 'clk': 130.01 MHz (PASS at 120.00 MHz)      (me_scaler 720p)
    Info:           MULT18X18D:      24/    156    15%

The requirements estimate a scaler at 2,400 LUTs, 4 EBR and up to 32 MULT18. The measured
scalers stay well below the LUT figure and the multiplier figure. The 720p scaler needs 5 EBR,
one more than the estimate, because its line store holds five lines of 640 pixel pairs
(80 bits by 640), which only the 1024×18 block shape fits. The 540p and 360p stores are at
most 512 deep, so they fit the 512×36 shape in 3 EBR. Yosys builds taps of 0, −1 and 32
from wiring and adders, so the two single-phase scalers use fewer multipliers.

The estimate for the scheduler together with the vector broadcast is 2,500 LUTs and 4 EBR.
The scheduler alone takes 5,122 LUT4, 423 carry cells and 252 distributed-RAM cells, with no
EBR. A synthesis that keeps the hierarchy (5,357 LUT4 in all) shows where they go:

| Part | LUT4 |
|---|---|
| Arbiter, burst selection, address pipeline, row guard, return crossbar | 2,638 |
| Eleven read requesters (134 each) | 1,474 |
| Three bank ports, control | 612 |
| Three bank ports, queues (return 315, pending 117, data 75, command 69, guard 57) | 633 |

The return crossbar alone has to steer 78 bits from any of three banks to each of eleven
requesters. The estimate is missed by about a factor of two, and the EBR figure is not used.

## Causes and fixes

The first scaler run reached 80.7 MHz. Its worst path ran from the vertical line store, whose
output is unregistered (4.26 ns clock to output), through the tap selection into a MULT18
(3.07 ns). A register after the tap selection brought the scaler to 120.5 MHz. The next paths
were the flush control, which compared the line and row counters in the same cycle that used
them, and the write-back of the line store, which was fed straight from its own read data.
Both compares now sit in registers beside their counters, and a register follows the store's
read port. The scaler then reached 130.0 MHz and stayed bit-exact with the model.

The first scheduler run reached 52.8 MHz. Round-robin arithmetic with a modulo on 32-bit
integers, the grant, the bank reservation counters and the readiness flags all sat in one
cycle. Each step below removed the worst path of the run before it. Placement varies by a few
MHz from run to run, so one step shows a lower figure than the step before.

| Step | LUT4 | Fmax (MHz) |
|---|---|---|
| First version | 6,402 | 52.8 |
| Registered grant, masked round-robin, FIFOs without bypass | 5,512 | 81.1 |
| Registered `read_ok` from the next counts, grant selections as AND-OR | 5,567 | 109.6 |
| Fixed reservation of eight beats, trimmed a cycle later | 5,555 | 110.8 |
| Bank of the grant taken from the registered grant | 5,347 | 114.2 |
| Credits freed a cycle late, a register in the return crossbar, flags precomputed for each kind of grant | 5,336 | 113.6 |
| `flushing` registered from the next epoch | 5,362 | 129.7 |
| Row guard and epochs changed to the specified rules | 5,096 | 124.1 |
| Row-end and last-row tests kept in registers | 5,122 | 126.8 |

Before the last step, seed 2 gave 119.8 MHz. Its path ran from a requester's row counter
through the `row == rows - 1` test into the next burst's column. After the fix, seeds 2 and 3
gave 122.2 and 128.0 MHz.

## Not checked

These runs time each unit alone. The bank ports sit near the three sides of the device, and
the distance from the scheduler to them was not timed in context. Hold times were not
checked, and the short picture size (192×108) was not run. The pyramid writer (L1 and L2
streams) was not run on its own. Only seed 1 was run for the six units other than `me_sched`
and the 720p scaler.
