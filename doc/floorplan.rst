Motion-estimation front end floorplan
=====================================

The shell sits in four strips along the edges of the LFE5U-85F, each next to
the pins it serves, and the core has the centre. The strips are rectangular
nextpnr regions that ``flow/floorplan.py`` creates before placement. Every
fabric cell of the shell (LUT, flip-flop, RAM write port) whose slice group
lies in one region is constrained to that region, and the registers that drive
a pad are bound to a slice next to their pad. The shell is the same netlist in
both variants (``flow/synth.sh``), so its cell names and its floorplan are the
same too.

The device is a grid of 127 × 96 tiles, with x from 0 to 126 left to right and
y from 0 to 95 top to bottom. The pads are in the outer rows and columns. Rows
1 and 94 and columns 1 and 125 hold no logic tiles, and rows 10, 34 and 58
hold multipliers and rows 22, 46, 70 and 82 block RAMs. The regions and rules
below are those of ``flow/floorplan.py`` and ``flow/shell_lock.py`` at commit
591a372, which added the ``shell.g_luma`` side to those of 8dd21bc.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Logic tiles
     - LUT4 sites
     - Holds
   * - ``shell_top``
     - 1 to 125
     - 1 to 9
     - 984
     - 7,872
     - SRAM controller A (``shell.g_bank[0].``) and every shell cell that no
       other side claims, among them the reset controller
   * - ``shell_bottom``
     - 1 to 125
     - 86 to 94
     - 984
     - 7,872
     - video input (``shell.video``) and the luma capture cells
       (``shell.g_luma``)
   * - ``shell_left``
     - 1 to 10
     - 10 to 85
     - 621
     - 4,968
     - SRAM controller B (``shell.g_bank[1].``) and the MAC (``shell.mac``)
   * - ``shell_right``
     - 116 to 125
     - 10 to 85
     - 621
     - 4,968
     - SRAM controller C (``shell.g_bank[2].``)
   * - ``core``
     - 11 to 115
     - 10 to 85
     - 7,245
     - 57,960
     - defined, but only used when ``ME_CORE_REGION=1``, which no make target
       sets

Corners are inclusive. Logic tiles are counted from the tile grid of the
Trellis database, at eight LUT4 and eight flip-flops each, and the five
regions together hold all 10,455 logic tiles of the device. The strips take
25,680 LUT4 sites (31%). Variant A routed with 62,238 LUT sites at 8d06053
and variant B with 66,204 at faa3ee0 (``runs/pnr-8d06053.md``), both more than
the core region's 57,960, so the core is left free to fill the strips wherever
the shell leaves room.

A slice group (a carry chain, a distributed RAM, or a LUT packed with the
flip-flop it feeds) takes the region of its flip-flops, because their names
come from the RTL while synthesis may name a LUT after a net of another block.
Carry chains, distributed RAMs and groups whose flip-flops belong to two sides
are left out of the regions, because nextpnr's heap placer found no legal site
for them inside one.

In the routed variant A at 8d06053 with the regions (``runs/pnr-8d06053.md``),
``flow/floorplan.py`` constrained these shell cells, and left 2,332 free as
chains, distributed RAMs or split groups:

.. list-table::
   :header-rows: 1

   * - Region
     - Shell cells
   * - ``shell_top``
     - 1,398
   * - ``shell_bottom``
     - 337
   * - ``shell_left``
     - 1,918
   * - ``shell_right``
     - 1,013
   * - ``core``
     - 0

Pad registers
-------------

A fabric flip-flop that drives one pad alone, with the LUT in front of it if
the two are packed together, is bound to the nearest free slice within 16
tiles of its pad. The pins are bound in name order, so both variants give the
same pad register the same site. These sites are bound directly rather than
through a region, because the static placer ignores regions until legalisation
and then searches a small region at random.

Most pins need no such register. Since efea9df, every SRAM address, control,
write-data, enable and read-data register is an I/O cell register on
``sram_clk``. MDC, the PHY reset and the video inputs also use I/O cell
registers, the RGMII pins use DDR cells, and the SRAM pins ``ADV#``, ``CEN#``
and the byte writes are constant. By the RTL, only the MDIO enable and the LED
register are left to the rule. No build at 8dd21bc was placed for this
document.

In the run at 8d06053, before that change, the SRAM write-data and
output-enable registers of every data pin and the SRAM ``OE#`` registers were
still in the fabric, and 221 pad registers (223 cells with their LUTs) were
placed 2 tiles from their pads. The script printed:

.. code-block:: text

   floorplan: 2332 cells left free, in a carry chain, a distributed RAM or a slice that spans regions
   floorplan: shell_top 1398, shell_bottom 337, shell_left 1918, shell_right 1013, core 0
   floorplan: 221 pad registers (223 cells with their LUTs) placed next to their pads, 2 to 2 tiles away:
     eth_mdio 1, led 1, sa_dq 72, sa_oe_n 1, sb_dq 72, sb_oe_n 1, sc_dq 72, sc_oe_n 1

Placement
---------

.. figure:: ../runs/pnr-8d06053-A.png

   Placement of variant A at 8d06053 with the shell regions
   (``runs/pnr-8d06053.md``). Each tile takes the colour of most of its cells:
   shell orange, lanes blue, coarse unit magenta, store green, scheduler
   yellow, scalers light blue, host brown, the rest of the core grey. y = 0 is
   at the top, and the dark rows are the block RAM and multiplier rows.

Counted from the picture, 222 tiles whose cells are mostly shell lie in the top
strip, 239 in the left, 156 in the right, 47 in the bottom and 14 in the core
region. The strips are far larger than the shell cells they hold, so the core
fills most of them, for instance the host (brown) at the top left and the
coarse unit (magenta) along the bottom, where the video input is small.

