Motion-estimation front end clock and reset plan
================================================

The front end runs in six clock domains. Three clocks come from pins: the 25 MHz
oscillator, the receiver's pixel clock and the PHY's receive clock. Two PLLs
take the oscillator and make the core, SRAM and Ethernet transmit clocks, and
a second SRAM clock at a fixed phase that is forwarded to the SRAMs. No clock
is divided in the fabric, and slower rates such as MDC are made with clock
enables. One reset controller on the oscillator clock resets each of the five
other domains on its own, and closes the clock crossings toward a domain while
that domain is in reset.

The PLL settings below are those of ``rtl/shell/me_pll.sv`` as
``rtl/shell/me_shell.sv`` sets them at commit 3e99755.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Source
     - Frequency
     - Period
     - Logic
   * - ref
     - ``osc_25m``
     - 25 MHz
     - 40 ns
     - reset controller and clock watchdogs
   * - pixel
     - ``vid_pclk``, stops when the receiver loses lock
     - 148.5 MHz
     - 6.73 ns
     - video capture and the write side of the video FIFO
   * - core
     - PLL 1 CLKOP
     - 90 MHz
     - 11.11 ns
     - the core and the core side of every shell FIFO
   * - sram
     - PLL 1 CLKOS
     - 150 MHz
     - 6.67 ns
     - the three SRAM controllers and their pins
   * - sram forward
     - PLL 1 CLKOS2
     - 150 MHz, 180° after sram
     - 6.67 ns
     - the output DDR cells of ``s?_clk`` only
   * - etx
     - PLL 2 CLKOP
     - 125 MHz
     - 8 ns
     - MAC transmit
   * - erx
     - ``eth_rxc``
     - 125 MHz
     - 8 ns
     - MAC receive

The forwarded SRAM clock drives no logic, so it needs no reset. Every SRAM
address, control, write-data, enable and read-data register sits in the I/O
cell of its pin on ``sram_clk``. The clocks that leave the device (``s?_clk``
and ``eth_txc``) are forwarded through output DDR cells, and their margins are
in the Motion-estimation front end I/O timing budget.

PLL settings
------------

Both PLLs take the oscillator and feed back from CLKOP, so the output of CLKOP
is the input frequency times ``CLKFB_DIV / CLKI_DIV``, and the VCO runs at that
output times ``CLKOP_DIV``. Each output counts its phase from the same coarse
step as CLKOP (``CPHASE`` = ``CLKOP_DIV / 2`` VCO cycles, rounded down), so CLKOS
is in phase with CLKOP and CLKOS2 is delayed by ``SRAM_CLOCK_PHASE``.

.. list-table::
   :header-rows: 1

   * - Setting
     - PLL 1
     - PLL 2
     - Limit
   * - Input
     - 25 MHz
     - 25 MHz
     - 8 to 400 MHz
   * - ``CLKI_DIV``, phase detector
     - 5, 5 MHz
     - 1, 25 MHz
     - 3.125 to 400 MHz
   * - ``CLKFB_DIV``
     - 18
     - 5
     -
   * - ``CLKOP_DIV``, VCO
     - 5, 450 MHz
     - 5, 625 MHz
     - 400 to 800 MHz
   * - CLKOP
     - 90 MHz, ``CPHASE`` 2, ``FPHASE`` 0
     - 125 MHz, ``CPHASE`` 2, ``FPHASE`` 0
     - 10 to 400 MHz
   * - CLKOS
     - ÷ 3, 150 MHz, ``CPHASE`` 2, ``FPHASE`` 0
     - off
     - 10 to 400 MHz
   * - CLKOS2
     - ÷ 3, 150 MHz, ``CPHASE`` 3, ``FPHASE`` 4
     - off
     - 10 to 400 MHz
   * - CLKOS3
     - off
     - off
     -

CLKOS2 is 1.5 VCO cycles (12 eighth steps of 0.278 ns, 3.333 ns) behind CLKOS,
which is 180° of the SRAM clock and the default of ``SRAM_CLOCK_PHASE``. One
eighth step is 15° at 150 MHz, so the parameter must be a multiple of 15, and
``me_pll`` stops elaboration otherwise. ``me_top`` does not override the
default. The I/O timing budget sets the value for a board, and a new value
changes only ``CLKOS2_CPHASE`` and ``CLKOS2_FPHASE``.

Every frequency is inside its limit. The VCO of PLL 1 has the least margin,
50 MHz above its floor. The limits are those of Project Trellis's ``ecppll``
(``libtrellis/tools/ecppll.cpp``). A public summary of the sysCLOCK PLL timing
table of the ECP5 data sheet (Project F, ECP5 FPGA Clock Generation) gives the
same input and VCO ranges and an output floor of 3.125 MHz. The Lattice data
sheet itself was not read. In the
routed variant A of ``runs/pnr-8d06053.md``, PLL 1 sits at the upper-left PLL
site and PLL 2 at the upper right, and the routed netlist carries the dividers
and phases of this table, with CLKOS2 then used as a capture clock for the
read data. No build at 3e99755 was placed or routed for this document.

Reset controller
----------------

Every reset is synchronous to its own clock, except that each domain's reset
synchronizer (``me_sync_reset``) asserts at once, so a domain whose clock has
stopped is already in reset at its first edge back. That is safe because the
whole domain is reset together. A port reset enters a domain that keeps
running, so it passes two flip-flops on that domain's clock and both asserts and
releases at an edge of it, and every load in the domain takes its rise at the
same edge. The reference domain has
no reset. Its registers start from the values loaded at configuration, which
put every other domain in reset, so the board needs no reset pulse at power-up.

