Protocol checks
===============

Two Murphi models check the protocols that carry window data between the SRAM
banks and the lanes. The first model, ``formal/sched.m``, follows the messages
of the window scheduler: lane requests, row bursts to the three bank ports,
write data on the registered write bus, tagged returns, the frame buffer
rotation with its row guard, and the resets of the SRAM and core domains. The
second model, ``formal/sram_credit.m``, follows one bank's SRAM controller
cycle by cycle: the command FIFO, the issue stage with its credit counter, the
read pipeline and the return FIFO, across a reset of the SRAM domain. Both are
small enough for rumur to visit every reachable state.

Running the checks
------------------

You need ``rumur`` (Debian package rumur) and a C compiler. Run the checks from
the repository root with::

   make -C formal model

Each configuration below is generated with rumur (state packing off),
compiled with ``cc -O2 -mcx16`` and run on 6 threads with a limit of 300 s
(``TIME_LIMIT``), the five minutes that the customer's requirements allow a
configuration. The target fails when a tool is missing, when the verifier
reports an error or a deadlock, when it crashes, or when it runs out of time.
The verifier output, with the trace of any error, is kept in
``build/murphi/<configuration>.log``.

Rumur proves liveness on one thread. For the three-frame scheduler run with
an SRAM reset that pass does not finish within the limit, so that run checks
the safety properties and deadlock only, and liveness is checked in the three
smaller scheduler runs. A room flag holds the write bus in
``sched_two_frames``, so the progress of a held bus is checked there.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Model
     - Settings
     - Deadlock check
     - Liveness
   * - ``sched``
     - ``sched.m``
     - three frames, one SRAM reset, no core reset
     - stuck
     - removed
   * - ``sched_two_frames``
     - ``sched.m``
     - two frames, one SRAM reset, one core reset
     - stuck
     - checked
   * - ``sched_core_reset``
     - ``sched.m``
     - three frames, one core reset, no SRAM reset
     - stuck
     - checked
   * - ``sched_four_frames``
     - ``sched.m``
     - four frames, no resets
     - stuck
     - checked
   * - ``sram_credit``
     - ``sram_credit.m``
     - as committed (two-stage synchronizers)
     - stuttering
     - removed
   * - ``sram_credit_one_stage``
     - ``sram_credit.m``
     - one-stage synchronizers
     - stuttering
     - checked

``make -C formal planted`` makes five altered copies and passes only if each
fails with a model error. The first scheduler copy has no row guard, the second
takes returns at its bank ports without comparing the epoch in their tag, the
third registers each port's room flag one cycle later than the RTL, the fourth
lowers the flag at the margin of one free entry, which suited the single flag
register of earlier versions, and the credit copy has no credit check. The
scheduler copies run with the settings of ``sched``. Run it after you change
``run_model.sh`` to make sure that the check still catches a fault. The states
explored, rules fired and times of each run are kept in the run records under
``runs/``.

Scheduler protocol model
------------------------

The model contains two lanes, one picture writer, the scheduler, the frame
control, three bank ports with their register stages and the command and
return side of three SRAM controllers. The picture has four lines, and line
``y`` is stored in bank ``y mod 3``, so lines 0 and 3 share bank 0. A lane
window has two rows and starts at line 0 or line 2. Two lanes can therefore
hit the same line, different lines of the same bank, or different banks. Each
row is one burst of two beats.

A lane takes at most one job a frame, when a reference exists, and names the
reference buffer in its request. The scheduler issues the rows in order. A row
goes to its bank port's command queue, or is answered at once with no-data
beats when the row guard or the epoch rule below applies. The writer writes
the lines of the write buffer in order, and the row guard mark is the next
line it will write.

The bank port sends a command into its command stage when the stage has a free
entry, it is not flushing and no write beat is owed or waits to be thrown
away. The command's tag takes the port's epoch at that moment. A read is then
recorded in the port's list of sent bursts, and a write leaves its two data
beats owed. The port moves an owed beat from its data queue into the write
stage when the stage has room. The controller takes a command from the stage
when its port is open, its FIFO has room and no write beat is owed, and it
takes a write beat while one is owed. It executes in order, a write only once
its beats have arrived, and loads a read's burst only within its return
credit. Read beats pass through the one-entry read stage to the port. The port
takes a beat when it is not flushing and the tag carries the port's epoch,
checks it against the oldest burst sent and passes it to the lane. Any other
beat is dropped.

