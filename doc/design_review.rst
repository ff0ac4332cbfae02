Design review
=============

The architecture plan was reviewed before any design work by readers who had
no part in it and were given only the requirements and the plan. Each finding
below was shown with a concrete failing case, and the plan was then fixed. No
requirement was eased. Rows 10 to 13 are findings made after the plan was fixed,
and each changed the design again. Rows 14 to 22 are later changes of the plan,
each forced by a failing case from the protocol models, the quality runs, the
testbenches or synthesis. Rows 23 to 31 come from a second review of the
specification by a reader who had no part in the design and read only the
requirements and the specification; its other findings did not hold for the
design as built. Rows 32 to 34 come from the review of the activity measure,
in its own section below. Rows marked open are in the known issues of the
README.

A test or run marked planned does not exist yet. Unit testbenches run with
``make unit``, the runs of ``tests/top/runs.txt`` with ``make top-test``, the
Murphi models with ``make model`` and the quality run with ``make quality``.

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
     - Lane unit testbench ``tests/unit/lane``, which times back-to-back jobs.
       Full-length run ``make full-run``
       (``runs/full-run-4c821f0.md``), which reports lane occupancy and
       store overwrites.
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
     - Coarse unit testbench ``tests/unit/coarse``, which times blocks and
       block rows. Hold-time bound in the specification (Block-row store and
       job order). Full-length run ``make full-run`` and every run of
       ``tests/top/runs.txt``, each with the overwrite counter at 0.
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
     - Top-level runs ``reset_pixel_A``, ``reset_pixel_B``,
       ``reset_sram_A``, ``reset_sram_B``, ``reset_etx_A``, ``reset_etx_B``,
       ``reset_erx_A``, ``reset_erx_B``, ``reset_core_A`` and
       ``reset_core_B``.
   * - 4
     - The coarse datapath exceeded its LUT estimate. At about 474 LUT4 per
       candidate, 24 candidates need 11,380 LUTs before the pyramid builders
       and control are counted.
     - medium
     - The absolute value is folded into the first adder level (about 10 LUT4
       per difference), and the unit is synthesized alone early to measure it.
     - Out-of-context synthesis and timing of the coarse unit, recorded in
       ``runs/ooc-search.md``.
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
     - Shell comparison of both routed variants by ``flow/shell_lock.py``,
       which includes the route. Video input budget in the I/O timing
       budget, worked on the locked route (R = 1.998 ns, ``runs/route-lock.md``).
   * - 6
     - The 540p broadcast source was ambiguous. A 540p block centre lies on the
       corner of four top-rung blocks, and two readings pick different blocks.
       Halving an odd component is an exact tie, which NumPy and the RTL round
       differently.
     - medium
     - One integer rule for the source block (the lower right one) and
       rounding half away from zero, shared by the model and the RTL.
     - Model tests ``test_540p_source_block`` and
       ``test_vector_scaling_rounds_half_away_from_zero``. Top-level comparison
       of every lower-rung vector in every run of ``tests/top/runs.txt``.
   * - 7
     - Two padding rules disagreed. An L1 derived from the padded top rung has
       lines 540 to 543 equal to top line 1079, while an L1 padded on its own
       repeats line 539 (the mean of lines 1078 and 1079). On a still picture
       the zero vector then costs 3,200 on the last block row instead of 0.
     - medium
     - Only the top rung is padded, and L1 and L2 are derived from it. Each
       lower rung repeats its own last line, in the store and in SRAM alike.
     - Model tests ``test_top_padding_repeats_last_line`` and
       ``test_pyramid_at_the_padding``. Top-level runs ``still_A`` and
       ``still_B``.
   * - 8
     - Received frames and MDIO had no crossing into the core, where ARP, UDP
       and the register bus live.
     - medium
     - A receive FIFO runs from the receive clock straight to the core. MDIO
       runs on the core clock with a clock enable.
     - Crossing list and the routed crossing check
       (``flow/check_crossings.py``). ARP request and register accesses in
       every top-level run, whose oscillator is off nominal so that every
       clock drifts against the others.
   * - 9
     - Register-bus retries were unsafe. A retried MDIO read clears a
       latched-low link bit a second time, and a late duplicate of an old write
       moves the vector stream back after a newer write.
     - medium
     - The board keeps the last sequence number and its reply. A repeat gets
       the stored reply without being executed, and an older number is
       dropped.
     - Top-level runs ``stale_A`` and ``stale_B``: two writes in flight with
       the first reply lost, a repeat of the last accepted request, and a
       late earlier write, which gets a stale reply and is not executed.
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
       order). Full-length run ``make full-run`` with the overwrite counter at 0.
   * - 11
     - Raster-order ties send flat blocks to the far corner. On flat grey every
       coarse candidate ties, (−32, −32) wins, and the top-rung vector becomes
       (−140, −140). A 360p block inherits (−47, −47) and never tries zero.
     - high
     - Coarse ties go to the candidate closest to the coarse vector of the
       block above (zero on block row 0), refinement ties to the candidate
       closest to the unclamped centre, and only then to raster order.
     - Model test ``test_flat_coarse_takes_the_predictor``. Top-level runs
       ``flat_A`` and ``flat_B``. Quality runs recorded in
       ``runs/quality-rules.md``.
   * - 12
     - An asynchronous reset of one domain clears FIFO registers that the
       running neighbour is sampling. Several bits of a Gray pointer can then
       change at once under the neighbour's synchronizer, so it can read a
       pointer that never existed and pass stale or missing entries.
     - high
     - Every reset is synchronous in its own clock. The neighbours' ports are
       closed and their FIFO sides reset synchronously first, and they reopen
       only after the domain has left reset.
     - Crossing FIFO unit testbench ``tb_cdc_fifo`` in ``tests/unit/sram``.
       The top-level reset runs of row 3.
   * - 13
     - A restarted host is locked out of the register bus by the sequence
       rule. If the board last accepted 1,000 and the host restarts at 40,000,
       the difference is 39,000, so the request and the next 26,000 or so are
       dropped without a reply.
     - medium
     - A sequence query is answered whatever its number and returns the last
       accepted number, so the host continues from it.
     - ``restarted_host`` in ``tests/top/tb_top.sv``, in every run of
       ``tests/top/runs.txt``.
   * - 14
     - The search missed the lower-rung quality target. With the plain SAD key
       the shared search came within 3% of an independent search on only 3 of
       the 27 rung and sequence pairs of the full-size set, and pan_slow
       rung 1 came out 122% above it.
     - high
     - The coarse cost is SAD + 2·(``|dx − px| + |dy − py|``), chosen after
       three measured attempts. It passes 9 pairs. The best attempt, which
       adds the other covered top-rung blocks as lower-rung candidates,
       passes 14 but needs about 40 more EBR and 111% of the SRAM budget on
       a frame without usable motion. 12 pairs cannot pass by the nature of
       the comparison, and the target stays missed.
     - ``runs/quality-rules.md`` and ``runs/quality-5f0258f-1.md``. Model
       tests ``test_coarse_bias_on_hand_worked_blocks`` and
       ``test_coarse_bias_follows_the_block_above``. Coarse unit testbench
       ``tests/unit/coarse``.
   * - 15
     - An SRAM reset left a damaged reference. A clean frame had become the
       reference while writes of its last line were still queued, the reset
       flushed them, and a later window read returned data that was never
       written, sent without any flag.
     - high
     - An SRAM reset leaves no reference (rule R1). The next frame sends no
       vector record and closes with the no-reference flag, and the one after
       it is searched against it.
     - Top-level runs ``reset_sram_A`` and ``reset_sram_B`` against
       ``edge_broken2_A.hex`` and ``edge_broken2_B.hex``. Murphi
       configuration ``sched``.
   * - 16
     - A tail job read a rewritten reference. A frame N job waited while frame
       N + 1 swapped buffers, wrote line 0 of the job's reference buffer and
       broke. Frame N + 2 started without a swap and reset the row guard's
       mark, and the job's read returned frame N + 1 data as valid.
     - high
     - Once frame N + 2 starts, the rest of frame N's jobs are dropped and
       its late results are counted as lost (rule R4). The closing record
       carries the record-loss flag.
     - Assertion in ``me_core`` during every run of ``tests/top/runs.txt``.
       Murphi configuration ``sched``. Top-level runs ``bank_stall_frames_A``
       and ``bank_stall_frames_B``, which hold SRAM bank 1 from the tail of
       frame 1 until frame 3 has started.
   * - 17
     - The row guard let a late read through after the last line. The mark
       went back to 0 once a picture's last line was written, so a late read
       of that buffer returned the new frame's data as valid.
     - high
     - The mark stays at the picture height from the last line until
       ``wr_buf`` changes (rule R5).
     - Scheduler unit testbench ``tests/unit/sched``, case
       ``guard_after_last_line``. Murphi copy with the mark back at 0.
   * - 18
     - Rows of a request taken before an SRAM reset were still sent. A lane
       request was accepted before the reset, one of its rows was issued after
       the bank port reopened, and it read a line whose write the reset had
       lost.
     - high
     - The scheduler keeps the epoch at which it accepted each request and
       answers every row of an older epoch with no-data beats without sending
       it (rule R2).
     - Scheduler unit testbench ``tests/unit/sched``, cases
       ``epoch_unissued`` and ``epoch_outstanding``.
   * - 19
     - A transmit port reset left a partial frame on the wire. The reset
       flushed the head of the frame from the transmit FIFO, and the tail that
       the core was still handing over left later as a frame of its own.
     - medium
     - The MAC takes the rest of a frame cut by a port reset from the core and
       drops it.
     - Top-level runs ``reset_etx_A`` and ``reset_etx_B``.
   * - 20
     - A receive port reset lost the next register request. The parser counts
       words from the start of a frame and never sees the port reset, so after
       a reset in mid-frame it kept its word index and read the next request
       from the wrong offset.
     - medium
     - When the port reopens after cutting a frame that the core had partly
       taken, the MAC first offers one beat with ``mrx_last`` and
       ``mrx_error``, so the parser drops the frame and starts the next one at
       word 0.
     - Top-level runs ``reset_erx_A`` and ``reset_erx_B``.
   * - 21
     - Synthesis left the scheduler's epoch undriven. ``me_sched`` connected
       its epoch register to the requester trackers before declaring it, and
       slang made an implicit net with no driver in each connection, so the
       epoch each requester records at acceptance was undefined in the
       netlist and rule R2 no longer held.
     - high
     - The register is declared ahead of its users, and synthesis fails on any
       wire that is used but has no driver.
     - ``flow/synth.sh`` in ``make synth``, for both variants.
   * - 22
     - The SRAM epoch had two widths. The shell counted ``sram_epoch`` in
       three bits, while ``me_top`` and the core carried two and padded the
       scheduler's input with a zero, so a request held across four SRAM
       resets would have compared as current.
     - low
     - ``sram_epoch`` is three bits from the shell through ``me_core`` to the
       scheduler, which compares all three and puts the low two in the tag.
     - Verilator lint with ``-Wall`` in ``make lint``. Scheduler unit
       testbench ``tests/unit/sched``, case ``epoch_wrap``.
   * - 23
     - Words fetched past the end of a line raised false parity errors. A
       window whose left edge falls on a word boundary still fetches 7 words
       a row (5 for a mid window), and at the right edge of the last three
       lines of a picture the last word lies in SRAM that no frame writes. A
       powered-up SRAM has random parity there, so the bottom-right block of
       every rung flagged a parity error almost every frame. A testbench SRAM
       that starts at zero hid it.
     - medium
     - The lane ignores the error bits of a beat that holds no window pixel.
       The testbench SRAM now powers up with bad parity in every word.
     - Every run of ``tests/top/runs.txt`` (13 to 20 false parity errors a
       run before the fix, none after).
   * - 24
     - Coarse results carry no error bits. A parity error in one word of the
       reference L2 picture reaches the coarse SAD of up to about 300 blocks,
       whose records are then sent without the parity flag.
     - medium
     - The L2 ring keeps each beat's parity and no-data bits, the coarse unit
       ORs those of a block's window and predictor block into its result, and
       the collector passes them into record bits 16 and 17 of every rung and
       closing bit 47.
     - Top-level runs ``l2_parity_A``, ``l2_parity_B``, ``l2_nodata_A`` and
       ``l2_nodata_B``, compared with the model's ``errors.py``.
   * - 25
     - The PHY's internal clock delays cannot be set over MDIO before the link
       works, and the 10 ms PHY reset after a core reset returns most PHYs to
       their strap settings.
     - medium
     - Open. The board must strap the PHY for the delays that
       ``doc/io_budget.rst`` assumes.
     - None (board requirement).
   * - 26
     - The vector stream starts to an all-zero address. Stream enable resets to
       1 while ``HOST_MAC`` and ``HOST_IP`` reset to 0, so a switch floods the
       stream (about 300 Mb/s in variant B) until the host sets them.
     - low
     - The stream opens only once the host has set ``HOST_MAC`` and
       ``HOST_IP`` (STATUS bit 6).
     - Top-level runs ``stream_open_A``, ``stream_open_B``,
       ``stream_reset_A`` and ``stream_reset_B``.
   * - 27
     - The jobs that depend on a no-data result are not fully specified. The
       dispatcher uses (0, 0) as the vector of a block whose mid result had no
       data, and the model has no rule for it.
     - low
     - A lower-rung block whose source block has no full result, because its
       mid or full step read a beat without data, is searched around (0, 0)
       and carries the no-data bit (``doc/interface.rst``, Error bits). The
       dispatcher writes (0, 0) into its vector table for every result with
       the no-data bit. The model gives these records with
       ``blocks_without_source`` and ``no_source_records`` in
       ``model/memodel/errors.py``, which ``tests/top/gen_error_cases.py``
       calls for the expected files.
     - Model tests ``test_block_without_source_is_searched_around_zero`` and
       ``test_full_step_without_data_leaves_no_source`` in
       ``tests/model/test_errors.py``. Top-level runs ``mid_nodata_A``,
       ``mid_nodata_B``, ``full_nodata_A`` and ``full_nodata_B``, which
       compare these records exactly with the model.
   * - 28
     - A retry older than the last accepted sequence number is dropped without
       a reply, so a host with two requests in flight cannot learn that the
       older one was executed.
     - low
     - A stale request gets status 3 with the last accepted number.
     - Top-level runs ``stale_A`` and ``stale_B``.
   * - 29
     - A store overwrite is not visible to the host. The sticky flag and
       counter have no register and no record flag.
     - low
     - ``OVERWRITE_COUNT`` (0x40) and closing bit 48.
     - Every run of ``tests/top/runs.txt``, ``make full-run`` and the netlist
       smoke test read ``OVERWRITE_COUNT`` and check that it stays 0.
       ``store_overwrite_A`` and ``store_overwrite_B`` force one overwrite
       and expect 1.
   * - 30
     - The host can miss a closing record, which an Ethernet transmit reset
       drops with the transmit FIFO, and in variant B a full packet of 178
       records ends inside a block of 5 records.
     - low
     - The header carries a packet number and ``PACKET_COUNT`` and
       ``CLOSING_COUNT`` count what was sent, so the host finds a lost
       closing record. Variant B packets carry whole blocks (175 records, and
       174 in format version 2).
     - Top-level runs ``lost_closing_A``, ``lost_closing_B``,
       ``lost_packet_A`` and ``lost_packet_B``. Every variant B run checks
       for whole blocks.
   * - 31
     - A width that is a multiple of 48 is not enough. ``TOP_W = 240`` gives a
       540p rung of 7.5 blocks.
     - low
     - ``TOP_W`` must be a multiple of 96. The model enforces it.
     - Model tests in ``tests/model``.

