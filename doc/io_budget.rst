Motion-estimation front end I/O timing budget
=============================================

Every external pin of the front end is timed against a clock that travels with
its data. The video bus comes with the receiver's pixel clock, each SRAM bank
gets a clock forwarded from the FPGA and returns its read data on it, and the
RGMII link forwards a clock in each direction. nextpnr times the paths inside
the device, but it does not check the pins against the parts on the board, so
the margins are worked out here by hand. Four shell parameters follow from
them (``VID_DELAY_TAPS``, ``SRAM_CLOCK_PHASE``, ``SRAM_READ_LATENCY`` and
``ETH_RX_DELAY_TAPS``).

Every register that meets a pin sits in the pin's I/O cell, so the margins
below use the I/O cell figures alone and do not depend on placement. The
exceptions are the MDIO output enable, a fabric register next to its pad that
changes at 2.25 MHz, and the LED, which is not timed. The specification lists the I/O cells in its section
Pins and banks.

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
   * - Output enable of an output buffer, as its data path
     - 1.74 to 1.77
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
   * - MDIO from the PHY after MDC rises, and MDIO setup and hold at the PHY
     - 0 to 300, and 10, 10
     - IEEE 802.3 clause 22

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
   * - Pixel clock high time, 40 % to 60 % of the period
     - 2.694 to 4.040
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
edge for R between 1.07 and 2.87. These limits do not depend on the duty
cycle, because the data are launched and captured on rising edges.

Capture on the falling edge moves the clock later by the high time, which
enters the two limits at opposite ends. The hold limit takes the longest high
time (4.040) and the setup limit the shortest (2.694), and their spread of
1.346 comes off the window. The falling edge needs

``R − 0.58 ≤ d ≤ R − 0.18``

which leaves 0.407 for d, against 1.754 if the clock were high for exactly
half the period. A setting meets it for R from 0.18 to 3.75, which covers the
range that the rising edge misses. The table gives the setting with the largest
margin for each edge, and the margin to the nearer limit.

.. list-table::
   :header-rows: 1

   * - R
     - Rising edge, taps (margin)
     - Falling edge, taps (margin)
   * - 0.0
     - 119 (0.86)
     - none
   * - 0.5
     - 127 (0.56)
     - 5 (0.20)
   * - 1.0
     - 127 (0.06)
     - 25 (0.20)
   * - 1.5
     - none
     - 45 (0.20)
   * - 2.0
     - none
     - 65 (0.20)
   * - 2.5
     - none
     - 85 (0.20)
   * - 3.0
     - 0 (0.13)
     - 105 (0.20)
   * - 3.5
     - 0 (0.63)
     - 125 (0.20)
   * - 4.0
     - 10 (0.87)
     - none
   * - 4.5
     - 30 (0.87)
     - none

The luma bits are captured on the falling edge. Each pin's I/O cell holds an
IDDRX1F behind its delay element, and the shell takes its falling-edge sample
(Q1), which the cell hands to the rising edge of the pixel clock inside the
I/O cell, so no fabric path is added. ``VID_DELAY_TAPS`` is 65 (d = 1.625),
which meets the falling-edge window for R from 1.801 to 2.209.

Pixel clock route
~~~~~~~~~~~~~~~~~

R is the delay of the route from the ``vid_pclk`` input buffer to its global
buffer, as nextpnr's model gives it for the routed pips. The route is held in
the shell lock and bound before routing in every build of both variants
(Motion-estimation front end floorplan, Shared shell placement), so R is the
same in every build. The locked route was taken from variant A, seed 1, routed
on the shell lock at 61d39c8. It runs from the pad at X107/Y95 west along row
94 on six hex and four single wires to a clock input of tile X61/Y94, and from
there through the bottom-left clock mux to the global buffer BDCC0 at X67/Y95.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Pips from the pad to the global buffer
     - 17
   * - R
     - 1.998
   * - Falling-edge window for d
     - 1.414 to 1.822
   * - Best setting for this R, and its margin
     - 65 taps (d = 1.625), 0.197
   * - Settings that meet the window
     - 57 to 72 taps
   * - d at 71 taps (release-1.0 shell), and its margin to the upper limit
     - 1.775, 0.047

