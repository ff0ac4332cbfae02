# Four-state run at faa3ee0

`make four-state` (Icarus, variant A, and `FOUR_STATE_VARIANT=B`) failed at 38292ef and at faa3ee0 and passes for both variants with the test change of 6cb28b1 applied to the netlists of faa3ee0, again at 8d06053 (`make four-state`, which now runs both variants), and at dab9008, whose video input builds its reset copies the same way as the SRAM controllers.

| Run | Pin changes checked after reset | With unknown values | Result |
|---|---|---|---|
| A at 38292ef | 4,455 | 8,910 | failed |
| A at faa3ee0 | 4,455 | 8,910 | failed |
| A at faa3ee0, own pad model | 4,455 | 0 | passed |
| B at faa3ee0, own pad model | 4,455 | 0 | passed |
| A at 8d06053 | 4,455 | 0 | passed |
| B at 8d06053 | 4,455 | 0 | passed |
| A at dab9008 | 4,455 | 0 | passed |
| B at dab9008 | 4,455 | 0 | passed |

```
four-state: FAIL control pins unknown at the end of reset at 5684000 ps
four-state:   eth txc 1 txd 0101 tx_ctl 0 mdc 0 mdio x rst_n 0
four-state: FAIL SRAM data bit 0 driven unknown at the end of reset at 5684000 ps (x x x)
```

Only the pads built from a BB cell were unknown: the MDIO pin and the SRAM data pins, whose output enables come from flip-flops next to the pads since b0f0346. Those flip-flops start at 1 and stay at 1 through the reset, so the enable never changes. The installed TRELLIS_IO model copies T into a register in an `always @(*)` block, which Icarus does not run until T changes, so the copy stayed unknown and the pad was driven unknown. The flip-flops hold their initial value in the device, so the failure came from the model. The pad model in `tests/netlist/ecp5_models.v`, which Verilator already used, is now read in Icarus as well, with a copy of the installed models without their TRELLIS_IO.

```
four-state: 4455 pin changes checked in the 8818000 ps after reset, 0 with unknown values
four-state: reply of 72 bytes at 12502000 ps reads ID 4d45000b
four-state: passed
```

The pixel domain stays in reset in both runs, because the run is shorter than the 164 µs of steady pixel clock that its reset waits for.