.. list-table::
   :header-rows: 1

   * - Request
     - Synchronizer
     - Domains
   * - ``rst_n`` low
     - two flip-flops on the reference clock
     - all five
   * - a bit of ``RESET`` (Motion-estimation front end interface, Registers)
     - pulse synchronizer, core to reference clock
     - its own domain
   * - PLL 1 unlocked
     - two flip-flops on the reference clock
     - core, sram
   * - PLL 2 unlocked
     - two flip-flops on the reference clock
     - etx
   * - ``vid_lock`` low
     - two flip-flops on the reference clock
     - pixel
   * - a clock stopped (no toggle of its divide-by-32 for 16 reference
       cycles, about 0.7 µs)
     - two flip-flops on the divider's top bit
     - its own domain

For a reset of domain D, the controller first asserts the port resets of D's
neighbours, which close their sides of each crossing toward D. It then asserts
D's reset, releases it once the release condition below holds, and finally
releases the neighbours' port resets. Each step waits for an acknowledge
synchronized back to the reference clock. Requests that arrive while a
sequence runs are served after it in no fixed order, and each requested domain
is reset once.

A copy of a domain reset is a kept flip-flop in the logic it resets, so that
one synchronizer output does not drive loads on several sides of the device.
Every copy is fed in the same cycle. A copy of ``rst | prst`` (an OR copy) is
one flip-flop with the domain reset on its synchronous set and the port reset
on its data input (``me_reset_copy``), so no OR gate can be shared between
banks.

.. list-table::
   :header-rows: 1

   * - Domain
     - Released when
     - Copies of the domain reset
   * - pixel
     - 4,096 reference cycles (163.84 µs) after the last cause cleared, with
       the pixel clock running and the receiver locked
     - three OR copies in the video input (line and frame timing, entry
       register, FIFO write side)
   * - sram
     - 64 reference cycles (2.56 µs) after the last cause cleared
     - four OR copies in each SRAM controller (FIFO sides, command sequencer,
       read return, I/O registers)
   * - etx
     - 64 reference cycles (2.56 µs)
     - none, an OR gate in the MAC
   * - erx
     - 64 reference cycles (2.56 µs)
     - none, an OR gate in the MAC
   * - core
     - 64 reference cycles (2.56 µs)
     - a registered copy for each of the 24 core units; in each SRAM
       controller and in the video input, a registered copy of the core reset
       and of its port reset, and OR copies for the FIFO side (two in each
       controller, one in the video input)

The whole core and the core sides of the shell therefore leave reset in one
core cycle.

How long a reset lasts
~~~~~~~~~~~~~~~~~~~~~~

The release conditions are parameters of ``me_reset_ctrl``. The times below
come from a simulation of ``me_reset_ctrl`` alone in Icarus Verilog at commit
3e99755, with nominal clocks and the PLL locks and receiver lock driven by the
bench. That bench is not part of the repository, and no hardware was measured.

.. list-table::
   :header-rows: 1

   * - Cause
     - Domains in reset
     - Reset lasts
   * - ``rst_n`` low, or the end of configuration
     - all five
     - while the pin is low, then about 2.7 µs (sram, etx, erx, core) and
       164 µs (pixel) once the PLLs are locked and the receiver has lock
   * - PLL 1 loses lock
     - core, sram
     - while unlocked, then about 2.7 µs
   * - PLL 2 loses lock
     - etx
     - while unlocked, then about 2.7 µs
   * - ``vid_lock`` low or the pixel clock stops
     - pixel
     - while the cause lasts, then 164 µs of steady pixel clock
   * - a bit of ``RESET``
     - its domain
     - about 0.15 µs (three to four reference cycles), with the neighbours'
       ports closed for about 0.4 µs around it

Neighbours
~~~~~~~~~~

A domain reset does not reach into another domain. Instead the controller
asserts port resets on the far side of every crossing that touches the domain,
and they reset the logic that serves those crossings. What each domain's reset
does to the frames in flight, and what the ports show meanwhile, is given in
the Motion-estimation front end specification (Resets of one domain). The
crossings themselves are listed in the specification (Clock-domain
crossings).

.. list-table::
   :header-rows: 1

   * - Reset of
     - Port resets asserted
     - Crossing sides held in reset
   * - pixel
     - ``core_prst[0]`` (core clock)
     - read side of the video FIFO
   * - sram
     - ``core_prst[1]`` (core clock)
     - core sides of the three command, write-data and read-return FIFOs and
       the count of owed write beats, and ``sram_epoch`` counts the reset
   * - etx
     - ``core_prst[2]`` (core clock)
     - write side of the transmit frame FIFO
   * - erx
     - ``core_prst[3]`` (core clock)
     - read side of the receive frame FIFO
   * - core
     - ``pix_prst``, ``sram_prst``, ``etx_prst``, ``erx_prst`` (each on its
       own clock)
     - the far side of every core crossing: the video input's timing, entry
       register and FIFO write side, the SRAM controllers' FIFO sides,
       sequencers, read return and pins, and the MAC's transmitter and
       receiver with their FIFO sides

The reference domain's crossings (the lock and clock-running synchronizers,
the reset requests and acknowledges) are never closed, because that domain is
never reset.

Board notes
-----------

The LPF sets no pull mode on ``rst_n``, so the board must hold it high with its
own pull-up. The input is not debounced. A bounce after the release starts the
whole sequence again, which only delays the start.

The pixel domain leaves reset 164 µs after the receiver reports lock with a
running clock, and the video input then waits for the next frame start.