The write data take their own path, as in the RTL. A granted write puts its
two beats on the write bus, one a cycle, and each beat passes the bus register
before it enters the port's data queue. A port shows room to the bus with a
registered flag, set when the beats in its queue and the one in the register
leave more than two free entries (``data_count + push < 14`` in
``me_sched_port``, where the queue holds 16 beats). The bus reads the flag
through a second register beside its own logic, as ``me_sched`` does, and moves
a beat into the bus register only while that copy is set. The data can therefore
reach the queue before their command leaves it, or long after, and the beats
of several writes can wait in the queue while their commands wait in the
command queue.

Each stage passes an entry on in the next cycle once the far side is ready, so
the model takes these steps, the controller's execution and the start of a
flush before any other rule. Only an SRAM reset can come between them. The
write bus cycles next, one rule for every port, and the writer can put its
next write on the bus between two cycles, so the beats of consecutive writes
follow each other as the beats of one burst do in the RTL. Each
beat carries the lane, row, beat index, tag epoch and abort flag. The model
also keeps ghost state that the RTL does not have: each beat carries the frame
of its job, the buffer, line and writing frame of its data and the epoch in
which it was read, and each write beat carries its command's buffer, line and
frame and its place in the burst.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Lanes
     - 2 (symmetric)
   * - Lines, banks
     - 4 lines over 3 banks
   * - Window
     - 2 rows of 2 beats, first line 0 or 2
   * - Write burst
     - 2 beats
   * - Port command queue per bank
     - 8 commands
   * - Port data queue per bank
     - 5 beats (two writes and one beat), room while queue and register hold
       fewer than 3
   * - Write bus register
     - 1 beat
   * - Command and write stages
     - 2 entries each
   * - Read stage
     - 1 beat
   * - Controller command FIFO
     - 16 commands
   * - Return credit per bank
     - 2 bursts
   * - Frames
     - 2 to 4, by configuration
   * - Resets
     - at most 1 SRAM reset and 1 core reset, never overlapping

An SRAM reset raises the epoch and closes the controller ports in the same
step. Each controller turns every read it holds into abort beats, which carry
the old epoch, and drops its writes. The reset breaks the frame and removes
the reference. Each bank port then starts its flush, which empties the command
and write stages. The beats still owed by a write already sent are thrown away
as they reach the head of the data queue. The read stage is not emptied. When
the flush ends, the port answers every burst sent with no-data beats, answers
and removes the reads of the old epoch still in its queue, drops the writes,
whose beats are thrown away in the same way, and takes the new epoch. The
controllers reopen once their abort beats are out and every port has started
its flush, so the flush can still be running then. A core reset follows the
order of the reset controller. The SRAM side of the bank port is closed first,
then the core, the stages, the epoch count and both FIFO sides are cleared,
then the core runs again, and the SRAM side opens last.

A lane reports an error when a beat arrives with no request outstanding, when
it belongs to another request, or when it is out of order, lost or repeated.
It also reports a data beat whose buffer, line or writing frame differs from
those of the job's reference. A bank port reports a return that it takes while
no burst is outstanding or that does not match the oldest burst sent, and a
data beat read in a later epoch than the one in its tag. It also reports a
beat that enters a full data queue and a command of the old epoch left in its
queue after the flush. A controller reports a write beat that belongs to
another command or to another place in the burst. A job that starts with a row
missing is an error. The scheduler model passes when none of these errors
occurs, no state is stuck, and every waiting lane can still complete its
request from every reachable state. A run ends in a final state in which every
frame has been written and every lane is idle, and only that state may repeat
itself.

Queue depths
------------

A queue's depth matters to the protocol where the rule that holds its writer
back depends on it, or where entries that are handled differently can sit in
it together. A first-in first-out queue that meets neither only delays its
entries, and the model already lets every step wait. The table gives the RTL
depth, the reason it matters or not, and the depth in the model.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Queue
     - RTL
     - Why the depth matters
     - Model
   * - Port data queue with the room flag
     - 16 beats, flag below 14
     - The flag is computed from the count and must stop the bus before the
       queue overflows. The beats of a write dropped by a flush and of the
       next write can sit in it together.
     - 5 beats, flag below 3
   * - Port command queue
     - 8 commands
     - Commands of the old and the new epoch meet in it during a flush, and
       writes wait in it while their beats fill the data queue. Its own
       overflow is prevented by the reservations at grant, which the model
       leaves out.
     - 8 commands
   * - Command and write stages
     - 2 entries
     - The flush empties them, so the entries lost depend on the depth.
     - 2 entries
   * - Read stage
     - 1 beat
     - It is not emptied by the flush.
     - 1 beat
   * - Controller FIFO
     - 16 entries, commands and write beats
     - The reads in it when the SRAM reset comes turn into abort beats and
       its writes are dropped. Its depth also sets the return credit and the
       abort table, which the credit model checks.
     - 16 commands, beats counted apart
   * - Pending, guard and return queues
     - 32, 4, 32
     - Sized by the reservations at grant, which the model leaves out.
     - every read

