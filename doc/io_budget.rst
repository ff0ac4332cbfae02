Motion-estimation front end I/O timing budget
=============================================

Every external pin of the front end is timed against a clock that travels with
its data. The video bus comes with the receiver's pixel clock, each SRAM bank
gets a clock forwarded from the FPGA and returns its read data on it, and the
RGMII link forwards a clock in each direction. nextpnr times the paths inside
the device, but it does not check the pins against the parts on the board, so
the margins are worked out here by hand. Three shell parameters follow from
them (``VID_DELAY_TAPS``, ``SRAM_CAPTURE_PHASE`` and ``SRAM_READ_LATENCY``).

A margin is the time left over when every figure is at its worst, and it is
positive when the interface meets timing. All delays are in ns.

Figures
-------

Every figure that does not come from this repository is marked as assumed,
with the kind of document that must confirm it. The device figures are those
of nextpnr's ECP5 timing model for speed grade 8, which gives one corner only,
so a variation between pins is added to every pin path. The board figures
assume length-matched groups of traces. You replace an assumed figure by the
one from its source and work the margins again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ODDRX1F clock to output
     - 0.74
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - Output register clock to output
     - 1.02
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - Fabric register clock to output
     - 0.40
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - LVCMOS25 output buffer
     - 1.74 to 1.77
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - LVCMOS25 input buffer
     - 0.83 to 0.88
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - LVCMOS33 input buffer
     - 0.92 to 0.97
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - Input register setup, hold
     - 0.32, 0.26
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - IDDRX1F setup, hold
     - 0.31, 0.20
     - assumed, ECP5 data sheet (nextpnr timing model)
   * - Variation between pins, beyond the model
     - ±0.20
     - assumed, ECP5 data sheet
   * - Primary clock network, buffer to I/O cell
     - 1.5 to 2.5
     - assumed, ECP5 data sheet (nextpnr reports global networks with zero
       delay)
   * - PLL output jitter and skew between outputs
     - ±0.10
     - assumed, ECP5 data sheet
   * - Duty-cycle error of a forwarded clock
     - ±0.10
     - assumed, ECP5 data sheet
   * - DELAYG step and range
     - 0.025 a tap, 0 to 127 taps
     - assumed, ECP5 data sheet
   * - Skew within a length-matched group of traces
     - ±0.05
     - assumed, board layout

Video input
-----------

The receiver launches ``vid_d`` on the rising edge of ``vid_pclk`` (148.5 MHz,
6.734 ns). The clock enters on the bottom side, which has no clock-capable
pin, so it reaches its global buffer through general routing and then the
input registers through the primary clock network. Each luma bit
(``vid_d[19:10]``) passes a DELAYG element set to ``VID_DELAY_TAPS`` before its
input register. The clock arrives late at the registers, and the taps delay the
data by the same amount to keep the capture edge inside the data window.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Value
     - Source
   * - Receiver clock to output
     - 1.0 to 3.7
     - assumed, SDI receiver data sheet
   * - Board skew, data against clock
     - ±0.10
     - assumed, board layout
   * - Input buffers, data and clock
     - 0.92 to 0.97
     - device figures
   * - Variation between pins
     - ±0.20
     - device figures
   * - Input register setup, hold
     - 0.32, 0.26
     - device figures
   * - Pixel clock route R, input buffer to global buffer
     - from the routed design
     - routed reference build
   * - Primary clock network
     - 1.5 to 2.5
     - device figures
   * - Tap delay d
     - ``VID_DELAY_TAPS`` × 0.025
     - derived below

Counted from a rising edge at the ``vid_pclk`` pin, the data of that edge is
valid at the register input from 5.29 (3.7 + 0.1 + 0.97 + 0.2 + 0.32 with the
setup) until 8.09 (6.734 + 1.0 − 0.1 + 0.92 − 0.2 − 0.26 with the hold), a
window of 2.80 before the taps. The clock reaches the registers 2.42 + R to
3.47 + R after the pin edge, and that spread of 1.05 leaves 1.75 for the tap
delay. Capture on a rising edge needs

