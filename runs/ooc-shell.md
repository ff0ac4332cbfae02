# Out-of-context timing of the video input and the SRAM controller

Both units were synthesized alone and placed and routed out of context, the video input at
198 MHz and one SRAM bank controller at 200 MHz, a third above their 148.5 MHz and 150 MHz
clocks. The same target applies to the core side of each unit. Each netlist was routed with
seeds 1 to 4 on commit 44e8e25 (Yosys 0.69+post, nextpnr-0.11.1).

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
| me_video_in | 264 (182, 52, 30) | 190 | 0 | pixel | 239.3, 247.8, 236.0, 245.2 MHz |
| | | | | core | 284.4, 263.0, 286.4, 230.5 MHz |
| me_sram_ctrl | 768 (364, 140, 264) | 736 | 0 | sram | 225.6, 238.0, 233.5, 224.4 MHz |
| | | | | core | 216.8, 229.5, 223.9, 226.6 MHz |

```
Info: Max frequency for clock  'pix_clk': 236.02 MHz (PASS at 198.00 MHz)    me_video_in, seed 3
Info: Max frequency for clock 'sram_clk': 224.37 MHz (PASS at 200.00 MHz)    me_sram_ctrl, seed 4
Info: Max frequency for clock 'core_clk': 216.83 MHz (PASS at 200.00 MHz)    me_sram_ctrl, seed 1
```

The RAM LUTs are the crossing FIFOs and the read tracker, all 16 or 32 entries deep, so
neither unit uses block RAM. Both are well inside their estimates (1,300 LUTs and 4 EBR for
the video input, 1,400 LUTs and 2 EBR for each SRAM controller). The shell has three SRAM
controllers, so the three come to about 2,300 LUT4 and 2,200 FF.

`flow/ooc.py --units sram_ctrl video_in` gave the same cell counts with the static placer
and seed 1, at 224.6 MHz (SRAM controller) and 239.6 MHz (video input).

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
makes the FIFO look fuller than it is. The
credit check takes three register stages. It checks the room for the burst at the FIFO
head one cycle after the command arrives there, and a read is not loaded within three
cycles of the previous reservation. Bursts of four or more words are not slowed by that,
and 7-word reads still fill every SRAM cycle in simulation. The oldest outstanding read
is held in a register ahead of the tracker memory, and the tracker counts its entries in
a register.

| Unit, clock | Before | After (seeds 1 to 4) |
|---|---|---|
| me_video_in, pixel | 151.9 MHz | 236.0 to 247.8 MHz |
| me_sram_ctrl, sram | 164.5 MHz | 224.4 to 238.0 MHz |
| me_sram_ctrl, core | 156.2 MHz | 216.8 to 229.5 MHz |

## Not covered

These runs leave out the I/O cells, which cannot be placed out of context. The video
input's delay elements and input registers, each bank's clock output, I/O registers and
read capture registers, and the PLLs sit in `me_shell` around these units. The capture
to transfer stage, the I/O timing and the crossing paths were not checked here. nextpnr
listed the crossing paths of these runs, and those figures were not used. They are left to the crossing check of the routed design.
