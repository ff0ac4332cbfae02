# Out-of-context timing of the Ethernet MAC and the host interface

The MAC (`me_mac`) was timed at 167 MHz, a third above its 125 MHz Ethernet clocks, and the host
interface (`me_host`: UDP/IP, ARP, packetizer and register bus) at 120 MHz, a third above the
90 MHz core clock. Both runs use the unit runner of the flow with seed 1. You can repeat them with
the commands below, which call `flow/ooc.py` directly because the MAC needs a parameter override.

```
python3 -c "import sys; sys.path.insert(0, 'flow'); import ooc; from pathlib import Path; \
  print(ooc.run(Path('build/ether/ooc'), ('mac', 'me_mac', {'IO_CELLS': \"1'b0\"}, 167)))"
python3 flow/ooc.py --build build/ether/ooc --units host
```

Each run is `read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq N --placer static --seed 1`.

## Results

| Unit | Clock | Target (MHz) | Fmax (MHz) | LUT cells | FF | DP16KD |
|---|---|---|---|---|---|---|
| me_mac | etx_clk | 167 | 195.0 | 613 | 467 | 2 |
| me_mac | erx_clk | 167 | 230.3 | | | |
| me_mac | core_clk | 167 | 231.4 | | | |
| me_host | clk | 120 | 130.3 | 2,942 | 2,160 | 2 |

LUT cells are the packed `TRELLIS_COMB` count of nextpnr, which includes carry and distributed RAM
cells. The specification (Resources) estimates 1,500 LUTs and 3 EBR for the MAC and 2,300 LUTs and
4 EBR for the host interface, 3,800 LUTs and 7 EBR together. The two units use 3,555 LUT cells and
4 EBR, so the pair fits, but the host interface alone is 642 LUT cells over its estimate.

```
Info: Max frequency for clock 'core_clk': 231.43 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'erx_clk': 230.26 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'etx_clk': 194.97 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 130.31 MHz (PASS at 120.00 MHz)
```

## Failures and fixes

The first MAC run did not synthesize. slang has no declaration of IDDRX1F and ODDRX1F, and nextpnr
packs a DDR cell only next to a top-level pin, which an out-of-context netlist does not have. The
DDR wrappers therefore take a parameter (`IO_CELL`, set through `IO_CELLS` on `me_mac`) that
puts plain registers in place of the cells. The full build keeps the cells.

The MAC then missed on the transmit clock at 128.6 MHz. The crossing FIFO's read register is
absorbed into the block RAM, whose output (4.26 ns clock to output) fed the CRC update directly.
The transmitter now stages each FIFO word in a register of its own.

The host interface failed at 105.7 MHz with the IPv4 checksum fold of the receive parser in series
with the load enable of every request field. Three more paths showed up in turn as each was fixed:
the packet decision through the frame table's close pointer (103.3 MHz), the record buffer's block
RAM output into the transmit header mux (106.7 MHz), and the transmit header checksum pass
(121.8 MHz). The parser now checks the header sum as the header passes and posts a decoded frame
a cycle later. The packetizer decides one cycle ahead and reads each record into a register before
it is sent. The header sum adds each word a cycle after it is looked up. The host interface then
reached 125.9 MHz, and 130.3 MHz after the simpler address check of the register bus. The tables
give the runs at commit 31425dc.

| Unit, clock | First run (MHz) | Final (MHz) | Target (MHz) |
|---|---|---|---|
| me_mac, etx_clk | 128.6 | 195.0 | 167 |
| me_mac, erx_clk | 228.1 | 230.3 | 167 |
| me_mac, core_clk | 226.0 | 231.4 | 167 |
| me_host, clk | 105.7 | 130.3 | 120 |

## Port-reset fixes

The top-level runs that reset one Ethernet domain alone found two faults on the core side of the
MAC. Both were fixed in `me_mac` at commit b76f264, and `me_net_rx` and `me_net_tx` are unchanged.

A transmit-domain reset closes the core's transmit port and flushes the frame FIFO. When it cut a
frame that the core was still pushing, the core pushed the tail after the port reopened, and the
transmitter sent that tail as a padded frame of its own with a good FCS. The MAC now remembers a
frame cut by the port reset, accepts the rest of it from the core once the port reopens and drops
it, up to and including the word with `mtx_last`. The frames queued after it are sent whole.

A receive-domain reset empties the core side of the receive FIFO, but the parser in `me_net_rx`
kept the word index of the frame it was taking. The next frame was parsed from that offset, and the
first register request after the reset got no reply. When the parser has taken part of a frame, the
MAC now offers one beat with `mrx_last` and `mrx_error` set as the first transfer after the port
reopens. The parser drops the frame on that beat and starts the next one at word 0.

At b76f264 all 26 top-level runs pass with `make -C tests/top`, including `reset_etx_A`,
`reset_etx_B`, `reset_erx_A` and `reset_erx_B`, which failed before. You can repeat the timing runs with
`python3 flow/ooc.py --build build/ethfix/ooc --units mac host`, which now carries the MAC's
parameter override itself. Both runs met their targets.

| Unit, clock | Before, 6e5b090 (MHz) | After, b76f264 (MHz) | Target (MHz) |
|---|---|---|---|
| me_mac, etx_clk | 191.0 | 190.9 | 167 |
| me_mac, erx_clk | 222.2 | 233.6 | 167 |
| me_mac, core_clk | 211.0 | 205.5 | 167 |
| me_host, clk | 130.3 | 130.3 | 120 |

The MAC grew from 633 to 653 LUT cells and from 494 to 498 flip-flops. The figures before the fix
already differ from the Results table, which was taken before the crossing FIFO gained its reset
handshake. The core clock's worst path in the MAC now runs from the receive FIFO's block RAM
through the close mux into the open-frame flag, as this excerpt of the report shows.

```
Info:   clk-to-q  4.10  4.10 Source rx_words.mem.0.0.DOA17
Info:      logic  0.18  4.75 Source queued_last_LUT4_C.F
Info:      setup  0.00  4.87 Source rx_open_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'core_clk': 205.47 MHz (PASS at 167.00 MHz)
```

## Not covered

- The DDR cells and the RGMII pin timing are outside these runs. The PHY is assumed to add its
  internal delays on both TXC and RXC (RGMII-ID), and that budget belongs to the full build.
- The receive FIFO's block RAM output reaches the receive parser only in the full design, so that
  path (about 4.3 ns of clock to output, the close mux and the parser's first compare, against
  11.1 ns) was not timed here.
- Paths between the three MAC clocks appear in the report only as the first stage of each Gray
  pointer synchronizer. They are bounded by the crossing check of the full build.
- Only seed 1 was run.