Review of the activity measure
------------------------------

The activity measure was reviewed in the same way before its design work, by a
reader who had no part in the change and was given the requirements and the
whole plan. The reader worked the change through ordinary operation, limits and
mode changes, and the budgets. Each fix below is part of the plan and of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The release-1.0 lock fixes the shell's cells but not the pixel clock's
       route from its pin to its global buffer, and that route sets the video
       capture window at a period of 6.73 ns. Each of eight new routings (two
       variants on four seeds) can take another path, so the signed-off video
       budget no longer holds while the shell check against the lock still
       passes. In the routed runs at 46fc9bd and e894b1d the window margin
       ranged from −0.334 ns (variant B seed 4 at 46fc9bd) to 0.720 ns.
     - high
     - The route and the buffer site are taken from a signed-off release-1.0
       build, added to the lock and applied before routing in every build of
       both variants. The shell check compares them, and the video input
       budget is worked again on that route. The clock and crossing lists name
       no SRAM capture clock, which the design no longer has.
     - Shell check of every routed run of both variants, comparing the pixel
       clock route pip by pip (``runs/route-lock.md``). Video window check of
       each run (``flow/video_taps.py``). Video input budget in the
       Motion-estimation front end I/O timing budget (Video input), worked
       again on the locked route.
   * - 33
     - Forcing the reference operand of every difference to 0 or m puts a
       multiplexer on 32 × 8 = 256 bits a lane. Because m is a variable, each
       bit costs at least one LUT4, so ten lanes need 2,560 LUTs, more than the
       whole allowance of under a tenth of the lanes and packetizer (about
       1,730 LUTs in variant A at the estimates).
     - high
     - The constant reference must come almost free, in one of three ways:
       forcing the operand of one half of the pair only, taking the zero from
       the operand register's synchronous reset, or writing rows of zeros and
       of m into a spare row of the window buffer. One changed lane is
       synthesized alone before the design is fixed.
     - ``make growth``, which synthesizes the ten lanes and the packetizer
       alone at release 1.0 and now, in both variants, against the bar of
       under a tenth (``runs/growth-activity.md``). Out-of-context run
       of the changed lane (``runs/area-activity-lane.md``).
   * - 34
     - A pass takes 16 cycles, not 8. The pair datapath feeds one 16-pixel
       current line a cycle to both candidates, so a pass of 8 cycles on both
       halves sees lines 0 to 7 twice and lines 8 to 15 never. A block of
       eight lines of 0 above eight lines of 255 then gives S = 0, m = 0 and
       activity 0 instead of 32,640, 128 and 32,640.
     - low
     - Each pass takes 16 cycles on one engine. A 16×16 job takes at most 692
       cycles back to back, and the lane budget rises from 74% to 77%.
     - Model unit tests of that block and others worked by hand
       (``tests/model/test_activity.py``). Lane unit testbench
       ``tests/unit/lane``, timing 16×16 jobs against 692 cycles and
       activity-only jobs against 64. Full-length run
       ``make full-run``, reporting lane occupancy, latency and store
       overwrites with the longer jobs (``runs/full-run-a7bc90e.md``: lanes
       busy 84.7% at most, 0.502 ms, no overwrite).

The review also recomputed these figures and found them to hold: 14,720 blocks
a frame, 235,520 and 706,560 bytes of records a frame in variants A and B, 89
and 29 blocks a packet, about 6.0 ms of line time a frame in variant B, the 300
blocks of the rows that complete after the last active line, the record fields,
the record buffer (85 blocks of six records, emptied faster than it fills), the
SRAM load, EBR and pins, which do not change, and the device fill of variant B.