The data queue of the RTL holds two writes (16 beats, writes of at most 8
beats), and that of the model holds two writes of 2 beats and one beat more.
The flag leaves the same margin of two entries in both. The bus register and
the two flag registers each add a cycle, so a full queue is reached when the
bus pushes in three cycles in a row and the first of these beats brings the
queue and the register to the flag's limit. The model reaches that case. With
4 beats and the flag below 2 it would not, because the beats of a second write
could then never enter beside those of the first, and the copy with the flag
one cycle late would pass.

The port command queue and the controller FIFO never hold more than three
commands in the model. ``make -C formal depths`` runs copies with an
assertion on both counts in every scheduler configuration, and they pass, so
the RTL depths add no state. With the port queue
at three and the controller FIFO at one, the ``sched`` run has 1.5% fewer
states, because the controller can then take no command before it executes
the one it holds.

SRAM credit pipeline model
--------------------------

The model follows one bank at the level of clock edges. The core clock, the
SRAM clock and the reset controller step in any order, so either clock can be
faster than the other for any stretch of time. On a core edge the core can
offer a read of one or two beats, a write of one beat or nothing, and it takes
at most one return beat. It always takes a beat when one is there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Model
   * - Command FIFO
     - 2 entries, binary pointers with synchronizers into the other domain
   * - Outstanding reads (core side)
     - table of command FIFO depth plus return FIFO depth entries, oldest first
   * - Issue stage
     - one beat a cycle, a read is loaded only when the credit covers the whole burst
   * - Read pipeline
     - two cycles of SRAM read latency and the capture register
   * - Return FIFO
     - 4 entries, binary pointers with synchronizers into the other domain
   * - Synchronizers
     - 2 stages, or 1 stage in the liveness configuration
   * - SRAM resets
     - 1, in four steps with an acknowledge each

The credit counter is lowered by the burst length when a read is loaded and
raised by the number of entries that the synchronized read pointer of the
return FIFO has advanced. The model checks that credit, reads in flight and
the return FIFO occupancy seen by the SRAM side always add up to the FIFO
depth, and that the FIFO never holds more than its depth. Each beat is checked
against the oldest outstanding read, so a lost, repeated or reordered beat is
an error. An entry read from either FIFO that was never written, or was already
taken, is an error. A data beat of an older epoch is an error. The liveness
property requires that from every state the outstanding reads can all complete
and the port can be open again.

The SRAM reset follows the reset controller. The core side of the bank port
closes first. The SRAM domain is then reset and released, and the core side
opens last. While its port is closed, the core side sends one abort beat a
cycle for the oldest outstanding read.

What the models leave out
-------------------------

* The coarse reader is not in the final scheduler model. Its one-row requests
  behave like lane requests. It was taken out to bring the run under five
  minutes, together with two other cuts. Windows start only at lines 0 and
  2, and runs with resets stop after three frames. The first version, in which
  counterexamples 1 to 4 below were found, did contain it.
* Arbitration is free in both models. Any eligible requester can be granted,
  so the writer priority and the lane round-robin are not checked, and
  starvation under the real priority order is not covered.
* Every write has two beats, where RTL writes have up to 8. The writer never
  holds back a beat it has put on the bus. It puts no write on the bus while
  the controllers are closed, although the RTL's writers can, because
  ``write_ok`` does not look at the controller's ready. Beats of consecutive
  writes can follow each other on the bus without a gap, which the RTL's
  grant does not allow, so the model is stricter there.
* The scheduler's address pipeline is not modelled. A row reaches the port
  queue as it is issued, and no command of the old epoch arrives after the
  epoch changes.
* The lane's computation, the result path, the packetizer and the block-row
  store are left out. A lane starts its job as soon as its window is complete.
