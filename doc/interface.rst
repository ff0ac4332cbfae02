Motion-estimation front end interface
=====================================

The board connects the front end to an SDI receiver's parallel video bus,
three synchronous SRAM banks, an RGMII Ethernet PHY with its MDIO management,
a 25 MHz oscillator, a reset button and a status LED. You reach the design only
over Ethernet. It sends vector packets, which carry the vectors, costs and
activity measures of every block, to one host address and answers a register
bus and ARP, all as UDP over IPv4 or plain ARP.

The arithmetic behind every vector and cost, the frame rules and the behaviour
of each reset are given in the Motion-estimation front end specification. This
document gives what you see at the pins, in the packets and in the registers.

Device ports
------------

The ports of ``me_top`` are listed below with their package pins, from bit 0
upwards. The pins come from ``flow/pins.csv``, from which the LPF is generated.
Every 2.5 V port uses LVCMOS25 and every 3.3 V port LVCMOS33.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Side
     - Bank
     - I/O standard
     - Dir
     - Clock
   * - ``vid_pclk``
     - AA22
     - bottom
     - 4
     - LVCMOS33
     - in
     - pixel
   * - ``vid_lock``
     - AA23
     - bottom
     - 4
     - LVCMOS33
     - in
     - async
   * - ``vid_d[19:0]``
     - AB24 AA24 AB25 AA25 AE25 AD25 AF25 AE26 AD26 AC26 AB26 AA26 AA1 AB1 AC1 AD1 AE1 AF2 AC2 AB3
     - bottom
     - 4, 8
     - LVCMOS33
     - in
     - pixel
   * - ``osc_25m``
     - A12
     - top
     - 0
     - LVCMOS25
     - in
     - reference
   * - ``rst_n``
     - A13
     - top
     - 0
     - LVCMOS25
     - in
     - async
   * - ``led``
     - A2
     - top
     - 0
     - LVCMOS25
     - out
     - async
   * - ``sa_clk``
     - A3
     - top
     - 0
     - LVCMOS25
     - out
     - sram
   * - ``sa_a[19:0]``
     - B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10
     - top
     - 0
     - LVCMOS25
     - out
     - sram
   * - ``sa_dq[35:0]``
     - C10 B10 A10 A11 C11 B11 E11 D11 E13 E14 D13 D14 C13 C14 B13 B14 A14 A15 D16 E16 B16 C16 A16 A17 B17 C17 D17 E17 C18 D18 E19 D19 C19 B19 A18 A19
     - top
     - 0, 1
     - LVCMOS25
     - inout
     - sram
   * - ``sa_ce_n``
     - A21
     - top
     - 1
     - LVCMOS25
     - out
     - sram
   * - ``sa_we_n``
     - A22
     - top
     - 1
     - LVCMOS25
     - out
     - sram
   * - ``sa_oe_n``
     - B21
     - top
     - 1
     - LVCMOS25
     - out
     - sram
   * - ``sa_adv_n``
     - C21
     - top
     - 1
     - LVCMOS25
     - out
     - sram
   * - ``sa_cen_n``
     - D21
     - top
     - 1
     - LVCMOS25
     - out
     - sram
   * - ``sa_bw_n[3:0]``
     - E21 C22 D22 A23
     - top
     - 1
     - LVCMOS25
     - out
     - sram
   * - ``eth_rxc``
     - H2
     - left
     - 6
     - LVCMOS25
     - in
     - receive
   * - ``eth_rx_ctl``
     - H3
     - left
     - 6
     - LVCMOS25
     - in
     - receive
   * - ``eth_rxd[3:0]``
     - J3 H1 K2 J1
     - left
     - 6
     - LVCMOS25
     - in
     - receive
   * - ``eth_txc``
     - K3
     - left
     - 6
     - LVCMOS25
     - out
     - ethernet
   * - ``eth_tx_ctl``
     - L3
     - left
     - 6
     - LVCMOS25
     - out
     - ethernet
   * - ``eth_txd[3:0]``
     - L2 M1 K1 L1
     - left
     - 6
     - LVCMOS25
     - out
     - ethernet
   * - ``sb_clk``
     - N1
     - left
     - 6
     - LVCMOS25
     - out
     - sram
   * - ``sb_a[19:0]``
     - N2 N3 M3 P4 P5 P6 N4 R4 T5 R6 T4 V4 U5 U6 U4 W4 V6 W5 W6 T3
     - left
     - 6
     - LVCMOS25
     - out
     - sram
   * - ``sb_dq[35:0]``
     - U3 R3 P3 P2 P1 T2 R1 V1 U2 U1 T1 V3 W1 W2 W3 C2 C1 C4 C3 D4 D3 B1 B3 D2 E1 E3 D1 F2 F1 E4 F3 F5 F4 H5 H6 J6
     - left
     - 6, 7
     - LVCMOS25
     - inout
     - sram
   * - ``sb_ce_n``
     - K6
     - left
     - 7
     - LVCMOS25
     - out
     - sram
   * - ``sb_we_n``
     - H4
     - left
     - 7
     - LVCMOS25
     - out
     - sram
   * - ``sb_oe_n``
     - L5
     - left
     - 7
     - LVCMOS25
     - out
     - sram
   * - ``sb_adv_n``
     - K5
     - left
     - 7
     - LVCMOS25
     - out
     - sram
   * - ``sb_cen_n``
     - J4
     - left
     - 7
     - LVCMOS25
     - out
     - sram
   * - ``sb_bw_n[3:0]``
     - M6 M4 K4 L4
     - left
     - 7
     - LVCMOS25
     - out
     - sram
   * - ``sc_clk``
     - H24
     - right
     - 3
     - LVCMOS25
     - out
     - sram
   * - ``sc_a[19:0]``
     - J24 H25 H26 K25 J26 K24 L24 L25 M26 K26 L26 N26 N25 N24 M24 P23 P22 P21 N23 R23
     - right
     - 3
     - LVCMOS25
     - out
     - sram
   * - ``sc_dq[35:0]``
     - T22 R21 T23 V23 U22 U21 U23 W23 V21 W22 W21 T24 U24 R24 P24 P25 P26 T25 R26 V26 U25 U26 T26 V24 W26 W25 W24 C25 C26 C23 C24 D23 D24 B26 B24 D25
     - right
     - 2, 3
     - LVCMOS25
     - inout
     - sram
   * - ``sc_ce_n``
     - E26
     - right
     - 2
     - LVCMOS25
     - out
     - sram
   * - ``sc_we_n``
     - E24
     - right
     - 2
     - LVCMOS25
     - out
     - sram
   * - ``sc_oe_n``
     - D26
     - right
     - 2
     - LVCMOS25
     - out
     - sram
   * - ``sc_adv_n``
     - F25
     - right
     - 2
     - LVCMOS25
     - out
     - sram
   * - ``sc_cen_n``
     - F26
     - right
     - 2
     - LVCMOS25
     - out
     - sram
   * - ``sc_bw_n[3:0]``
     - E23 F24 F22 F23
     - right
     - 2
     - LVCMOS25
     - out
     - sram
   * - ``eth_mdc``
     - H22
     - right
     - 2
     - LVCMOS25
     - out
     - core
   * - ``eth_mdio``
     - H21
     - right
     - 2
     - LVCMOS25
     - inout
     - core
   * - ``eth_rst_n``
     - J21
     - right
     - 2
     - LVCMOS25
     - out
     - core

