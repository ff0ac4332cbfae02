# Synthesis of both variants at ca613c7

Both variants were synthesized at full size with `make synth` (`flow/synth.sh`: the shell alone, then each variant around the shell netlist, `synth_ecp5 -nowidelut`, Yosys 0.69) and packed with `make pack` (`nextpnr-ecp5 --pack-only`, nextpnr 0.11.1) from a clean export of ca613c7. The per-unit table was written by `flow/unit_report.py` from the hierarchical `stat` of each variant. LUT sites count a LUT4 as one, a carry cell as two and a distributed RAM as six, as the packer places them.

| Figure | Variant A | Variant B | Device |
|---|---|---|---|
| LUT4 positions before packing | 64,672 | 67,340 | 83,640 |
| of which logic, carry, RAM and RAM write | 33,078, 21,934, 6,440, 3,220 | 33,426, 23,294, 7,080, 3,540 | |
| LUT sites after packing | 72,427 (86%) | 75,415 (90%) | 83,640 |
| Flip-flops | 38,592 | 42,302 | 83,640 |
| EBR | 181 | 181 | 208 |
| MULT18X18D | 55 | 55 | 156 |

The shell alone (`build/synth/shell_stat.txt`) has 1,987 LUT4, 137 distributed RAMs, 3,648 flip-flops, 2 EBR and both PLLs, the same in both variants.

| Variant | Unit | Count | LUT sites each | Estimate | FF each | EBR each | Estimate | MULT18 each | Estimate |
|---|---|---|---|---|---|---|---|---|---|
| A | Refinement lane | 10 | 2,130 | 1,500 | 1,085 | 4 | 4 | 0 | 0 |
| A | Pyramid and coarse search | 1 | 12,809 | 10,000 | 9,321 | 27 | 20 | 0 | 0 |
| A | Rung scaler | 3 | 1,220 | 2,400 | 906 | 3 | 4 | 17 | 32 |
| A | Current block-row store | 1 | 4,492 | 1,000 | 3,478 | 94 | 100 | 0 | 0 |
| A | Vector broadcast and window scheduler | 1 | 7,727 | 2,500 | 3,719 | 0 | 4 | 2 | 0 |
| A | UDP/IP, ARP, packetizer, register bus | 1 | 2,876 | 2,300 | 2,165 | 2 | 4 | 0 | 0 |
| B | Refinement lane | 10 | 2,397 | 1,750 | 1,456 | 4 | 4 | 0 | 0 |
| B | Pyramid and coarse search | 1 | 12,809 | 10,000 | 9,321 | 27 | 20 | 0 | 0 |
| B | Rung scaler | 3 | 1,220 | 2,400 | 906 | 3 | 4 | 17 | 32 |
| B | Current block-row store | 1 | 4,492 | 1,000 | 3,478 | 94 | 100 | 0 | 0 |
| B | Vector broadcast and window scheduler | 1 | 7,727 | 2,500 | 3,719 | 0 | 4 | 2 | 0 |
| B | UDP/IP, ARP, packetizer, register bus | 1 | 2,883 | 2,300 | 2,165 | 2 | 4 | 0 | 0 |

The estimates are the requirements' per-unit figures. The lanes and the coarse unit keep their difference units on carry chains, and the coarse unit pipelines its 400 differences a cycle and its candidate tournament in 9,321 flip-flops, so both sit above their estimates. The store and the scheduler are three to four times their estimates. The scalers use fewer multipliers than the 32 each that were allowed, because six taps are enough. Variant B adds about 270 LUT sites and 370 flip-flops per lane for the quadrant minima.

The whole device is far above the 45,000 and 47,500 LUTs of the requirements. The cause of each excess is in the unit records (`runs/ooc-lane.md`, `runs/ooc-search.md`, `runs/ooc-mem.md`, `runs/ooc-ctl.md`).