* A lane request has two rows of one burst each. Rows split into several
  bursts, 24-row windows and whole L2 lines are not modelled.
* Returns from different banks reach a lane one at a time. Two banks
  delivering beats to the same lane in the same cycle is not modelled.
* Overlapping resets, a pin reset of every domain and resets of the pixel and
  Ethernet domains are not modelled. The credit model allows one SRAM reset.
  The scheduler model allows one SRAM reset and one core reset per run, both
  only in the two-frame run. The three-frame runs have one reset each.
* Liveness of the scheduler model is not checked in the three-frame run with
  an SRAM reset. That run checks the errors and deadlock only.
* The credit model has no scheduler and no core reset, and write data travel
  with their command. Synchronizers pass whole pointer values, so a pointer
  caught in the middle of a change is not modelled.
* Tags and frames are small counters. Two whole bursts lost in a row would not
  be noticed by the tag check of the credit model, only by the credit
  invariant.
* Liveness of the credit model with two-stage synchronizers is not checked
  within the time limit. That configuration checks deadlock by stuttering
  only.

Rules for the RTL
-----------------

Each rule below was needed to make the models pass. The last column gives the
counterexample or the altered copy of the model that fails without it.

.. list-table::
   :header-rows: 1
   :widths: 5 15 60 20

   * - #
     - Unit
     - Rule
     - Fails without it
   * - R1
     - frame control
     - An SRAM reset breaks the frame in progress and leaves no reference. The
       next frame is searched as a frame without reference. The last writes of
       the newest reference can still be queued when the reset flushes the
       command FIFO.
     - counterexample 1
   * - R2
     - scheduler
     - The scheduler keeps the epoch at which it accepted each window request.
       A row of a request accepted in an older epoch is answered with no-data
       beats and is not sent to the bank.
     - counterexample 2
   * - R3
     - scheduler
     - Every read burst outstanding at an SRAM reset completes exactly once
       with no-data beats. The first model forwarded the controller's abort
       beats whatever epoch their tag carried. The model now answers the
       outstanding bursts from the port's own record and drops every return
       of the old epoch, as the RTL does.
     - counterexample 3
   * - R4
     - frame control
     - Every read of a frame N job is answered before frame N+2 starts. The
       row guard only covers the write buffer, and frame N+2 can write over
       frame N's reference after a swap or after a broken frame.
     - counterexample 4
   * - R5
     - scheduler
     - The row guard mark of a picture stays at the picture height from its
       last line until the next frame start. The buffer still holds the new
       frame, not the reference that a late job expects.
     - copy with the mark back at 0
   * - R6
     - scheduler
     - The row guard is decided in the cycle in which the read burst is
       granted to its bank, and the mark passes a line no later than the grant
       of that line's first write burst. A bank executes its commands in grant
       order, so a read granted before the write still sees the old data.
     - assumed by the model
   * - R7
     - crossing FIFOs
     - A running FIFO side must never see the other side's pointer move
       except by a push or a pop. In the model a side in port reset closes its
       port and keeps its pointers, and the side whose own domain is in reset
       closes its port and, for as long as the reset lasts, sets its pointers
       to the synchronized pointers of the other side. Both sides then agree
       on an empty FIFO at release. A handshake that holds the pointer of the
       side in reset until the other side has emptied itself is another way
       to meet the rule, and it was not modelled.
     - counterexamples 5 and 6
   * - R8
     - SRAM controller
     - ``sram_epoch`` is raised in the core cycle in which the bank port
       closes, from the same synchronized port reset. No data beat is
       delivered after that cycle until the port reopens.
     - copy that raises the epoch one stage early
   * - R9
     - SRAM controller
     - Every accepted read returns exactly once, in order, as data or as abort
       beats. The abort beats come from a core-side table of outstanding reads
       and carry the command's own tag. The table holds the command FIFO depth
       plus the return FIFO depth in entries, so it never stops ``cmd_ready``.
       The port stays closed until the last abort beat is out and the port
       reset is released.
     - copy that reopens before the aborts end
   * - R10
     - SRAM controller
     - A read is loaded only when the credit covers the whole burst. The
       credit is lowered by the burst at loading, raised as the synchronized
       read pointer advances, and set to the full depth while the SRAM domain
       is in reset.
     - planted bug, and copies that lose or keep the credit
   * - R11
     - scheduler
     - Each port's room flag is registered from the data queue's count plus
       the beat in the bus register, and is set only while that leaves more
       than two free entries. The bus reads the flag through a second
       register, so the beat in the bus register and the two beats pushed
       while the flag's fall is on its way still fit.
     - planted copies with the flag one cycle late and with a margin of one
       entry
   * - R12
     - scheduler
     - The beats of a write that a flush drops, whether already sent or
       still queued, are thrown away as they arrive, so none is sent with a
       later command.
     - copy that forgets the beats owed at the start of the flush