``R − 4.62 + 6.734·m ≤ d ≤ R − 2.87 + 6.734·m``

with m = 0 for the edge that launched the data or m = 1 for the next one.
Because d reaches only 3.175, no tap setting meets both limits on the rising
edge for R between 1.07 and 2.87. Capture on the falling edge moves the clock
half a period later and needs ``R − 1.26 ≤ d ≤ R + 0.50``, which covers that
range. The table gives the setting with the largest margin for each edge, and
the margin to the nearer limit.

.. list-table::
   :header-rows: 1

   * - R
     - Rising edge, taps (margin)
     - Falling edge, taps (margin)
   * - 0.0
     - 119 (0.86)
     - 0 (0.50)
   * - 0.5
     - 127 (0.56)
     - 5 (0.87)
   * - 1.0
     - 127 (0.06)
     - 25 (0.87)
   * - 1.5
     - none
     - 45 (0.87)
   * - 2.0
     - none
     - 65 (0.87)
   * - 2.5
     - none
     - 85 (0.87)
   * - 3.0
     - 0 (0.13)
     - 105 (0.87)
   * - 3.5
     - 0 (0.63)
     - 125 (0.87)
   * - 4.0
     - 10 (0.87)
     - 127 (0.43)
   * - 4.5
     - 30 (0.87)
     - none

The input registers take the rising edge, and ``VID_DELAY_TAPS`` is 0, which
meets timing only for R from 2.87 to 4.62. R must be read from the routed
reference build, which is variant A placed and routed with the shell in its
regions and from which ``flow/shell_lock.py`` extracts the shell lock and the
pixel clock route. R is the delay of that route from the ``vid_pclk`` input
buffer to the global buffer, as nextpnr's model gives it for the routed pips.
Every later build applies the same route, so one figure holds for both
variants. Until R is read, the video input is not shown to meet timing.

SRAM banks
----------

Each bank runs at 150 MHz (6.667). ``sram_clk`` drives the controller and the
bank's pins, and ``s?_clk`` is forwarded from an ODDRX1F with D0 = 1 and D1 = 0,
so it leaves in phase with ``sram_clk``. Address and control leave from output
registers on ``sram_clk``. Write data and their output enables leave from fabric
registers (``out_q`` and ``hiz_q`` in ``me_sram_io``), because the I/O logic of
a data pin holds the capture register on the other clock. Every data pin has its
own pair, which ``flow/floorplan.py`` places in the free slice nearest the pad,
two tiles away, and ``hiz_q`` drives the pad's tristate input with no logic
between. Read data are caught in the input registers on the capture clock (PLL 1
CLKOS2 at ``SRAM_CAPTURE_PHASE``), and the controller's transfer register takes
them on the next ``sram_clk`` edge. The forwarded clock, the outputs and the
capture registers hang on the same PLL and the same kind of clock network, so
the network delay drops out of every path below.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Value
     - Source
   * - SRAM clock to data valid
     - 3.5 at most
     - assumed, SRAM data sheet (166 MHz speed bin)
   * - SRAM data hold after clock
     - 1.5 at least
     - assumed, SRAM data sheet (166 MHz speed bin)
   * - SRAM setup of address, control and data
     - 1.5
     - assumed, SRAM data sheet (166 MHz speed bin)
   * - SRAM hold of address, control and data
     - 0.5
     - assumed, SRAM data sheet (166 MHz speed bin)
   * - Board trace, each way
     - 0.5 ± 0.05
     - assumed, board layout
   * - Forwarded clock at the pin, after ``sram_clk``
     - 2.28 to 2.71
     - device figures (ODDRX1F, output buffer, variation)
   * - Address and control at the pin
     - 2.56 to 2.99
     - device figures (output register, output buffer, variation)
   * - Write data at the pin
     - 2.14 + r to 2.57 + r
     - device figures, with r the route from ``out_q`` to its pad in the
       routed reference build
   * - Input buffer, capture register
     - 0.83 to 0.88, setup 0.32, hold 0.26
     - device figures
   * - Jitter and skew of the sram and capture clocks
     - ±0.10
     - device figures