The clock column names the clock that times each port at the boundary. The
margins of each interface are worked out in the Motion-estimation front end
I/O timing budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Ports and timing
   * - pixel
     - The luma pins ``vid_d[19:10]`` pass input delay elements and are
       captured on the falling edge of ``vid_pclk`` (148.5 MHz) by input DDR
       cells. The clock reaches its buffer through general routing, so the
       route is locked with the shell.
   * - reference
     - ``osc_25m`` feeds both PLLs and the reset controller.
   * - sram
     - ``s?_clk`` is the 150 MHz SRAM clock, forwarded through an output DDR
       cell on a PLL output ``SRAM_CLOCK_PHASE`` degrees after the clock of
       the I/O registers. Address, control, write data and their enables leave
       from I/O registers, and read data on ``s?_dq`` are taken by I/O
       registers, all on that clock.
   * - ethernet
     - ``eth_txc`` is the 125 MHz transmit clock forwarded through an output
       DDR cell, edge-aligned with ``eth_txd`` and ``eth_tx_ctl``, which leave
       from output DDR cells on the same clock.
   * - receive
     - ``eth_rxd`` and ``eth_rx_ctl`` pass input delay elements and are
       captured by input DDR cells on ``eth_rxc``, which the PHY delays to the
       centre of the data.
   * - core
     - ``eth_mdc`` (2.25 MHz) is made by a clock enable on the 90 MHz core
       clock, and ``eth_mdio`` is driven and sampled on that clock.
       ``eth_rst_n`` is static.
   * - async
     - ``vid_lock`` and ``rst_n`` are synchronized on entry. ``led`` has no
       timing.