Every rule is now met in the RTL. The table gives where, and the test that
exercises it.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - #
     - Where it is met
     - Test
   * - R1
     - ``me_frame_ctl`` clears the reference when a bank port is not ready or
       ``sram_epoch`` changes.
     - top-level runs ``reset_sram_A`` and ``reset_sram_B``
   * - R2
     - ``me_sched`` records the epoch of each accepted request and answers
       every row of an older epoch with no-data beats, unsent.
     - scheduler case ``epoch_unissued``
   * - R3
     - ``me_sched`` answers the outstanding bursts from its own record and
       drops every return of the old epoch, the variant checked on a copy of
       the model.
     - scheduler cases ``epoch_outstanding`` and ``epoch_wrap``
   * - R4
     - ``me_dispatch`` drops the rest of frame N's jobs once frame N+2
       starts, and ``me_collect`` counts its results still arriving as lost.
       A frame start still never waits. An assertion in ``me_core`` fails if
       such a result is passed on.
     - the assertion during every top-level run, and a directed run that
       stalls a bank across two frame starts (planned)
   * - R5
     - ``me_sched`` holds the mark at the picture height until ``wr_buf``
       changes.
     - scheduler case ``guard_after_last_line``
   * - R6
     - ``me_sched`` decides the guard in its address pipeline, and a line is
       passed when its first write burst is issued.
     - scheduler cases ``row_guard`` and ``guard_before_write_grant``
   * - R7
     - ``me_cdc_fifo`` uses the handshake that the model did not cover. The
       write side in reset holds its pointer until the read side, which
       empties itself meanwhile, answers.
     - crossing FIFO testbench ``tb_cdc_fifo``, SRAM controller cases
       ``replay_window_0`` and ``replay_window_1``
   * - R8
     - ``me_shell`` raises ``sram_epoch`` in the core cycle in which the
       core's port reset toward the SRAM domain rises.
     - top-level runs ``reset_sram_A`` and ``reset_sram_B``
   * - R9
     - ``me_sram_ctrl`` answers every outstanding read with abort beats from
       its read tracker and keeps the port closed until the last one is out.
     - SRAM controller cases ``sram_reset_0`` to ``sram_reset_7`` and
       ``abort_drain``
   * - R10
     - ``me_sram_ctrl`` loads a read only when its credit covers the burst.
     - SRAM controller cases ``credit_full_rate``, ``credit_slow_core`` and
       ``credit_after_reset``
   * - R11
     - ``me_sched_port`` sets ``data_ok`` from ``data_count + data_push <
       14`` in a register, behind the register of the write bus in
       ``me_sched``, and ``me_sched`` registers the flag again as
       ``data_room`` beside its bus logic. An assertion in ``me_sched_fifo``
       fails on a push into a full FIFO.
     - scheduler case ``data_queue_full``
   * - R12
     - ``me_sched_port`` drops the write with ``drain_write`` and throws its
       beats away while ``discarding`` is set, and sets ``discarding`` for
       the beats still owed when the flush starts.
     - scheduler case ``flush_drops_writes``

The model of the credit pipeline also passed when the reset controller took
the core's acknowledge straight from the synchronized port reset instead of
from the closed port, and when the port reset reached the core logic one
synchronizer stage earlier than the pointers. Neither choice is therefore a
rule.

Counterexamples and directed tests
----------------------------------

The counterexamples below were found before the models were fixed. Each one is
a directed test for the unit testbench named in the second column. The test
passes when the expected result holds.