Shared shell placement
----------------------

Both variants share one shell placement and one pixel clock route. The shell's
reference placement is the placement of variant A, seed 1, with the shell
regions, and it is committed as ``flow/shell_lock.json``, a generated file,
together with the pixel clock route of variant A, seed 1, routed on that
placement:

#. ``make pnr-reference`` places variant A, seed 1, with the shell regions and
   no lock (``--place-only``), and checks the placement against the committed
   file. ``make shell-lock`` runs ``flow/shell_lock.py extract`` on that
   placement, which writes the site of every shell cell and of every other
   cell packed in a cluster with one, of the PLLs, I/O cells and global clock
   buffers into ``flow/shell_lock.json``.
#. ``make pnr-locked`` places and routes both variants on seeds 1 to 4 with
   that file (``ME_SHELL_LOCK``), variant A seed 1 included.
   ``flow/floorplan.py`` binds each locked cell to its site at locked
   strength, whole packer clusters at a time, since nextpnr 0.11.1 stops with
   internal errors on a cluster whose root or members are left free. Cells that
   already have a site from a constraint (the pins) keep it and must agree with
   the file. The target fails unless seed 1 and at least one of seeds 2 to 4
   of each variant meet every clock, hold and every check below. A run that
   misses keeps its folder and its line in ``build/pnr/summary_locked.json``,
   and ``flow/pnr.py`` prints what it missed.
#. The pixel clock reaches its global buffer through general routing, and the
   delay of that route sets the video capture window (Motion-estimation front
   end I/O timing budget, Video input). ``make shell-lock-route`` runs
   ``flow/shell_lock.py route`` on the routed variant A, seed 1, of the locked
   runs and adds the route of ``vid_pclk$TRELLIS_IO_IN`` from the pad to the
   global buffer to the file. ``flow/preroute.py`` binds its wires and pips at
   locked strength before routing. router1 does not queue a connection whose
   wires are already bound, and it never rips up a wire held above strong
   strength, so every build keeps the route. The script stops the run when the
   route does not start at the pad, does not reach the buffer, has a gap or
   meets a wire that is already taken. ``make shell-lock`` keeps the route of
   the committed file when the new placement leaves the pad and the global
   buffer on their sites, and stops otherwise. You must then write the sites
   alone (``flow/shell_lock.py extract`` without ``--keep-route``), route
   variant A, seed 1, on them and run ``make shell-lock-route``.
#. Before packing, ``flow/shell_pairs.py`` rewrites the netlist so that every
   shell LUT is packed with the flip-flop that the reference packed it with.
   nextpnr 0.11.1 pairs a LUT with the first flip-flop in the list of users of
   its output whose DI it drives, and the order of that list depends on the
   whole design. Eight video input LUTs each drive two flip-flops, and variant
   B paired two of them with the other flip-flop than variant A did. The locked
   flip-flop then sat in another slice than its LUT, its DI had no route, and
   router1 stopped on ``shell.video.pixel[2]`` (``runs/pnr-7dd0aa9.md``) and
   ``shell.video.pixel[5]``. The flip-flop that the lock puts in the LUT's own
   slot keeps DI, and every other one takes the same net on M, the slice's
   bypass input, as the packer does for a flip-flop it does not pair. The
   packer's constant drivers pair the same way, so the 25 shell flip-flops
   with a constant on DI (reset synchronizer first stages and the crossing
   FIFOs' answer flags) take it on M. Without that, variant B paired
   ``$PACKER_VCC`` with a locked shell flip-flop at 6a61f08, and the floorplan
   script stopped on the half-locked cluster.
#. Every unlocked fabric cell is kept out of the slices that locked cells fill,
   through a region that holds every other fabric site. nextpnr 0.11.1 takes a
   slice's LUT input permutation rule from the LUT bound last in it, so a core
   carry or distributed RAM cell beside a locked shell LUT would forbid the
   permutation pips that the reference may have used for a shell net, and
   router1 never rips up a locked wire. ``flow/preroute.py`` counts the slices
   that still hold a locked and an unlocked cell.
#. ``flow/shell_lock.py check`` compares each locked run with the file and
   fails on any shell, I/O or clock cell on another site, on a shell cell
   that the file does not hold and, in a routed run, on any wire or pip of the
   pixel clock route that differs from the file. A core
   flip-flop that one variant pairs with a shell LUT and the reference does not
   takes the flip-flop site of that LUT and is counted, not failed.

Reference placement figures
---------------------------

The committed lock comes from variant A, seed 1, placed with the shell regions
at 664da8f, whose shell has the synchronized port resets and 65 video delay
taps (``runs/pnr-664da8f.md``). It holds 7,471 shell, I/O and clock cells and
421 other cells of their packer clusters. Every routed run at 664da8f and at
8b19444, whose shell netlist is the same, passes the shell check against it
with 0 differences (``runs/pnr-8b19444.md``). ``runs/pnr-8b19444-A1.png``
shows variant A seed 1 at 8b19444 and ``runs/pnr-664da8f-B4.png`` variant B
seed 4 at 664da8f, each routed on that shell. Earlier locks and their pictures are in the
earlier place-and-route records in ``runs/``.

The pixel clock route in the lock comes from variant A, seed 1, routed at
61d39c8 on the lock of that time (``runs/route-lock.md``), and was kept at
664da8f because the pad and the global buffer stayed on their sites. It has 17
pips from the pad at X107/Y95 along row 94 to the global buffer BDCC0 at
X67/Y95, and its delay R is 1.998 ns.
