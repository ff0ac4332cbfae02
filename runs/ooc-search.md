# Out-of-context timing of the refinement lane and the coarse search

Both variants of the lane (`me_lane`, commit ca613c7) and the coarse unit (`me_coarse`, full
size 1920×1080, commit c2e8bb8) were synthesized alone and placed and routed out of context
at 120 MHz, a third above the 90 MHz core clock. Each netlist was routed with seeds 1, 2
and 3.

```
yosys -p "read_slang -G VARIANT=8'h0A rtl/pkg/me_pkg.sv rtl/core/me_lane_absadd.sv \
          rtl/core/me_lane_score.sv rtl/core/me_lane_accumulate.sv rtl/core/me_lane_engine.sv \
          rtl/core/me_lane.sv --top me_lane; \
          synth_ecp5 -nowidelut -top me_lane -json lane_0A.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 \
             --json lane_0A.json --seed 1 --report lane_0A.seed1.json -l lane_0A.seed1.log
```

Variant B is the same with `VARIANT=8'h0B`. The coarse unit reads `me_lane_absadd.sv`,
`me_coarse_array.sv` and `me_coarse.sv` with `-G TOP_W=1920 -G TOP_H=1080` and top
`me_coarse`. `TMPDIR=/tmp` is set for yosys.

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | EBR | Fmax, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|
| me_lane, variant A | 977 | 340 | 83 | 2,373 | 1,037 | 4 | 135.5, 136.6, 137.0 MHz |
| me_lane, variant B | 933 | 426 | 99 | 2,641 | 1,444 | 4 | 137.3, 138.1, 136.8 MHz |
| me_coarse | 2,929 | 4,906 | 2 | 15,847 | 9,666 | 27 | 139.0, 146.8, 142.5 MHz |

TRELLIS_COMB is the count of LUT4 sites that nextpnr reports. Each CCU2C takes two, and
each DPR16X4 takes two more besides its write-port site (TRELLIS_RAMW, 83 in variant A and 99
in B). It is the figure to hold against the estimates.

| Unit | LUT estimate | LUT4 sites | EBR estimate | EBR |
|---|---|---|---|---|
| Lane, variant A | 1,500 | 2,373 | 4 | 4 |
| Lane, variant B | 1,750 | 2,641 | 4 | 4 |
| Coarse unit with ring | 10,000 | 15,847 | about 20 | 27 |

Ten lanes of variant A take about 23,700 sites where the plan has 15,000, and ten of
variant B about 26,400 against 17,500.

In the coarse unit the 416 differences a cycle and their adder trees take about 8,300
sites and the tournament over 26 candidates about 1,300. Its EBR are 18 for the L2 line
ring, 8 for the band buffer that feeds the 16 patch rows with fixed wiring, and 1 for the
predictor row.

## Lane

The first form of the lane staged two window rows and the current rows of each engine
in registers. Its first run reached 78.4 MHz in both variants, because the candidate
index of the 8×8 first pass (`oy·9 + ox`) had been mapped to a MULT18X18D block that fed
the first-pass memory address and the accumulator in one cycle.

```
Info:      logic  3.07  4.47 Source engine.candidate_index_CCU2C_S1_B1_MULT18X18D_P6.P0
```

The index became shifts and adds, registered a stage early, and the first-pass memory
was held in distributed RAM (registering the index had moved it into a fifth EBR whose
4.26 ns clock-to-output then set the worst path). The next limits were the job start
decision, which fanned out from the period counters to every slot register, and the
schedule arithmetic in front of the buffer addresses. Both are registered now. Last,
yosys had built read-before-write logic around each buffer bank, with address
comparators and 64-bit bypass multiplexers. Reads and writes always address different
job slots, so the banks carry `no_rw_check`, which removed about 150 LUTs.

Commit ca613c7 then loads each engine's window row straight from block memory and keeps
the current rows in distributed memory, which removed the staging registers.

