# Synthesis of both variants at 8eb434c

Both variants were synthesized at full size with `make synth` (`flow/synth.sh`, `synth_ecp5 -nowidelut`, Yosys 0.69) and packed with `make pack` (`nextpnr-ecp5 --pack-only`, nextpnr 0.11.1) at 8eb434c. The per-unit table comes from `flow/unit_report.py`. LUT sites count a LUT4 as one, a carry cell as two and a distributed RAM as six, as the packer places them.

Between ca613c7 and this commit the lanes, the coarse unit, the scheduler, the store, the result collection and the picture writers were made smaller without a change of function (`runs/area-lane.md`, `runs/area-coarse.md`, `runs/area-sched.md`, `runs/area-store.md`), and `line_bank` in the package became a table of nibble residues (ten LUT4 a call instead of 21 carry cells and 18 LUT4, fourteen calls). Every record of the 26 top-level runs still matches the model.

| Figure | A at ca613c7 | A at 8eb434c | B at ca613c7 | B at 8eb434c | Device |
|---|---|---|---|---|---|
| LUT4 positions before packing | 64,672 | 54,481 | 67,340 | 58,146 | 83,640 |
| of which logic | 33,078 | 28,111 | 33,426 | 29,576 | |
| of which carry | 21,934 | 21,450 | 23,294 | 22,810 | |
| of which RAM and RAM write | 9,660 | 4,920 | 10,620 | 5,760 | |
| LUT sites after packing | 72,427 (86%) | 61,864 (73%) | 75,415 (90%) | 65,849 (78%) | 83,640 |
| Flip-flops | 38,592 | 44,507 | 42,302 | 48,353 | 83,640 |
| EBR | 181 | 181 | 181 | 181 | 208 |
| MULT18X18D | 55 | 55 | 55 | 55 | 156 |

The flip-flops grew by about 5,900, because the lanes hold their current rows, job identities and centres in registers instead of distributed RAM. The coarse unit lost about 3,400 flip-flops of pipeline that its timing did not need. The shell alone is unchanged (1,987 LUT4, 347 carry cells, 137 distributed RAMs, 3,648 flip-flops, 2 EBR, both PLLs).

| Variant | Unit | Count | LUT sites each | Estimate | FF each | EBR each | Estimate | MULT18 each | Estimate |
|---|---|---|---|---|---|---|---|---|---|
| A | Refinement lane | 10 | 1,725 | 1,500 | 1,976 | 4 | 4 | 0 | 0 |
| A | Pyramid and coarse search | 1 | 12,154 | 10,000 | 6,255 | 27 | 20 | 0 | 0 |
| A | Rung scaler | 3 | 1,213 | 2,400 | 902 | 3 | 4 | 17 | 32 |
| A | Current block-row store | 1 | 2,392 | 1,000 | 3,563 | 94 | 100 | 0 | 0 |
| A | Vector broadcast and window scheduler | 1 | 6,128 | 2,500 | 3,552 | 0 | 4 | 2 | 0 |
| A | UDP/IP, ARP, packetizer, register bus | 1 | 2,866 | 2,300 | 2,165 | 2 | 4 | 0 | 0 |
| B | Refinement lane | 10 | 1,981 | 1,750 | 2,347 | 4 | 4 | 0 | 0 |
| B | Pyramid and coarse search | 1 | 12,154 | 10,000 | 6,255 | 27 | 20 | 0 | 0 |
| B | Rung scaler | 3 | 1,213 | 2,400 | 902 | 3 | 4 | 17 | 32 |
| B | Current block-row store | 1 | 2,392 | 1,000 | 3,563 | 94 | 100 | 0 | 0 |
| B | Vector broadcast and window scheduler | 1 | 6,128 | 2,500 | 3,552 | 0 | 4 | 2 | 0 |
| B | UDP/IP, ARP, packetizer, register bus | 1 | 2,873 | 2,300 | 2,165 | 2 | 4 | 0 | 0 |

The scheduler row covers the scheduler alone. The dispatch adds 1,518 LUT sites and 2 EBR, the result collection 743 (A) or 1,833 (B), and the three picture writers 3,586. Both variants stay well above the 45,000 and 47,500 LUTs of the requirements. What remains of each excess is set out in the area records: the 208 difference pairs of the coarse array (5,824 sites) and its adder trees, the lanes' pair adders and window registers, the scheduler's return crossbar and return queues, and the store's slot-tag compares.