The edges below are ``sram_clk`` edges at the I/O cells. Edge n loads the
controller's issue register, the output registers put the address on the pins
at edge n + 1, and the SRAM samples it at its clock edge k, which the FPGA
launches at edge n + 2.

Address and control
~~~~~~~~~~~~~~~~~~~

At the SRAM an address changes 0.25 to 0.31 after the forwarded clock edge
launched with it, or −0.20 to 0.76 with the variations and the board skew. The SRAM samples it
at the next edge with a setup margin of 4.31. The old address must still hold
0.5 after the edge launched with the new one, which gives a hold margin of
−0.80. Address and control therefore do not meet hold with the clock forwarded
in phase. Forwarding it inverted (D0 = 0, D1 = 1) would give 0.97 of setup and
2.53 of hold, but it moves every SRAM edge half a cycle earlier, and the read
and write derivations below would then have to be worked again.

Read data
~~~~~~~~~

The SRAM drives read data from its edge k + 1 until just after k + 2. Counted
from FPGA edge n + 3, which launches k + 1, the data is valid at the capture
register from 8.39 (2.71 + 0.55 + 3.5 + 0.55 + 0.88 + 0.2). Counted from edge
n + 4, it is valid until 5.31 (2.28 + 0.45 + 1.5 + 0.45 + 0.83 − 0.2). With the
register's setup and hold and the clock jitter, the capture edge must fall
between 2.14 and 4.95 after edge n + 4, which is 116° to 267° of the SRAM clock,
centred at 192°.

.. list-table::
   :header-rows: 1

   * - ``SRAM_CAPTURE_PHASE``
     - Setup margin
     - Hold margin
   * - 180
     - 1.19
     - 1.62
   * - 195
     - 1.47
     - 1.34

180° meets timing and stays. The capture edge then falls half a cycle after
edge n + 4, and the transfer register takes the word at edge n + 5, which
leaves 3.33 for the path from the capture register to the transfer register.
``SRAM_READ_LATENCY`` counts from the issue register at edge n to the transfer
register at edge n + 5, so the board needs ``SRAM_READ_LATENCY = 5``.

Note that the default of 4 captures half a cycle after edge n + 3, which is
5.48 before the data is valid on the board. It suits the SRAM model of the
top-level testbench, which has no delays and drives the data from the
forwarded edge itself.

Write data
~~~~~~~~~~

Write data leave ``out_q`` at edge n + 3 and are taken at the SRAM edge k + 2,
which the FPGA launches at edge n + 4. With r the routed delay from ``out_q`` to
its pad, the setup margin is 4.88 − r and the hold margin is r − 1.47, so every
data pin needs r between 1.47 and 4.88. The output enables (``hiz_q``), which
hand the bus over between read data and write data, take the same kind of route.

r is the route alone. nextpnr's net timings give the arrival at the pad, which
includes the register's clock to output (0.33 to 0.40), so you take that off
before comparing.

Because both registers sit next to their pad, r is short and nearly the same on
every pin. In variant A routed at 8eb434c without the shell regions, the 32 data
pins whose ``out_q`` happened to lie two or three tiles from the pad had r from
0.57 to 1.22. Write data are therefore expected to fail hold by 0.25 to 0.90,
as address and control do. r must still be read from the routed reference build
for every data pin.

RGMII transmit
--------------