The shell uses 65 taps, which centre the capture edge in the window. The 71
taps of the release-1.0 shell still meet it, but with 0.047 instead of the
0.720 they had when the high time was taken as half the period.

Before the route was locked, each build routed the pixel clock for itself, and
R ranged from 1.998 to 3.366 between builds. With the high time taken as half
the period, the margin at 71 taps then ranged from −0.334 (variant B seed 4 at
46fc9bd) to 0.720 (``runs/pnr-46fc9bd.md``, ``runs/release-1.0.md``). One tap
setting now covers only 0.41 of R, so the window is met in every build only
because the route is locked.

``flow/video_taps.py`` still reads R from every routed build and checks the
delay setting of its netlist against the window. It prints R, the best setting
on each edge and the margin of the built setting on the falling edge, and fails
the build when the setting misses the window or when the design holds no such
route. The shell check fails a build whose route differs from the lock by any
wire or pip. The video input meets timing in a build whose ``video_taps.log``
and shell check pass.

SRAM banks
----------

Each bank runs at 150 MHz (6.667). ``sram_clk`` (PLL 1 CLKOS) drives the
controller and every register at the bank's pins: the output registers of
address and control, and on each data pin an output register, a tristate
register and the input register that catches read data. ``s?_clk`` is
forwarded from an ODDRX1F with D0 = 1 and D1 = 0, clocked by PLL 1 CLKOS2 at
``SRAM_CLOCK_PHASE`` degrees after ``sram_clk``. Both clocks come from the same
PLL over the same kind of primary clock network, so the network delay drops out
of every path below and only the skew between the two PLL outputs remains. An
I/O cell has one clock for all its registers, which is why read data are caught
on ``sram_clk`` and the forwarded clock carries the phase.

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
   * - Forwarded clock at the pin, after its CLKOS2 edge
     - 2.28 to 2.71
     - device figures (ODDRX1F, output buffer, variation)
   * - Address, control and write data at the pin, after ``sram_clk``
     - 2.56 to 2.99
     - device figures (output register, output buffer, variation)
   * - Input buffer, input register
     - 0.83 to 0.88, setup 0.32, hold 0.26
     - device figures
   * - Skew between ``sram_clk`` and the forwarded clock
     - ±0.10
     - device figures

In what follows φ is the forwarded clock's delay after ``sram_clk``
(``SRAM_CLOCK_PHASE`` / 360 × 6.667), and the edges are ``sram_clk`` edges at
the I/O cells. Edge n loads the controller's issue register, the I/O cell puts
the address on the pins at edge n + 1, and the SRAM samples it at its clock
edge k, which the FPGA launches φ after edge n + 1.

Address and control
~~~~~~~~~~~~~~~~~~~

With φ = 0, an address reaches the SRAM 0.25 to 0.31 after the clock edge
launched with it, or −0.20 to 0.76 with the variations and the board skew. The
edge launched φ after edge n + 1 therefore sees the address of edge n + 1 with
a setup margin of φ − 0.76 − 1.5 − 0.1 = φ − 2.36. The address of edge n + 2
replaces it 6.667 − φ − 0.20 after that SRAM edge, which leaves a hold margin
of 5.87 − φ.

With the clock forwarded in phase (φ = 0) the SRAM samples at edge n + 2 with
a setup margin of 4.31 and a hold margin of −0.80, which is why the clock now
leaves late.

Read data
~~~~~~~~~

The SRAM drives read data from its edge k + 1 until just after k + 2. The data
is valid at the input register from 8.39 after the FPGA launches edge k + 1
(2.71 + 0.55 + 3.5 + 0.55 + 0.88 + 0.2), and it stays valid until 5.31 after
the FPGA launches edge k + 2 (2.28 + 0.45 + 1.5 + 0.45 + 0.83 − 0.2). Edge
k + 1 is launched φ after edge n + 2, so counted from ``sram_clk`` edge n + 4
the input register sees valid data from φ − 4.94 to φ − 1.36. With its setup,
hold and the skew, the edge n + 4 itself catches the word with a setup margin
of 4.52 − φ and a hold margin of φ − 1.72.