.. list-table::
   :header-rows: 1
   :widths: 4 12 30 30 24

   * - #
     - Testbench
     - Counterexample
     - Stimulus
     - Expected
   * - 1
     - top level
     - A clean frame was written and the next frame started, which made it the
       reference. The SRAM reset then flushed the write of its last line, and
       a later read of that line returned data that was never written.
     - Hold the SRAM side so that the last write bursts of a clean frame are
       still queued at the next frame start, then reset the SRAM domain.
     - The following frame's closing record carries the no-reference flag and
       no vector record is sent for it.
   * - 2
     - scheduler
     - A lane request was accepted before the SRAM reset and its row was
       issued after the port reopened. It read a line whose write was lost.
     - Accept a 24-row lane request while ``sram_cmd_ready`` of one bank is
       low, raise ``sram_epoch``, take ``sram_ready`` low and high again, then
       release ``sram_cmd_ready``.
     - Every row of that request not yet sent returns with ``wret_err[1]``
       set, and no command of that requester appears on the bank after the
       epoch change.
   * - 3
     - scheduler
     - A read was in the bank at the SRAM reset. Its abort beats carried the
       old epoch, the scheduler dropped them and the lane waited for ever.
     - Let a bank accept a lane's read commands, raise ``sram_epoch``, then
       return ``sram_rd_abort`` beats with the old epoch in the tag.
     - The lane receives exactly one beat for each beat of its window, every
       outstanding one with ``wret_err[1]`` set, and takes its next job.
   * - 4
     - top level
     - A frame N job waited while frame N+1 swapped buffers, wrote line 0 of
       the job's reference buffer and broke. Frame N+2 started without a swap
       and reset the mark, and the job's read returned frame N+1 data as
       valid.
     - Stall the bank of a frame N window row across a frame N+1 that breaks
       after its first line and the start of frame N+2.
     - No vector record of that job is sent as valid (rule R4).
   * - 5, 6
     - SRAM controller
     - The core side of the command FIFO cleared its write pointer at the port
       reset while the SRAM side still ran. The SRAM side read an entry it had
       already executed. It was found twice, with the acknowledge taken from
       the synchronizer and from a register one core cycle behind it.
     - Send a read and a write, let the SRAM side take the first, assert
       ``core_prst`` and keep ``sram_rst`` low for 8 SRAM cycles, then run the
       rest of the reset sequence.
     - No address is driven twice on the SRAM pins, every accepted read
       returns exactly once as data or abort, and nothing reaches the pins
       after the release until a new command is sent.

The altered copies of the fixed models give further directed tests. Their
failures were produced on purpose and did not occur in the models as
committed.

.. list-table::
   :header-rows: 1
   :widths: 4 12 34 30 20

   * - #
     - Testbench
     - Failure on the altered copy
     - Stimulus
     - Expected
   * - 7
     - scheduler
     - The mark went back to 0 after the last line of the picture, and a
       late read of that buffer returned the new frame's data as valid.
     - Hold a lane's rows in the old reference buffer until the writer has
       written the whole picture, then release them before the next frame
       start.
     - Every held row returns with ``wret_err[1]`` set.
   * - 8
     - SRAM controller
     - The epoch was raised before the port closed, and a data beat of the
       old epoch was delivered.
     - Keep reads returning and reset the SRAM domain.
     - No beat with ``rd_abort`` low appears from the cycle in which
       ``sram_epoch`` changes until the port reopens.
   * - 9
     - SRAM controller
     - The port reopened while abort beats were still owed, and the next
       beat did not match the oldest read.
     - Fill the outstanding table with one-beat reads, then reset the SRAM
       domain with short steps.
     - ``ready_status`` and ``cmd_ready`` stay low until the last abort beat,
       and the beats follow the order of the commands.
   * - 10
     - SRAM controller
     - The credit was not restored at the reset, and the credit sum no longer
       matched the FIFO depth.
     - Reset the SRAM domain while a read burst is in the pipeline, then send
       back-to-back reads.
     - After the release, reads are issued back to back until the return
       FIFO is full, as before the reset.
   * - 11
     - scheduler (case ``data_queue_full``)
     - The room flag was one cycle late. Bank 0's port was still flushing
       after an SRAM reset while the writer wrote a whole frame, so its data
       queue held the beats of lines 0 and 3. The first write of the next
       frame followed line 3 on the bus without a gap, and its first beat
       entered the full queue.
     - Hold bank 0's commands (``sram_cmd_ready`` low) while the top writer
       sends it bursts of 8 and 7 beats, which leave 13 beats in the data
       queue beside the two in the write stage, and then bursts of 8 beats,
       then release it.
     - The data queue of bank 0 reaches 16 beats and never more, the flag
       holds the bus, and every beat reaches the bank with its command. On a
       copy of the port whose flag falls at 15 the case stops at the
       assertion on a push into the full data queue.