``eth_txc`` and ``eth_txd``, ``eth_tx_ctl`` leave from ODDRX1F cells on the
125 MHz transmit clock, so the clock is edge-aligned with its data at the pins.
The PHY adds its own transmit clock delay (RGMII-ID) to centre the clock. A bit
lasts 4.0.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Value
     - Source
   * - Skew between clock and data at the PHY
     - ±0.25
     - device figures (variation between pins) and board skew
   * - Duty-cycle error of ``eth_txc``
     - ±0.10
     - device figures
   * - PHY internal transmit clock delay
     - 1.5 to 2.5
     - assumed, PHY data sheet
   * - PHY setup and hold around its delayed clock
     - 1.0, 1.0
     - assumed, PHY data sheet (RGMII receiver figures)

The setup margin is 1.5 − 0.25 − 1.0 = 0.25, and the hold margin is
4.0 − 0.1 − 2.5 − 0.25 − 1.0 = 0.15.

RGMII receive
-------------

The PHY drives ``eth_rxd`` and ``eth_rx_ctl`` with ``eth_rxc`` delayed by its
own receive clock delay. ``eth_rxc`` enters on a primary clock pin (H2) and
reaches the IDDRX1F cells through the primary clock network, while the data go
straight from their input buffers to the IDDRX1F cells with no delay element.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Value
     - Source
   * - Data valid before and after each ``eth_rxc`` edge at the PHY pins
     - 1.2, 1.2
     - assumed, PHY data sheet (RGMII-ID output)
   * - Board skew
     - ±0.05
     - assumed, board layout
   * - Variation between pins
     - ±0.20
     - device figures
   * - Clock later than data at the IDDRX1F (network and buffers)
     - 1.45 to 2.55
     - device figures
   * - IDDRX1F setup, hold
     - 0.31, 0.20
     - device figures
   * - Skew of the data against ``eth_rxc`` with the receive delay off
     - ±0.5
     - assumed, PHY data sheet
   * - Duty cycle of ``eth_rxc``
     - 45% to 55%
     - assumed, PHY data sheet

The clock network delay adds to the PHY's delay. The setup margin is
1.2 − 0.05 − 0.2 + 1.45 − 0.31 = 2.09, and the hold margin is
1.2 − 0.05 − 0.2 − 2.55 − 0.20 = −1.80, so the receive path does not meet hold
with the PHY's receive delay on. With that delay off, the data are edge-aligned
within ±0.5 at the PHY pins, and the clock network alone moves the capture
into the bit. With a bit of 3.6 at least (45% duty cycle) the margins are then
0.39 of setup and 0.10 of hold. DELAYG elements on the receive
data are the other way to close it. Both need the clock network figure from the
ECP5 data sheet before they can be settled.

Results
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Setup margin
     - Hold margin
     - Result
   * - Video input
     - tap window of 1.75
     - depends on R
     - depends on R
     - open until R is read
   * - SRAM address and control
     - at the SRAM
     - 4.31
     - −0.80
     - fails hold
   * - SRAM read data
     - capture at 180°, latency 5
     - 1.19
     - 1.62
     - meets
   * - SRAM write data
     - at the SRAM
     - 4.88 − r
     - r − 1.47
     - expected to fail hold, open until r is read
   * - RGMII transmit
     - at the PHY
     - 0.25
     - 0.15
     - meets
   * - RGMII receive, PHY delay on
     - at the IDDRX1F
     - 2.09
     - −1.80
     - fails hold

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value in the RTL
     - Value from this budget
   * - ``VID_DELAY_TAPS``
     - 0
     - from R, by the tap table
   * - ``SRAM_CAPTURE_PHASE``
     - 180
     - 180
   * - ``SRAM_READ_LATENCY``
     - 4
     - 5

The budget does not cover the bus hand-over between an SRAM read and the write
that follows it, because it needs the SRAM's output enable and disable times
and the routed delays of ``hiz_q``. MDIO runs at 2.25 MHz with more than 200 of
setup and hold on each side and is not worked out. Only one device corner is
modelled, and no figure here was measured on a board.