Write data
~~~~~~~~~~

Write data and their enables leave the I/O cells at edge n + 3 and are taken
at the SRAM edge k + 2, which the FPGA launches φ after edge n + 3. That is the
relation of address and control, so the margins are the same, φ − 2.36 for
setup and 5.87 − φ for hold. They no longer depend on a routed delay.

Clock phase
~~~~~~~~~~~

Every margin above is positive for φ from 2.36 to 4.52 (128° to 244°), and the
smallest is largest at 186°. The PLL moves CLKOS2 in steps of 15°, and the table
gives the steps near the middle. ``SRAM_CLOCK_PHASE`` is 180.

.. list-table::
   :header-rows: 1

   * - ``SRAM_CLOCK_PHASE``
     - Address, control and write data, setup and hold
     - Read data, setup and hold
   * - 150
     - 0.42, 3.09
     - 1.75, 1.06
   * - 165
     - 0.70, 2.81
     - 1.47, 1.34
   * - 180
     - 0.97, 2.53
     - 1.19, 1.62
   * - 195
     - 1.25, 2.26
     - 0.91, 1.89
   * - 210
     - 1.53, 1.98
     - 0.63, 2.17

When a figure is replaced by its data-sheet value, you work φ out again and
choose the step with the largest smallest margin.

Read latency
~~~~~~~~~~~~

The input register catches the word at edge n + 4, and the controller's
transfer register takes it at edge n + 5. ``SRAM_READ_LATENCY`` counts from the
issue register to the transfer register, so it is 5. That is the count the
previous capture clock at 180° also needed, because the forwarded clock moves
the SRAM's edges half a cycle later by as much as the capture edge moved
earlier.

The SRAM model of the testbenches drives read data from 8.39 after edge k + 1
until 5.31 after edge k + 2 of its clock pin, the worst case above with the
FPGA's buffers and the board in both directions. Only a latency of 5 passes the
SRAM controller bench with it, and 4 and 6 fail.

Bus hand-over
~~~~~~~~~~~~~

A write issued at edge n + 1 right after a read issued at edge n releases the
tristate registers at edge n + 4, the edge that catches the read word. The
FPGA drives its pad from 2.56 after that edge, so the read word is caught with
more than 2.5 to spare. At the SRAM the FPGA's drive arrives 3.01 after edge
n + 4 at the earliest, while edge k + 2 reaches the SRAM at most 0.03 after it
(φ = 3.333). The SRAM must therefore release the bus within 2.98 of its edge
k + 2. That is the SRAM's clock to high impedance, which the assumed figures do
not give, so the hand-over is not shown to be free of overlap.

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
own receive clock delay (RGMII-ID). ``eth_rxc`` enters on a primary clock pin
(H2) and reaches the IDDRX1F cells through the primary clock network. Each data
input passes a DELAYG element set to ``ETH_RX_DELAY_TAPS`` in its I/O cell
before the IDDRX1F.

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
   * - Tap delay d
     - ``ETH_RX_DELAY_TAPS`` × 0.025
     - derived below
   * - Skew of the data against ``eth_rxc`` with the receive delay off
     - ±0.5
     - assumed, PHY data sheet
   * - Duty cycle of ``eth_rxc``
     - 45% to 55%
     - assumed, PHY data sheet

The clock network delay adds to the PHY's delay, so the data need a delay of
their own. The setup margin is 1.2 − 0.05 − 0.2 + 1.45 − 0.31 − d = 2.09 − d,
and the hold margin is 1.2 − 0.05 − 0.2 − 2.55 − 0.20 + d = d − 1.80. Taps
from 72 to 83 meet both, and ``ETH_RX_DELAY_TAPS`` is 78 (d = 1.95), which
leaves 0.14 of setup and 0.15 of hold. Without the delay the hold margin is
−1.80.

Note that 78 taps make the margins depend on the tap step. A tap 10% longer
than assumed adds 0.2 and breaks setup. If the ECP5 data sheet gives the tap
step a wide range, switch the PHY's receive delay off (RGMII-TXID) and set
``ETH_RX_DELAY_TAPS`` to 6. The data then arrive edge-aligned within ±0.5, the
clock network alone moves the capture into the bit, and with a bit of 3.6 at
least the margins are 0.39 − d of setup and 0.10 + d of hold, which is 0.24 and
0.25 at 6 taps.

