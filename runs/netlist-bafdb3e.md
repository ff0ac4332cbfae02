# Synthesized-netlist runs at bafdb3e

The flat netlist of both variants at 192×108 runs the top-level testbench in Verilator,
but the smoke test fails: from frame 1 on, every vector record of `still` and `pan`
differs from the model. The cause is a synthesis/simulation mismatch in the scheduler.
Both copies of `mod3()` (in `me_sched.sv`, used for the writers' bank, and in
`me_sched_reader.sv`, used for the first bank of a window request) read `value[11:10]`
of an 11-bit argument in their last loop pass. Verilator reads the missing bit as 0, so
the RTL is right. slang and yosys make it x, the x spreads through the digit sum, and the
whole bank number becomes undefined, so synthesis ties it to a constant. In the netlist
every picture line is then written to one bank and read from the bank of `y mod 3`.
With the function fixed in a scratch copy, all four smoke runs pass. The four-state run
in Icarus passes for both variants: no control pin is unknown after reset.

All runs were made on a clean export of commit bafdb3e with the files of this record
added, on a machine shared with other simulation jobs.

```
make netlist       # model check, then the smoke runs on both variants
make four-state    # Icarus, variant A (FOUR_STATE_VARIANT=B for the other)
```

## Netlist and models

`flow/netlist.sh` runs the commands of `flow/synth.sh` (shell alone, then the variant
around it with `synth_ecp5 -nowidelut`) with `TOP_W=192` and `TOP_H=108` given to the
shell as well, then `flatten`, `opt_clean` and `write_verilog -noattr`. The `opt_clean`
is needed because `write_verilog` would otherwise join each inout pin to its inner net
with a one-way `assign`, and the SRAM read data would never reach the capture registers.

| Cell | Variant A | Variant B | Simulation model |
|---|---|---|---|
| TRELLIS_FF | 37,664 | 41,574 | installed `common_sim.vh` |
| LUT4 | 31,569 | 31,928 | installed `common_sim.vh` |
| CCU2C | 10,952 | 11,572 | installed `ccu2c_sim.vh` |
| TRELLIS_DPR16X4 | 1,737 | 1,897 | installed `common_sim.vh` |
| $_TBUF_ | 109 | 109 | installed `simcells.v` |
| DP16KD | 89 | 89 | `tests/netlist/ecp5_models.v` (36-bit pseudo dual port, 18-bit true dual port) |
| MULT18X18D | 55 | 55 | `ecp5_models.v` (unregistered, signed or unsigned operands) |
| DELAYG | 10 | 10 | `ecp5_models.v` |
| ODDRX1F, IDDRX1F | 9, 5 | 9, 5 | `ecp5_models.v` |
| EHXPLLL | 2 | 2 | `ecp5_models.v` |

The installed `cells_sim.v` declares DP16KD as an empty black box, so the runs read its
two model files directly. The PLL model measures the input period, locks after 64 input
edges as the RTL stand-in does, keeps CLKOP on the CLKI edges (feedback from CLKOP) and
places every other output by its CPHASE and FPHASE against CLKOP. The DDR models give the
same edge order as the RTL stand-ins `me_mac_oddr` and `me_mac_iddr`, not a silicon
figure. Each model rejects the settings it does not cover with `$fatal`.

`make -C tests/netlist models` synthesizes five small designs with `synth_ecp5` (a 128-bit
store read every cycle, a 16-bit memory with a read enable, byte lanes, write and read on
two clocks, four kinds of product) and compares each netlist with its RTL over 20,000
cycles, with reads often meeting the word written in the same cycle. It also compares the
DDR models with the stand-ins and checks PLL1's periods, the 180° capture phase and the
CLKOP alignment to within 1 ps. It passes in 17 s. With the DP16KD model reading the
wrong half of a 36-bit word and the PLL phases taken against CLKOS, it failed with 36-bit
memory and two-clock mismatches.

The netlist wrapper (`wrap.py`) renames nothing in the netlist. It builds a module
`me_top` around `me_top_netlist` with one probe input for each `dut.` name the testbench
reads. `dut.core.overwrite_count` has no load inside the design, so synthesis removes it.
The wrapper ties it to 0 and every run prints that the store overwrite check does not run
on the netlist.

## Smoke test

| Run | bafdb3e | Time | bafdb3e with both `mod3()` fixed | Time |
|---|---|---|---|---|
| still_A | failed | 513 s | passed, 19 checks | 299 s |
| pan_A | failed | 655 s | passed, 23 checks | 435 s |
| still_B | failed | 534 s | passed, 19 checks | 351 s |
| pan_B | failed | 791 s | passed, 23 checks | 473 s |

