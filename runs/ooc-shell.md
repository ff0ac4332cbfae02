# Out-of-context timing of the video input and the SRAM controller

Both units were synthesized alone and placed and routed out of context, the video input at
198 MHz and one SRAM bank controller at 200 MHz, a third above their 148.5 MHz and 150 MHz
clocks. The same target applies to the core side of each unit. Each netlist was routed with
seeds 1 to 4 on commit 8f5eef8 (Yosys 0.69+post, nextpnr-0.11.1).

```
yosys -p "read_slang --top me_video_in rtl/pkg/me_pkg.sv rtl/shell/me_cdc_fifo.sv \
            rtl/shell/me_video_in.sv; synth_ecp5 -nowidelut -top me_video_in; stat; \
          write_json video_in.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json video_in.json \
             --freq 198 --seed 1 --log nextpnr_1.log
```

The SRAM controller run is the same with `me_sram_ctrl.sv` and `--freq 200`.

## Results

| Unit | LUT4 (logic, carry, RAM) | FF | EBR | Clock | Fmax, seeds 1 to 4 |
|---|---|---|---|---|---|
| me_video_in | 270 (188, 52, 30) | 202 | 0 | pixel | 218.7, 230.4, 212.5, 223.4 MHz |
| | | | | core | 240.3, 297.2, 284.0, 276.5 MHz |
| me_sram_ctrl | 787 (383, 140, 264) | 796 | 0 | sram | 218.6, 207.6, 221.8, 222.4 MHz |
| | | | | core | 217.5, 225.3, 225.8, 214.3 MHz |

```
Info: Max frequency for clock  'pix_clk': 212.49 MHz (PASS at 198.00 MHz)    me_video_in, seed 3
Info: Max frequency for clock 'sram_clk': 207.60 MHz (PASS at 200.00 MHz)    me_sram_ctrl, seed 2
Info: Max frequency for clock 'core_clk': 214.27 MHz (PASS at 200.00 MHz)    me_sram_ctrl, seed 4
```

The RAM LUTs are the crossing FIFOs and the read tracker, all 16 or 32 entries deep, so
neither unit uses block RAM. Both are well inside their estimates (1,300 LUTs and 4 EBR for
the video input, 1,400 LUTs and 2 EBR for each SRAM controller). The shell has three SRAM
controllers, so the three come to about 2,400 LUT4 and 2,400 FF.

## Video input

The first run failed at 151.9 MHz. The sample counter fed a compare with `TOP_W − 1`, the
frame-end decision, the FIFO's full flag and the break logic before it came back to the
counter's enable.

```
Info:   clk-to-q  0.40  0.40 Source column_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  3.70 Source final_due_LUT4_Z.F
Info:      logic  0.18  5.07 Source broken_LUT4_Z.F
Info:      setup  0.00  6.58 Source column_TRELLIS_FF_Q_10.CE
```

The TRS preamble is now matched one word ahead, the ends of a line are kept as flags
beside the counter, and each entry passes a register before the FIFO. An overflow is seen
a cycle after the write it refused. That is early enough, because the next pair comes two
pixel clocks later.

## SRAM controller

The first run reached 164.5 MHz on the SRAM clock and 156.2 MHz on the core clock. On the
SRAM side the return FIFO's free count went through two subtractions and a compare in the
cycle that loads a read. On the core side the command FIFO's full test and the read
tracker's count both sat in front of `cmd_ready`.

```
Info:   clk-to-q  0.40  0.40 Source up.wbin_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.08 Source room_TRELLIS_FF_Q_4.DI
Info:   clk-to-q  0.40  0.40 Source down.wbin_TRELLIS_FF_Q.Q
Info:      setup  0.27  6.40 Source down.mem.0.1$DPRAM_COMB3.WRE
```

The crossing FIFO now registers its full flag and free count, both computed with the
write of the same cycle. They count every write at once and see reads late, which only
makes the FIFO look fuller than it is. The credit check takes three register stages. It
checks the room for the burst at the FIFO head one cycle after the command arrives there,
and a read is not loaded within three cycles of the previous reservation. Bursts of four
or more words are not slowed by that. In simulation 7-word reads back to back fill 98% of
the SRAM cycles. The oldest outstanding read is held in a register ahead of the tracker
memory, and the tracker counts its entries in a register.

| Unit, clock | Before | After (seeds 1 to 4) |
|---|---|---|
| me_video_in, pixel | 151.9 MHz | 212.5 to 230.4 MHz |
| me_sram_ctrl, sram | 164.5 MHz | 207.6 to 222.4 MHz |
| me_sram_ctrl, core | 156.2 MHz | 214.3 to 225.8 MHz |

## Whole shell with the pin plan

The out-of-context runs cannot show the I/O cells, so the shell was also placed and routed
whole, with the pin plan of `flow/pins.lpf` and `flow/clocks.lpf`, behind a stand-in core
of registers. The stand-in is not kept in the repository. Its core clock figure includes
the stand-in's own logic.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json shell_stub.json --lpf flow/pins.lpf \
             --lpf flow/clocks.lpf --lpf-allow-unconstrained --seed 1
```

The first attempts did not pack. Synthesis had merged the three banks' OE# registers into
one, which then drove three pins, and the MDIO pin's output and input registers had
different resets, which one I/O logic block cannot hold. OE# now leaves from a fabric
register, because it only changes with the reset, and the MDIO data registers have no
reset.

The first routed run then reached 100.2 MHz on the SRAM clock, because one reset register
fed the issue logic of all three banks. Registering the reset again in each bank gave
105.3 MHz, since synthesis merged the three copies back into one register and the path
still crossed the device (8.2 ns of routing). The copies are now kept apart with
`(* keep *)`, and a second register after the read transfer stage moves the parity logic
away from the pins.

| Clock | Target | Seeds 1, 2, 3 |
|---|---|---|
| sram | 150 MHz | 150.4, 153.3, 163.4 MHz |
| pixel | 148.5 MHz | 191.7, 195.3, 194.6 MHz |
| etx | 125 MHz | 190.5, 190.8, 185.9 MHz |
| erx | 125 MHz | 187.1, 199.9, 205.5 MHz |
| core (with the stand-in) | 90 MHz | 101.5, 104.2, 105.8 MHz |

The SRAM clock passes on all three seeds, but seed 1 has almost no margin. Its worst
paths run from a bank's reset or issue registers to the command FIFO's read enable, with
about 5 ns of routing along the side of the device where the bank's pins are spread out.
The floorplan regions of the shell will decide whether this holds.

## Not covered

The capture to transfer stage took 1.4 ns in the one whole-shell run examined for it,
against the 3.33 ns of a 180° capture phase. The I/O timing of the pins was not checked.
nextpnr listed the crossing paths of these runs, and those figures were not used. They
are left to the crossing check of the routed design.
