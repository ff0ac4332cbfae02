Design review
=============

The architecture plan was reviewed before any design work by readers who had
no part in it and were given only the requirements and the plan. Each finding
below was shown with a concrete failing case, and the plan was then fixed. No
requirement was eased. Rows 10 to 13 are findings made after the plan was fixed,
and each changed the design again.

A test or run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane cycles were undercounted. With two adjacent candidates a cycle, a
       9-wide candidate row leaves one slot idle, so a 16×16 job takes 720
       cycles instead of 648, and the 8×8 step uses half the differences (360
       cycles instead of 162). The load rises to 90%, the spare capacity is
       gone and 140 top-rung jobs outlive their current lines.
     - high
     - Lanes keep 32 useful differences a cycle in both block sizes. Candidate
       pairs run across the end of a candidate row (656 cycles), and the mid
       step runs four 8-pixel candidates a cycle (168 cycles). The load is 74%.
     - Lane unit testbench counting cycles per job (planned). Full-length run
       reporting lane occupancy and store overwrites (planned).
   * - 2
     - The coarse rate was at its limit. 24 candidates a cycle cannot tile the
       65×65 square. The best packing needs 21,240 of the 21,333 cycles of a
       block row, and rectangular tilings (187 to 198 cycles a block) fall
       further behind on every row until the two-row store is overwritten from
       block row 8 to 11 on.
     - high
     - 5×5 tiles of 16 pixels give 169 cycles a block and 20,280 a block row
       (95%). The store keeps a third top-rung block row, and top-rung jobs
       are dispatched first.
     - Coarse unit testbench counting cycles a block row (planned). Hold-time
       bound in the specification (Block-row store and job order). Full-length
       run with the overwrite flag never set (planned).
   * - 3
     - A reset of one domain left crossing FIFOs out of step. Resetting only
       the SRAM side of a command FIFO leaves the core's pointers where they
       were (for example at 37 and 296), so stale commands replay and every
       later write carries data 24 words old with good parity. The return,
       video and Ethernet FIFOs fail the same way.
     - high
     - A reset of either domain resets both sides of every FIFO between them,
       and no side leaves reset before both have been reset. SRAM returns carry
       a reset epoch, and stale returns are dropped.
     - Top-level tests resetting each domain alone in mid-traffic, with an
       access in the first cycle after the reset ends (planned).
   * - 4
     - The coarse datapath exceeded its LUT estimate. At about 474 LUT4 per
       candidate, 24 candidates need 11,380 LUTs before the pyramid builders
       and control are counted.
     - medium
     - The absolute value is folded into the first adder level (about 10 LUT4
       per difference), and the unit is synthesized alone early to measure it.
     - Out-of-context synthesis and timing of the coarse unit, recorded in
       ``runs/`` (planned).
   * - 5
     - The pixel clock route was rebuilt in every build. The bottom side has no
       clock-capable pin, so the clock reaches its global buffer through
       general routing, and two hops more or less move the capture edge by 0.4
       to 0.8 ns of the 6.73 ns period between variants.
     - medium
     - The buffer site and route are locked with the shell and applied before
       routing in every build. nextpnr reports ECP5 global clock networks with
       zero delay, so the input budget adds the device's clock-tree figure,
       marked as assumed.
     - Shell comparison of both routed variants, which includes the route
       (planned). Video input budget from the locked route (planned).
   * - 6
     - The 540p broadcast source was ambiguous. A 540p block centre lies on the
       corner of four top-rung blocks, and two readings pick different blocks.
       Halving an odd component is an exact tie, which NumPy and the RTL round
       differently.
     - medium
     - One integer rule for the source block (the lower right one) and
       rounding half away from zero, shared by the model and the RTL.
     - Model test on hand-worked blocks of each rung with odd and negative
       components (planned). Top-level comparison of every lower-rung vector
       (planned).
   * - 7
     - Two padding rules disagreed. An L1 derived from the padded top rung has
       lines 540 to 543 equal to top line 1079, while an L1 padded on its own
       repeats line 539 (the mean of lines 1078 and 1079). On a still picture
       the zero vector then costs 3,200 on the last block row instead of 0.
     - medium
     - Only the top rung is padded, and L1 and L2 are derived from it. Each
       lower rung repeats its own last line, in the store and in SRAM alike.
     - Model and top-level tests on a still picture whose last two lines
       differ (planned).
   * - 8
     - Received frames and MDIO had no crossing into the core, where ARP, UDP
       and the register bus live.
     - medium
     - A receive FIFO runs from the receive clock straight to the core. MDIO
       runs on the core clock with a clock enable.
     - Crossing list and the routed crossing check (planned). Register and ARP
       tests with a drifting receive clock (planned).
   * - 9
     - Register-bus retries were unsafe. A retried MDIO read clears a
       latched-low link bit a second time, and a late duplicate of an old write
       moves the vector stream back after a newer write.
     - medium
     - The board keeps the last sequence number and its reply. A repeat gets
       the stored reply without being executed, and an older number is
       dropped.
     - Top-level tests with a lost reply, a repeated request and a late
       duplicate (planned).
   * - 10
     - Two stored 720p block rows are too few. Rung-1 row 3 and rung-2 row 2
       both wait for top row 5 and need 91,840 lane cycles together, but
       rung-1 row 5 starts to rewrite row 3's slot near input line 120, about
       11 lines after their vectors are ready, when only about 75,000 lane
       cycles are free.
     - high
     - The store keeps three rung-1 block rows (204,800 bytes, 100 EBR, about
       193 EBR in the design).
     - Hold-time derivation in the specification (Block-row store and job
       order). Full-length run with the overwrite counter at 0 (planned).
   * - 11
     - Raster-order ties send flat blocks to the far corner. On flat grey every
       coarse candidate ties, (−32, −32) wins, and the top-rung vector becomes
       (−140, −140). A 360p block inherits (−47, −47) and never tries zero.
     - high
     - Coarse ties go to the candidate closest to the coarse vector of the
       block above (zero on block row 0), refinement ties to the candidate
       closest to the unclamped centre, and only then to raster order.
     - Model tie test and flat sequences in ``tests/cases`` (planned).
       Quality run on the full-size set (planned).
   * - 12
     - An asynchronous reset of one domain clears FIFO registers that the
       running neighbour is sampling. Several bits of a Gray pointer can then
       change at once under the neighbour's synchronizer, so it can read a
       pointer that never existed and pass stale or missing entries.
     - high
     - Every reset is synchronous in its own clock. The neighbours' ports are
       closed and their FIFO sides reset synchronously first, and they reopen
       only after the domain has left reset.
     - Crossing FIFO unit testbench (planned). Top-level reset tests, one per
       domain (planned).
   * - 13
     - A restarted host is locked out of the register bus by the sequence
       rule. If the board last accepted 1,000 and the host restarts at 40,000,
       the difference is 39,000, so the request and the next 26,000 or so are
       dropped without a reply.
     - medium
     - A sequence query is answered whatever its number and returns the last
       accepted number, so the host continues from it.
     - Top-level register test with a restarted host (planned).