The fixed copy changes only the two functions, in a scratch export that is not
committed. On it every record matches the model, so no other mismatch showed up in these
four runs. At bafdb3e the runs shared the machine with four others, on the fixed copy
with the other three only. Building each Verilator binary took 1,779 s (A) and 1,929 s
(B) with four builds at once, 1,452 s and 1,541 s with two, and 748 s for variant A
nearly alone. Synthesis of the shell and both variants took 6 minutes, the whole
`make netlist` on the fixed copy 40 minutes.

```
top: FAIL parity counter 732
top: FAIL frame 1 closing record f20e0000a000199e, expected f00e0000a0000000
top: frame 1 missing 1000000000000000
top: frame 1 unexpected 10000000000055b2
top: FAIL frame 1: 160 records, 160 missing, 160 unexpected
```

At this commit the SRAM model powers up with bad parity, so the reads of banks that no
writer filled show as 732 parity errors. At 60d7f0a, with zeros in the SRAM model, the
same fault gave wrong vectors and costs with no parity flag.

### How the cause was found

The shell netlist with the RTL core passed `still_A`, so the fault was in the core. Each
core unit was then synthesized alone and simulated in place of its RTL, with the rest of
the design in RTL. Only `me_sched` failed, and inside it `me_sched_reader`. With the
reader fixed the scheduler still failed, which led to the second copy of the function in
`me_sched.sv`. With both copies fixed, every unit tried (coarse, store, scheduler,
dispatch, collector, frame control, pad, pyramid, lane) passes `still_A` on its own.

The function alone, synthesized and compared with its RTL over all 2,048 values of an
11-bit line number, differs for 1,365 values in Verilator (the netlist gives 0 for
every line) and is x for every value in Icarus. With the argument widened to 12 bits
before the loop, all 2,048 values agree. A fix that keeps the loop:

```systemverilog
logic [11:0] padded;
padded = {1'b0, value};
for (int i = 0; i < 12; i += 2) digits += int'(padded[i +: 2]);
```

`flow/synth.sh` runs the same commands, so the netlist that goes to place and route has
the same undefined bank number, and a bitstream built from bafdb3e would not store a
picture line in the bank of `y mod 3`.

## Four-state run

`tb_four_state.sv` drives the oscillator, the video clock with lock, the Ethernet receive
clock and a 2 µs reset pulse, waits for the reset controller, idles 5 µs, sends a read of
the ID register over RGMII and checks the reply. From the end of reset to the end of the
run it checks every change of every control pin (`led`, the SRAM address, control, clock
and byte-enable pins, the RGMII transmit pins, `eth_mdc`, `eth_mdio` behind a pull-up,
`eth_rst_n`) for x or z, and the SRAM data pins for x while driven.

```
four-state: reset sequence ended at 5684000 ps
four-state: 5 us idle, sending a read of the ID register at 10684000 ps
four-state: reply of 72 bytes at 12502000 ps reads ID 4d45000a
four-state: 4455 pin changes checked in the 8818000 ps after reset, 0 with unknown values
four-state: passed
```

Variant B gives the same lines with ID 4d45000b. Variant A took 2 minutes 36 s (compile
42 s, run 115 s) once the flip-flop modules were derived, which takes under a minute. With the
`assign` that drives `eth_rst_n` deleted from a scratch copy of the netlist, the run
failed at the end of reset, as it must:

```
four-state: FAIL control pins unknown at the end of reset at 5684000
four-state:   eth txc 1 txd 0101 tx_ctl 0 mdc 0 mdio 1 rst_n z
four-state: 4455 pin changes checked after 8818000 of reset release, 4455 with unknown values
FATAL: tb_four_state.sv:279: four-state: failed
```

Icarus 13 elaborates the generate blocks of the installed TRELLIS_FF model in time that
grows with the square of their number (5,000 flip-flops 4.8 s, 20,000 flip-flops 275 s,
and the flat netlist did not finish in 20 minutes). The run therefore lets yosys derive
one plain module per TRELLIS_FF parameter set from the installed model (`hierarchy` and
`proc`), which brings the compile to under a minute. Note that `proc` turns the model's
`if (LSR)` into a multiplexer, which gives x where the model's `if` would take the else
branch, so the derived flip-flops are more pessimistic, never less.

## Limits of these runs

- The pixel domain waits 164 µs for a steady video clock, longer than the four-state run,
  so it stays in reset and its port into the core stays closed. The check covers every
  other domain.
- The installed TRELLIS_FF model starts each flip-flop at its set or reset value, as the
  device does after configuration. Registers without a reset therefore never start
  unknown in the four-state run. Unknown values can only come from inputs, floating
  buses, yosys's x constants and the primitive models.
- The smoke test runs in two-state Verilator, where x constants in the netlist read as 0.
- The SRAM data buses float in the four-state run, since it has no SRAM model and starts
  no SRAM access.
- The DELAYG tap step (25 ps) is an assumed figure. The shell uses 0 taps.
- Read-during-write on two ports of one DP16KD returns the old word in the model, as the
  RTL does. The silicon result of such a collision was not checked.