Video input
-----------

The receiver delivers 4:2:2 video with Y on ``vid_d[19:10]`` and C on
``vid_d[9:0]``. Timing reference codes are decoded on the Y channel
(3FF 000 000 XYZ, with F in bit 8, V in bit 7 and H in bit 6 of XYZ). H is 1 in
EAV and 0 in SAV. An active line is the run of samples between SAV and EAV with
V = 0, and a frame starts with its first active line. The line number and CRC
words after EAV are not checked. Only Y is used, rounded to 8 bits. ``vid_lock``
is high while the receiver is locked.

The end of a frame is only known at the next timing code with V = 1, so the
last pixel pair of a frame waits for that code, which follows within one line.
A frame is broken when it does not bring exactly ``TOP_H`` active lines of
exactly ``TOP_W`` samples, when ``vid_lock`` falls or the pixel clock stops
during the frame, or when the pixel domain is reset. A frame with one line too
many is therefore broken when that line starts. Its closing record carries the
broken flag.

SRAM bus
--------

Each bank is driven as a pipelined ZBT SRAM with no turnaround cycles. The
device samples the address and ``s?_we_n`` at an edge of ``s?_clk``, drives read
data from the next edge to the one after it and takes write data at the second
edge after the address. A cycle without an access has ``s?_ce_n`` high.
``s?_adv_n`` and ``s?_cen_n`` are always low, every write enables all four bytes
(``s?_bw_n`` low), and ``s?_oe_n`` is high only while the SRAM domain or the
controllers' port toward the core is in reset (an SRAM, core or pin reset).
Bank A holds picture lines with ``y mod 3 = 0``, bank B ``y mod 3 = 1``
and bank C ``y mod 3 = 2``. The word format, parity and address map are given in
the specification (External memory).