MDIO
----

The core's MDIO master (``me_mdio``) runs on the 90 MHz core clock and turns
MDC over every 20 cycles, which gives 2.25 MHz and a half period of 222.2.
``eth_mdc`` and ``eth_mdio`` leave from I/O cell output registers on the same
core clock edge, and the MDIO input register in the I/O cell feeds the core
through three more registers. Because everything is counted in core cycles,
the margins are large and are worked out once here.

The master changes MDIO as MDC falls. At the PHY, MDC and MDIO differ by at most
0.45 (variation between pins and board skew), so MDIO is set up 222.2 − 0.45 −
10 = 211.8 before MDC rises and held 211.8 after it. The output enable leaves a
fabric register on the same edge, and its route of a few ns does not matter at
this rate.

The master samples read data when its MDC register rises, from a pad value that
the I/O cell caught four core cycles (44.4) earlier, and MDC reaches the PHY
14.1 to 14.7 after that core edge (one cycle to the I/O cell, the output
register and buffer, the trace). The PHY drives MDIO 0 to 300 after the
previous MDC rise, 444.4 earlier, and its data take 0.45 to 0.55 of trace and
0.63 to 1.08 of input buffer and variation. The setup margin is 83.4 and the
hold margin 59.4.

Results
-------

The table gives the margins of the design at efea9df and, for comparison,
those of 088fc14, which forwarded the SRAM clock in phase, caught read data on
a capture clock and took RGMII receive data without a delay. The video row
gives the shell's present tap setting on the locked pixel clock route.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, hold at 088fc14
     - Setup, hold at efea9df
     - Result
   * - Video input
     - depend on R
     - 0.197 on the nearer side with 65 taps on the falling edge and a pixel clock high for 40 % to 60 % of the period, on the locked pixel clock route (R = 1.998)
     - meets with the locked route's R; every routed run at 664da8f and 8b19444 has it and leaves 0.197 at 65 taps (``runs/pnr-664da8f.md``, ``runs/pnr-8b19444.md``), and every routed run checks its own R (``flow/video_taps.py``). With the high time taken as half the period and 71 taps, the routed runs at e894b1d left 0.173 to 0.720 and variant B seed 4 at 46fc9bd missed by 0.334 (R = 3.366)
   * - SRAM address and control
     - 4.31, −0.80
     - 0.97, 2.53
     - meets
   * - SRAM read data
     - 1.19, 1.62 at latency 5, while the RTL default was 4
     - 1.19, 1.62 at latency 5
     - meets
   * - SRAM write data and enables
     - 4.88 − r, r − 1.47, expected to fail hold
     - 0.97, 2.53
     - meets
   * - SRAM bus hand-over after a read
     - not covered
     - needs a clock to high impedance of at most 2.98
     - open until the SRAM data sheet is read
   * - RGMII transmit
     - 0.25, 0.15
     - 0.25, 0.15
     - meets
   * - RGMII receive
     - 2.09, −1.80
     - 0.14, 0.15 at 78 taps
     - meets
   * - MDIO write
     - not worked out
     - 211.8, 211.8
     - meets
   * - MDIO read
     - not worked out
     - 83.4, 59.4
     - meets

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value in the RTL
     - Value from this budget
   * - ``VID_DELAY_TAPS``
     - 65, falling edge
     - 65 on the falling edge for the locked R of 1.998, and any setting from 57 to 72 meets
   * - ``SRAM_CLOCK_PHASE``
     - 180
     - 180
   * - ``SRAM_READ_LATENCY``
     - 5
     - 5
   * - ``ETH_RX_DELAY_TAPS``
     - 78
     - 78 with the PHY's receive delay on, 6 with it off

Every margin here comes from the figures above and none from a routed design,
because nextpnr 0.11.1 times neither the pins nor the delay elements. With
every pin register in its I/O cell, the pixel clock route of the video input is
the only routed delay that enters them, and it is locked. Only one
device corner is modelled, and no figure here was measured on a board.
