# Out-of-context timing of the block-row store and dispatch

Both units were synthesized alone at full size (1920×1080, ten lanes) and placed and routed
out of context at 120 MHz, a third above the 90 MHz core clock. Each unit was synthesized
once and routed with seeds 1, 2 and 3.

```
yosys -p "read_slang -D SYNTHESIS --top me_store rtl/pkg/me_pkg.sv rtl/core/me_store.sv; \
          synth_ecp5 -nowidelut -top me_store; stat; write_json me_store.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json me_store.json \
             --freq 120 --seed 1 --report report_1.json --log nextpnr_1.log
```

The dispatch run is the same with `me_dispatch`.

## Results

| Unit | LUT4 | CCU2C | FF | EBR | MULT18 | DPR16X4 | Fmax, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|
| me_store | 3,886 | 250 | 3,478 | 94 | 0 | 16 | 136.4, 127.5, 121.6 MHz |
| me_dispatch | 924 | 242 | 934 | 2 | 2 | 16 | 126.3, 125.5, 124.9 MHz |

```
Info: Max frequency for clock 'clk': 121.57 MHz (PASS at 120.00 MHz)    me_store, seed 3
Info: Max frequency for clock 'clk': 124.94 MHz (PASS at 120.00 MHz)    me_dispatch, seed 3
```

The store uses 94 EBR against the 100 of the plan. The line memory is one address
space of 12,800 words of 128 bits, and each full bank of 2,048 words sits in 15 block
RAMs of 2048×9 (the ninth bits carry data) instead of 16 of 2048×8. Six such banks and
one of 512 words in four 512×36 block RAMs make the 94. Its 3,886 LUT4 are almost four
times the 1,000 of the estimate.

## Store

The first run reached 87.7 MHz. Its critical path started at a block RAM output
(4.26 ns clock to output), crossed the device to one multiplexer that selected among
98 block RAMs, and ended at the line register.

```
Info:   clk-to-q  4.26  4.26 Source mem.0.82.DOB13
Info:    routing  3.74  8.00 Net mem.0.75_DOB4[1] (100,46) -> (55,21)
Info:      setup  0.00 11.40 Source line_q_TRELLIS_FF_Q_4.DI
```

The memory is now split into banks of 2,048 words, and each bank has its own register
behind its block RAMs, so the block RAM output only travels to a nearby register. The
write port got a register as well, because the arbiter's output fanned out to every
block RAM. That gave 121.8 MHz.

The picture tables then became functions and the slot tags flat vectors, so that the
unit compiles in Icarus. Two seeds of three failed after that (115.9 and 118.4 MHz),
with the slot-tag compare feeding the read address and the overwrite counter in one
cycle. Both lookups are now registered before they are used, and the slot bases are
a constant vector, because the first form of the table left two MULT18 blocks in the
netlist. Reads take two cycles more than in the first run and writes one more. The
worst path is now a stream's line count feeding its next word address or its
gather enables (7.33 ns on seed 1, 8.23 ns on seed 3).

## Dispatch

The first run reached 33.5 MHz. The lower-rung bookkeeping was one combinational chain
of 29.9 ns from the row pointers through the source-row arithmetic (mapped to MULT18
blocks), the readiness compares and the choice of rung into the vector-table address.
After that was registered, three more paths showed up in turn: the round-robin lane
choice (12.4 ns), the loop that picks the oldest ready rung (11.4 ns) and the vector
table output feeding the scaling arithmetic (11.5 ns, 4.26 ns of it block RAM output).

The bookkeeping is now registered in three steps that lag the row pointers by up to
three cycles. Every consumer tolerates the lag, because the gates only open later than
they could and a new rung job is never picked within five cycles of the last. A job
goes to the lowest free lane, the rung choice is registered, and the table output is
registered before the scaling. The worst path left is the multiply by 2,731 that
divides by six (7.92 ns on seed 1).

| Step | me_store | me_dispatch |
|---|---|---|
| First run | 87.7 MHz | 33.5 MHz |
| Bookkeeping registered | | 80.5 MHz |
| Lowest free lane | | 87.8 MHz |
| Rung choice registered | | 87.1 MHz |
| Banked memory, table output registered | 121.8 MHz | 124.4 MHz |
| Tables as functions, seeds 1, 2, 3 | 115.9, 118.4, 120.0 MHz | 126.3, 125.5, 124.9 MHz |
| Lookups registered, seeds 1, 2, 3 | 136.4, 127.5, 121.6 MHz | |

## Not checked

No breakdown of the store's LUT4 by block was taken, so it is not known how much of the
excess over the estimate sits in the 128-bit read and write multiplexers and how much in
the L1 averaging and the slot-tag compares. Nothing here was timed in context. The broadcast tree to the ten lanes and the result
path from them only meet their real loads in the whole design, and the store's 94 block
RAMs will spread further when the rest of the core takes its share of the device.
