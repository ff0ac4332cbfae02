# Synthesis of both variants at 38292ef

Both variants were synthesized at full size with `make synth` (`flow/synth.sh`, `synth_ecp5 -nowidelut`, Yosys 0.69) and packed with `make pack` (nextpnr 0.11.1 `--pack-only`) at 38292ef. The per-unit table comes from `flow/unit_report.py`. LUT sites count a LUT4 as one, a carry cell as two and a distributed RAM as six.

Since 8eb434c the RTL gained register stages between each scheduler bank port and its SRAM controller (`rtl/core/me_skid.sv`), reset copies in the SRAM controllers and the video input, and two register stages on the core's video input. These were added for routed timing (`runs/stages-e82597c.md`) and change no record of the 26 top-level runs.

| Figure | A at 8eb434c | A at 38292ef | B at 8eb434c | B at 38292ef | Device |
|---|---|---|---|---|---|
| LUT4 positions before packing | 54,481 | 54,882 | 58,146 | 58,548 | 83,640 |
| of which logic | 28,111 | 28,516 | 29,576 | 29,982 | |
| of which carry | 21,450 | 21,446 | 22,810 | 22,806 | |
| of which RAM and RAM write | 4,920 | 4,920 | 5,760 | 5,760 | |
| LUT sites after packing | 61,864 (73%) | 62,152 (74%) | 65,849 (78%) | 66,138 (79%) | 83,640 |
| Flip-flops after packing | 44,507 | 45,413 | 48,353 | 49,259 | 83,640 |
| EBR | 181 | 181 | 181 | 181 | 208 |
| MULT18X18D | 55 | 55 | 55 | 55 | 156 |

The shell alone has 1,986 LUT4, 345 carry cells, 137 distributed RAMs, 3,772 flip-flops (3,648 at 8eb434c), 2 EBR and both PLLs.

| Variant | Unit | Count | LUT sites each | Estimate | FF each | EBR each | Estimate | MULT18 each | Estimate |
|---|---|---|---|---|---|---|---|---|---|
| A | Refinement lane | 10 | 1,725 | 1,500 | 1,976 | 4 | 4 | 0 | 0 |
| A | Pyramid and coarse search | 1 | 12,152 | 10,000 | 6,255 | 27 | 20 | 0 | 0 |
| A | Rung scaler | 3 | 1,213 | 2,400 | 902 | 3 | 4 | 17 | 32 |
| A | Current block-row store | 1 | 2,382 | 1,000 | 3,563 | 94 | 100 | 0 | 0 |
| A | Vector broadcast and window scheduler | 1 | 6,487 | 2,500 | 4,464 | 0 | 4 | 2 | 0 |
| A | UDP/IP, ARP, packetizer, register bus | 1 | 2,862 | 2,300 | 2,165 | 2 | 4 | 0 | 0 |
| B | Refinement lane | 10 | 1,981 | 1,750 | 2,347 | 4 | 4 | 0 | 0 |
| B | Pyramid and coarse search | 1 | 12,152 | 10,000 | 6,255 | 27 | 20 | 0 | 0 |
| B | Rung scaler | 3 | 1,213 | 2,400 | 902 | 3 | 4 | 17 | 32 |
| B | Current block-row store | 1 | 2,382 | 1,000 | 3,563 | 94 | 100 | 0 | 0 |
| B | Vector broadcast and window scheduler | 1 | 6,487 | 2,500 | 4,464 | 0 | 4 | 2 | 0 |
| B | UDP/IP, ARP, packetizer, register bus | 1 | 2,869 | 2,300 | 2,165 | 2 | 4 | 0 | 0 |

The scheduler grew by 359 LUT sites and 912 flip-flops, which are the three bank ports' command, write-data and return stages. Both variants stay well above the 45,000 and 47,500 LUTs of the requirements, for the reasons set out in `runs/synth-8eb434c.md`.

```
Info: 	          TRELLIS_FF:   45413/  83640    54%     (A)
Info: 	        TRELLIS_COMB:   62152/  83640    74%     (A)
Info: 	          TRELLIS_FF:   49259/  83640    58%     (B)
Info: 	        TRELLIS_COMB:   66138/  83640    79%     (B)
Info: 	              DP16KD:     181/    208    87%
```