The shell parameters ``SRAM_READ_LATENCY`` (SRAM cycles from the controller's
issue register to the register that takes the read word, 5 by default) and
``SRAM_CLOCK_PHASE`` (degrees by which the forwarded clock follows the I/O
registers' clock, 180 by default) place the read word's capture in its data
window. Their values for the board come from the I/O timing budget.

Ethernet
--------

The MAC runs RGMII at 1000 Mb/s. The PHY must be set for its internal transmit
and receive clock delays (RGMII-ID). The FPGA sends ``eth_txc`` edge-aligned
with its data and expects ``eth_rxc`` delayed to the centre of the receive data.
The MAC adds preamble, SFD, padding to 60 bytes and the FCS on transmit, keeps a
12-byte gap, and drops received frames with a bad FCS. It takes any number of
preamble bytes before the SFD, none included. Received frames wait, without
their FCS, in a receive FIFO of 1,024 bytes while a request is handled, and a
frame that overflows it is dropped without a reply. A frame longer than 1,518
bytes is outside the interface, and the board may answer or drop it. The board's
MAC address is a build parameter (default 02:00:00:4D:45:01), and its IP address
is ``BOARD_IP``.

The board accepts IPv4 packets without options and unfragmented, checks their
header checksum and ignores the UDP checksum. It sends UDP with a zero
checksum. It answers ARP requests whose target address is ``BOARD_IP`` with a
reply from its own MAC, and it sends no ARP requests of its own. Every other
frame, including ICMP, is dropped.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Source
     - Destination
   * - Vector packets
     - board MAC, ``BOARD_IP``, UDP port 49153 (0xC001)
     - ``HOST_MAC``, ``HOST_IP``, ``HOST_PORT``
   * - Register requests
     - host
     - ``BOARD_IP``, UDP port 49152 (0xC000)
   * - Register replies
     - board MAC, the IP address the request was sent to, port 49152
     - MAC, IP address and port of the request's source

Vector stream
-------------

Every multi-byte field is big-endian. A vector packet's UDP payload is a
16-byte header followed by N records of 8 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0–1
     - magic 0x4D56 ("MV")
   * - 2
     - format version 2
   * - 3
     - variant, 0x0A or 0x0B
   * - 4–7
     - frame number
   * - 8
     - frame flags so far, coded as in the closing record (bit 3 broken,
       bit 2 no reference, bit 1 parity error, bit 0 record loss)
   * - 9
     - 0
   * - 10–11
     - packet index within the frame, from 0
   * - 12–13
     - record count N, 1 to 178 in variant A, 1 to 174 in variant B
   * - 14–15
     - packet number, from 0 after a core reset, modulo 65,536
   * - 16 onwards
     - N records

A packet holds records of one frame only, at most 178 in variant A and 174 in
variant B. It is sent when a full packet of records is waiting, when the
frame's closing record is queued, or when the oldest waiting record has waited
2,048 core cycles, whichever comes first. The closing record counts toward the
limit like any other record. A full packet has a 1,440-byte payload in variant
A and a 1,408-byte payload in variant B. In the packets before a frame's last
one, the flags byte can only show record loss and parity error. The broken and
no-reference flags appear in the packet that carries the closing record.

No packet splits a block. A block starts at a 16×16 vector record (type 0x1,
size bit 57 at 0) and ends at its activity record, so it is 2 records in
variant A (vector, activity) and 6 in variant B (vector, four quadrants,
activity). An activity record that does not follow its own block's vector
records, as in a frame without a reference, is a block of one. Records are
counted as waiting only by whole blocks, once the last record of the block has
arrived, so every packet holds whole blocks (at most 89 in variant A and 29 in
variant B) and, in the last packet of a frame, the closing record.

The packet number counts every vector packet that the board hands to its MAC,
whatever its frame. A packet lost after that point, for example in the MAC's
transmit FIFO during an Ethernet transmit reset, leaves a gap in the numbers.
``PACKET_COUNT`` and ``CLOSING_COUNT`` hold the same counts as 32-bit
registers, so you can also find a lost closing record when no packet follows
it. Packets are numbered in the order they leave, and the number restarts at 0
only with a core reset.

Frames are sent one after the other. Every packet of frame N, its closing record
included, leaves before the first packet of frame N + 1. The records wait in a
buffer of 512 records, one place of which is kept for the closing record, so
511 places hold 255 blocks in variant A, 85 in variant B or 511 blocks of one.
A block is kept or dropped whole. Its first record is kept only when the buffer
has room for all of the block's records besides the kept place, and the rest of
the block follows that decision. Every record of a dropped block is counted in
``LOSS_COUNT``, the frame gets the record-loss flag, and the closing record's
count leaves the dropped records out.

Format version 2 differs from version 1 in these points, which a host written
for version 1 must take into account:

* the activity record (type 0x2) follows each block's vector records in both
  variants, and a frame without a reference sends activity records alone
  before its closing record,
* variant A now groups records in blocks of 2, and variant B in blocks of 6,
  so variant B packets hold at most 174 records (1,408-byte payload) instead
  of 175 (1,416 bytes),
* closing record bits 46:24 count activity records as well as vector records,
  and ``LOSS_COUNT`` counts dropped activity records.

Vector record
~~~~~~~~~~~~~

A record is a 64-bit word sent from bit 63 down.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type 0x1
   * - 59:58
     - rung (0 1080p, 1 720p, 2 540p, 3 360p)
   * - 57
     - size (0 16×16, 1 8×8)
   * - 56:55
     - quadrant (0 top left, 1 top right, 2 bottom left, 3 bottom right, and 0
       for 16×16)
   * - 54:48
     - block row
   * - 47:41
     - block column
   * - 40:32
     - vx, 9-bit two's complement, in pixels of that rung
   * - 31:23
     - vy
   * - 22:18
     - 0
   * - 17
     - no-data bit (see Error bits)
   * - 16
     - parity bit (see Error bits)
   * - 15:0
     - SAD (14 bits used in a quadrant record)

Variant A sends one vector record per 16×16 block of each rung, followed
directly by the block's activity record. Variant B sends each 16×16 record
followed directly by the four quadrant records of the same block, in quadrant
order 0 to 3, which carry the 16×16 block's row and column, and then by the
activity record. A searched frame has 14,720 blocks at full size and 160 at
192×108, so it sends 29,440 records in variant A (320 at 192×108) and 88,320 in
variant B (960). A frame without a reference sends one activity record per
block, 14,720 (160) in either variant. Blocks arrive in completion order, and
you must not assume any order between blocks.

Activity record
~~~~~~~~~~~~~~~

The activity record carries the measure of one 16×16 block, computed from the
block's own pixels as defined in the specification (Activity measure). It is
sent from bit 63 down like every record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type 0x2
   * - 59:58
     - rung (0 1080p, 1 720p, 2 540p, 3 360p)
   * - 57:55
     - 0
   * - 54:48
     - block row
   * - 47:41
     - block column
   * - 40:24
     - 0
   * - 23:16
     - mean m
   * - 15:0
     - activity

The record carries no error bits. A parity error in a block's search shows
only in its vector records, and a block whose own search read no data is
dropped whole with its activity record (see Error bits).

Error bits
~~~~~~~~~~

Every search result carries a parity bit and a no-data bit, and every vector
record built from a result carries that result's two bits. A result takes the
bits of the result its search started from, so an error reaches every record
whose vector depends on the word that had it, on every rung. Records with
either bit set are sent like any other record.

The coarse search of top-rung block (c, r) reads the L2 reference picture over
lines 4r − 32 to 4r + 35 and columns 4c − 32 to 4c + 35, clipped to the
picture. An L2 line is read in beats of eight pixels (columns 8k to 8k + 7,
two SRAM words), and an error marks the whole beat. The coarse result takes the
parity bit when a beat that overlaps this area had a parity error in either of
its words, and the no-data bit when such a beat returned no data. Because the
vector of block (c, r − 1) is the predictor of block (c, r), the coarse result
also takes both bits of the coarse result of block (c, r − 1). An error in
the coarse search therefore reaches every block below it in the same column.

.. list-table::
   :header-rows: 1

   * - Result
     - Takes the bits of
     - Own reads
   * - Coarse, top-rung block (c, r)
     - coarse result of block (c, r − 1)
     - parity and no-data bits from the L2 beats of its area
   * - Mid step, top-rung block (c, r)
     - coarse result of (c, r)
     - parity bit from a word of its L1 window. A beat without data drops
       the block's full step and all its records, the activity record
       included (record loss).
   * - Full step, top-rung block (c, r), rung 0 records
     - mid result of (c, r)
     - parity bit from a word of its window. A beat without data drops all
       the block's records, the activity record included (record loss), and
       the block then has no full result.
   * - Lower-rung block (c, r) of rung 1, 2 or 3
     - full result of its source block (c′, r′), with the no-data bit also set
       when that block's mid or full step read a beat without data
     - parity bit from a word of its window. A beat without data drops all
       the block's records, the activity record included (record loss).

The source block of a lower-rung block is c′ = min(⌊(16c + 8)·d / (16n)⌋,
C − 1) and r′ = min(⌊(16r + 8)·d / (16n)⌋, R − 1), where n/d is 2/3, 1/2 and
1/3 for rungs 1, 2 and 3, and C and R are the top rung's block columns and
rows. A lower-rung block whose source block has no full result, because its
mid or full step read a beat without data, is searched around (0, 0) and its
vector records carry the no-data bit. Its activity
record is sent as usual, because only the block's own reads decide whether a
block is dropped.

Each mid, full and lower-rung result with the parity bit set adds 1 to
``PARITY_COUNT``, whether or not its records are sent, and sets the
parity-error flag of its frame. Each such result with the no-data bit set
sets the no-data flag (bit 47) of its frame's closing record. Results that
arrive after the frame two after their own has started are dropped and leave
neither bit anywhere.

Closing record
~~~~~~~~~~~~~~

Every frame ends with one closing record, sent after all its other records.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type 0xF
   * - 59:56
     - flags (bit 3 broken, bit 2 no reference, bit 1 parity error, bit 0
       record loss)
   * - 55:49
     - completed top-rung block rows: rows whose full steps have all ended, or
       in a frame without a reference, whose activity-only jobs have all ended,
       and 0 in a frame whose search is disabled
   * - 48
     - store overwrite
   * - 47
     - no data: a result of the frame carries the no-data bit
   * - 46:24
     - records sent for this frame, vector and activity records, not
       counting the closing record and those the packetizer dropped
   * - 23:0
     - latency in core cycles from the cycle that takes the frame's last
       pixel pair (or breaks the frame) to the cycle in which the packetizer
       takes this record, including any cycles it holds the record back,
       saturating at 0xFFFFFF

A frame without a reference sends, with search enabled, the activity record
of every block in its block set (the specification's Activity measure) and
then its closing record with the no-reference flag. With search disabled a
frame sends only its closing record. Record loss means that at least one record
of the frame was not sent, because its block's search read no data, because
its result came after the frame two later had started, or because the record
buffer had no room for its block. Parity error means that a mid, full or
lower-rung result of the frame carries the parity bit (see Error bits).

Store overwrite means that at least one block's lines left the block-row
store before the last job of that block had ended, so that job may have read
lines of another block row. The block's records are sent, and any of them,
the activity record included, may have been computed from those lines. The
flag covers the overwrites found after the previous closing record was handed
to the packetizer and up to this one, and each of them also adds 1 to
``OVERWRITE_COUNT``. In normal operation the flag is never set.

Register bus
------------

You access the registers with UDP requests to port 49152. Each request carries
a sequence number, and the board executes every sequence number at most once.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Request
     - Reply
   * - 0–1
     - magic 0x5242 ("RB")
     - magic 0x5242
   * - 2–3
     - sequence number
     - sequence number of the request
   * - 4
     - op: 0x01 read, 0x02 write, 0x03 sequence query
     - op of the request with bit 7 set
   * - 5
     - count of 32-bit words, 1 to 16 (1 for a query)
     - status: 0 ok, 1 bad address, 2 bad request, 3 stale
   * - 6–7
     - byte address of the first register, a multiple of 4
     - address of the request
   * - 8 onwards
     - write data, count words
     - read data (count words) for a read, one word for a query or a stale
       request, nothing for a write or a failed request

A request of count words covers the registers from its address upwards in steps
of 4. A request is checked whole before any part of it is executed. An op other
than 1 to 3, a count outside 1 to 16, a query with a count other than 1, or a
write shorter than its count gives status 2. An address that is not a multiple
of 4 or a range that passes 0x48 gives status 1. A failed request executes
nothing but is accepted like any other, and its reply is stored. A payload
shorter than 8 bytes or with another magic is dropped without a reply.

Sequence rule
~~~~~~~~~~~~~

The board keeps one last accepted sequence number and the reply it sent to it.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - ``seq`` equals the last accepted number
     - The stored reply is sent again. The request is not executed.
   * - ``(seq − last) mod 65536`` is 1 to 32767
     - The request is executed, its reply is sent and stored, and ``seq``
       becomes the last accepted number.
   * - ``(seq − last) mod 65536`` is 32768 to 65535
     - The request is not executed. The reply has status 3 (stale) and one
       data word with the last accepted number in bits 15:0 and 0 above.
       Nothing changes, and the reply is not stored.
   * - first request after a core reset
     - Accepted whatever its number.
   * - sequence query (op 0x03)
     - Answered whatever its number, and nothing changes. The reply word holds
       the last accepted number in bits 15:0 and 0 above (0 when nothing has
       been accepted since the core reset).

A lost reply is recovered by repeating the request with the same number, and a
late duplicate of an older request does nothing. A stale reply tells you which
of your requests ran. With two requests in flight, if the later one overtook
the earlier one, the earlier one gets a stale reply and was not executed,
while a reply with status 0, 1 or 2 means that the request was accepted. If
your host restarts and loses its count, send a query or any request, then
continue from the last accepted number plus one.

The stale check comes first, so a stale request gets status 3 even when it is
malformed. A payload shorter than 8 bytes or with another magic is still
dropped without a reply.

Note that a core reset clears the sequence state, so a repeated write of bit 4
of ``RESET`` would be accepted again and reset the core a second time. After
writing that bit, check the result with a new request (a query or a read of
``FRAME_COUNT``) instead of repeating the write.

Registers
~~~~~~~~~

Registers are 32 bits wide at the byte addresses below. A read of ``RESET``
returns 0, and a write to a read-only register is ignored with status 0. Every
register not given a reset value resets to 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
     - Takes effect
   * - 0x00
     - ``ID``
     - R
     - 0x4D450000 + variant (0x0A or 0x0B)
     -
   * - 0x04
     - ``CONTROL``
     - RW
     - bit 0 search enable (reset 1), bit 1 stream enable (reset 1)
     - next frame start
   * - 0x08
     - ``RESET``
     - W
     - write 1 to reset one domain alone, self-clearing: bit 0 pixel, bit 1
       SRAM, bit 2 Ethernet transmit, bit 3 Ethernet receive, bit 4 core
     - 4,096 core cycles (45.5 µs) after the reply is handed to the MAC, so
       the reply leaves first
   * - 0x0C
     - ``STATUS``
     - R
     - bit 0 receiver lock, bit 1 pixel clock running, bit 2 PLL 1 locked,
       bit 3 PLL 2 locked, bit 4 PHY link (read over MDIO), bit 5 SRAM ready,
       bit 6 host address set (``HOST_MAC_HI``, ``HOST_MAC_LO`` and
       ``HOST_IP`` as they read now, see below)
     -
   * - 0x10
     - ``FRAME_COUNT``
     - R
     - frames started
     -
   * - 0x14
     - ``BROKEN_COUNT``
     - R
     - broken frames
     -
   * - 0x18
     - ``PARITY_COUNT``
     - R
     - mid, full and lower-rung results with the parity bit
     -
   * - 0x1C
     - ``LOSS_COUNT``
     - R
     - records not sent, vector and activity records alike, counting every
       record of a block dropped because its search read no data, because its
       result came after the frame two later had started, or because the
       record buffer had no room for the block
     -
   * - 0x20
     - ``LAST_LATENCY``
     - R
     - latency field of the last closing record, also of a frame whose
       stream was closed
     -
   * - 0x24
     - ``HOST_MAC_HI``
     - RW
     - destination MAC bits 47:32 in bits 15:0
     - next frame start
   * - 0x28
     - ``HOST_MAC_LO``
     - RW
     - destination MAC bits 31:0
     - next frame start
   * - 0x2C
     - ``HOST_IP``
     - RW
     - destination IP address
     - next frame start
   * - 0x30
     - ``HOST_PORT``
     - RW
     - destination UDP port in bits 15:0 (reset 0xC002)
     - next frame start
   * - 0x34
     - ``BOARD_IP``
     - RW
     - board IP address (reset 192.168.1.50, 0xC0A80132)
     - next received packet
   * - 0x38
     - ``MDIO``
     - RW
     - a write starts an MDIO access (bit 31 1 read, 0 write, bits 25:21 PHY,
       bits 20:16 register, bits 15:0 write data). A read gives bit 31 busy
       and bits 15:0 the last read data.
     - immediately
   * - 0x3C
     - ``SCRATCH``
     - RW
     - free for the host
     - immediately
   * - 0x40
     - ``OVERWRITE_COUNT``
     - R
     - store overwrites, one for each block whose last job ended after its
       lines had left the block-row store
     -
   * - 0x44
     - ``PACKET_COUNT``
     - R
     - vector packets handed to the MAC, counted when the packet's last word
       is handed over
     -
   * - 0x48
     - ``CLOSING_COUNT``
     - R
     - closing records handed to the MAC inside a vector packet, counted with
       that packet
     -

With search enable at 0, frames are still received, checked and written, and
each frame sends only its closing record. With stream enable at 0, no vector
packets are sent and records are discarded without counting as lost.

The stream of a frame is opened at its start only when stream enable is 1 and
the host address is set, which means that the 48-bit host MAC address
(``HOST_MAC_HI`` and ``HOST_MAC_LO`` together) and ``HOST_IP`` are both not
zero. A frame that starts without a host address is handled like one with
stream enable at 0. Since a core reset clears the host address and leaves
stream enable at 1, no vector packet leaves after a reset until you have
written the MAC and IP address, and the first frame that starts after both
writes is the first one sent. Bit 6 of ``STATUS`` shows whether the address is
set now. Writing the address to 0 stops the stream at the next frame start.

A write to ``MDIO`` while bit 31 reads busy is ignored, so you must poll busy
before starting the next access. Because the vector stream reads ``CONTROL``
and the host address registers only at a frame start, every packet of one
frame goes to one destination.

``FRAME_COUNT``, ``BROKEN_COUNT`` and ``LAST_LATENCY`` follow
the vector stream (its frame start events and closing records), so they can lag
the video by the frames still waiting to be searched.

Between host accesses the board reads PHY register 1 every 93 ms to keep the
link bit of ``STATUS`` current. That read also clears the PHY's latched-low
link status, so a read of register 1 through ``MDIO`` can show the link as up
after it has dropped in between.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - SRAM bank
     - writers, the coarse reader and lanes in the same cycle
     - Writers win in the order top, pyramid, rung. Then the coarse reader,
       then the lanes in round-robin order. Bursts to different banks proceed
       independently, and their relative order is free.
   * - One SRAM word
     - a write and a read in the same bank
     - Executed in issue order.
   * - Frame buffer
     - the writer of frame N + 1 and the tail reads of frame N in the same
       buffer set
     - A read of a line the writer has already passed returns no data. That
       block's records, its activity record included, are not sent and are
       counted in ``LOSS_COUNT``, and the frame's closing record gets the
       record-loss flag. A read of a line not yet passed returns the old
       picture.
   * - Searched frame
     - frame N still being searched when frame N + 1 starts
     - Frame N finishes against its own reference, and its closing record
       leaves before any packet of frame N + 1.
   * - Searched frame
     - frame N still being searched when frame N + 2 starts
     - The rest of frame N's jobs are dropped. For each result still arriving,
       every record of its block is counted in ``LOSS_COUNT`` (2 in variant A,
       6 in variant B, 1 for an activity-only result). Its closing record gets
       the record-loss flag.
   * - Dispatcher
     - an activity-only job of frame N + 1 (a frame without a reference) and
       the tail jobs of frame N
     - Frames are dispatched one at a time, so every job of frame N is
       dispatched first, and frame N's closing record leaves before any packet
       of frame N + 1. Within a frame, results come back in completion
       order.
   * - Lanes
     - several lanes free for the next job, or several results in one cycle
     - The order is free. Records keep no order between blocks.
   * - Result collector
     - a closing record queued while a block's records are being handed over
     - The collector sends a block's records back to back and takes the
       closing record only between blocks, so the closing record follows the
       block's last record.
   * - Record buffer
     - a block arriving while the buffer has room for only part of it, the
       place kept for the closing record not counted
     - The whole block is dropped, every one of its records is counted in
       ``LOSS_COUNT``, and the frame gets the record-loss flag. A later block
       that fits is kept.
   * - Activity record
     - an activity record whose block's own search read no data
     - The activity record is dropped with the rest of the block and counted
       in ``LOSS_COUNT``, although the measure itself is valid.
   * - Ethernet transmit
     - an ARP reply, a register reply and a vector packet
     - Replies go before vector packets, and a vector packet is never cut. The
       order between an ARP reply and a register reply is free.
   * - Ethernet transmit
     - a transmit reset and the packets already handed to the MAC
     - Every packet in the MAC's transmit FIFO is lost, including the one on
       the wire and one that is only partly handed over, with any closing
       record they hold. They stay counted in ``PACKET_COUNT`` and
       ``CLOSING_COUNT``, so you see the loss as a gap in the packet numbers
       or as a count above what you received.
       Packets not yet handed to the MAC are sent after the reset.
   * - Register
     - writes from two hosts
     - The last write to arrive wins.
   * - Sequence state
     - requests from two hosts
     - Both hosts share the one sequence space, so they must draw their
       numbers from one count. A host can learn the last accepted number with
       a query or from a stale reply.
   * - Sequence state
     - two requests of one host in flight, the later one arriving first
     - The later one is executed. The earlier one gets a stale reply with the
       later one's number and is not executed.
   * - ``CONTROL``, ``HOST_*``
     - a write while a frame is searched and sent
     - The new value takes effect at the next frame start.
   * - Counters
     - a read in the cycle a counter changes
     - Either value may be returned.
   * - Reset controller
     - requests for several domains
     - The order of service is free, and each requested domain is reset once.

Resets
------

The effect of resetting each clock domain alone, what every port does while
the logic behind it is in reset, and what happens when the reset ends are given
in the specification (Resets of one domain). You start a reset of one domain by
writing its bit in ``RESET``, and ``rst_n`` resets every domain.