| Lane form | A: COMB | A: FF | A: Fmax, seed 1 | B: COMB | B: FF | B: Fmax, seed 1 |
|---|---|---|---|---|---|---|
| First run | see below | 3,671 | 78.4 MHz | see below | 4,738 | 79.0 MHz |
| Index without multiplier | 2,937 | 3,397 | 112.8 MHz | 3,372 | 4,328 | 118.3 MHz |
| Registered start and addresses | 2,933 | 3,446 | 144.7 MHz | 3,362 | 4,377 | 140.8 MHz |
| Without read-before-write logic (bd69d14) | 2,787 | 3,178 | 136.9 MHz | 3,214 | 4,109 | 133.4 MHz |
| Window rows from block memory (ca613c7) | 2,373 | 1,037 | 135.5 MHz | 2,641 | 1,444 | 137.3 MHz |

The first run's nextpnr log was overwritten. Yosys counted 1,972 LUT4 and 415 CCU2C for
variant A and 2,233 LUT4 and 535 CCU2C for variant B. Seeds 2 and 3 of bd69d14 gave
140.8 and 138.6 MHz in variant A and 143.2 and 139.7 MHz in variant B.

## Coarse unit

The first full-size synthesis held every memory in distributed RAM (6,210 DPR16X4 and
24,119 LUT4), because the read registers sat in an array declared outside the generate
blocks and yosys did not merge them into the memories. Its routed result was not kept.
With a register local to each memory the ring and band memories became 27 EBR. What
followed were control paths, each fixed by registering its inputs: the band-fill choice,
the block-start test, the ready flag of the block input, the per-slide validity and
distance (now formed from bases carried with the slide), the 18-way ring readout after
the 4.26 ns EBR output (now two registered steps), the ring address arithmetic, and the
band read address, which fans out to eight EBR.

```
Info:   clk-to-q  4.26  4.26 Source ring_bank[1].ring_half[0].memory.0.0.DOB10
Info:      setup  0.00  9.76 Source high_pending_TRELLIS_FF_Q_3.DI
```

| Coarse form | COMB | Fmax |
|---|---|---|
| Memories in EBR, first control logic | 16,261 | 69.4 MHz |
| Without read-before-write logic | 15,327 | 102.5 MHz |
| Ring readout in two steps | 15,358 | 108.2 MHz |
| Registered ring writes, band address and start flags | 15,368 | 127.0 MHz |
| Winner position registered (bd69d14), seeds 1, 2, 3 | 15,530 | 119.9, 126.5, 121.2 MHz |
| 169 cycles a block (ca613c7), seeds 1, 2, 3 | 15,825 | 134.4, 118.0, 112.4 MHz |
| Coarse bias, start test on the state only (c2e8bb8), seeds 1, 2, 3 | 15,847 | 139.0, 146.8, 142.5 MHz |

Seed 1 of bd69d14 missed 120 MHz by 0.14 MHz, on the index compare of the running
minimum feeding the enables of the best-candidate registers.

At ca613c7 two of three seeds missed 120 MHz. Seed 3 stopped at 112.4 MHz on the fill state
feeding the enables of the band-set records, with one net crossing most of the die, and
seed 2 at 118.0 MHz on the head age feeding the reset of the sweep counters. In c2e8bb8
the start test only drives the sweep state, and all three seeds pass.

```
Info:   clk-to-q  0.40  0.40 Source fill_step_TRELLIS_FF_Q.Q
Info:    routing  3.59  6.08 Net chosen_open_LUT4_C_Z[1] (91,24) -> (21,20)
Info:      setup  0.00  8.90 Source set_words[1]_TRELLIS_FF_Q_6.CE
```

## Not covered

The carry-chain form of the pair adder (`me_lane_absadd`, hand-placed CCU2C cells under
`SYNTHESIS`) was compared with its behavioural form on 300,000 random inputs in
Verilator with the yosys cell models, and a wrong cell setting was shown to fail that
comparison. A formal proof with yosys `sat` did not run, because the whitebox cell
models were not flattened into the miter. Neither unit was simulated as a synthesized
netlist. The runs above are out of context, so port-to-register paths depend on where
nextpnr places the floating ports.
