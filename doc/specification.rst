Motion-estimation front end specification
=========================================

Design
------

The front end receives 1080p60 luma from an SDI receiver, scales it down to
three lower rungs (720p, 540p, 360p) and builds a two-level pyramid from it.
One hierarchical motion search runs on the top rung, and its vectors are scaled
and refined by ±4 pixels on each lower rung. Integer vectors and SAD costs are
sent to the host over gigabit Ethernet while the frame is still arriving, and
the host reaches the registers over the same link. For the host's rate control,
every 16×16 block of every rung also gets an activity measure, which is sent
beside its vectors in both variants.

Two variants are built from one source. Variant A reports one vector per 16×16
block of every rung. Variant B also reports the four 8×8 vectors found among the
same candidates. The variant is set by the parameter ``VARIANT`` (8'h0A or
8'h0B) and the picture size by ``TOP_W`` and ``TOP_H``. The product runs at
1920×1080, and the short tests run at 192×108. ``TOP_W`` must be a multiple of
96, because the 540p and 360p widths (``TOP_W/2`` and ``TOP_W/3``) must hold
whole 16-pixel blocks, and ``TOP_H`` must be a multiple of 6.

The device is an LFE5U-85F, speed grade 8, in the CABGA554 package. The design
is split into a fixed shell and a variant core. The shell (``me_shell``)
contains the PLLs, every I/O cell, the video input, the three SRAM controllers,
the Ethernet MAC, the reset controller and every clock-domain crossing. The core
(``me_core``) runs on the 90 MHz core clock alone and meets the shell only
through FIFO ports. The device top ``me_top`` contains one of each. The shell is
placed once and its placement is locked for both variants.

Pictures
--------

Every rung is stored with a height that is a whole number of 16-line block
rows, and L1 and L2 are a half and a quarter of the padded top rung. The sizes
below are given at full size and, in the last column, at the short test size.

.. list-table::
   :header-rows: 1

   * - Picture
     - Code
     - Width
     - Stored height
     - Block
     - Blocks (full size)
     - Short size (active lines)
   * - Top rung (rung 0)
     - 0
     - ``TOP_W``
     - ``TOP_HP = ceil16(TOP_H)`` (1088)
     - 16×16
     - 120×68
     - 192×112 (108)
   * - Pyramid L1
     - 1
     - ``TOP_W/2``
     - ``TOP_HP/2`` (544)
     - 8×8
     - 120×68
     - 96×56
   * - Pyramid L2
     - 2
     - ``TOP_W/4``
     - ``TOP_HP/4`` (272)
     - 4×4
     - 120×68
     - 48×28
   * - Rung 1 (720p)
     - 3
     - ``TOP_W*2/3``
     - ``ceil16(TOP_H*2/3)`` (720)
     - 16×16
     - 80×45
     - 128×80 (72)
   * - Rung 2 (540p)
     - 4
     - ``TOP_W/2``
     - ``ceil16(TOP_H/2)`` (544)
     - 16×16
     - 60×34
     - 96×64 (54)
   * - Rung 3 (360p)
     - 5
     - ``TOP_W/3``
     - ``ceil16(TOP_H/3)`` (368)
     - 16×16
     - 40×23
     - 64×48 (36)

The model (``memodel``) and the RTL compute every step below in exact integer
arithmetic, and their results must agree bit for bit.

Luma and padding
~~~~~~~~~~~~~~~~

The 10-bit Y sample ``y`` is rounded to 8 bits as ``min((y + 2) >> 2, 255)``.
The top rung is padded to ``TOP_HP`` lines by repeating line ``TOP_H − 1``.

The pyramid is derived from the padded top rung ``T`` as

``L1[y][x] = (T[2y][2x] + T[2y][2x+1] + T[2y+1][2x] + T[2y+1][2x+1] + 2) >> 2``

and L2 is made from L1 in the same way. L1 and L2 are never padded on their own.

The lower rungs are scaled from the active top picture (``TOP_W`` × ``TOP_H``,
without the padding lines). Each is then padded to its stored height by
repeating its own last scaled line. The same padded picture is kept in the
block-row store and written to SRAM.

Scalers
~~~~~~~

Each scaler is separable. The horizontal pass runs first, its output is
clamped to 8 bits, and the vertical pass runs on those 8-bit samples. For a
ratio ``n/d``, output sample ``k`` sits at input position
``(k + 1/2)·d/n − 1/2``, which splits into an integer ``base`` and a phase.

.. list-table::
   :header-rows: 1

   * - Rung
     - Ratio
     - Position
     - Base
     - Phase (fraction)
   * - 1
     - 2/3
     - ``1.5k + 0.25``
     - ``3k/2`` for even k, ``(3k − 1)/2`` for odd k
     - 0 (1/4) for even k, 1 (3/4) for odd k
   * - 2
     - 1/2
     - ``2k + 0.5``
     - ``2k``
     - 0 (1/2)
   * - 3
     - 1/3
     - ``3k + 1``
     - ``3k + 1``
     - 0 (0)

Output ``k`` uses six taps. Tap ``t`` (0 to 5) reads input sample
``clamp(base − 2 + t, 0, N − 1)``, where ``N`` is the input length of that pass
(``TOP_W`` for the horizontal pass, ``TOP_H`` for the vertical pass). The output
is ``clamp((Σ c[t]·s[t] + 64) >> 7, 0, 255)``, with an arithmetic shift.

.. list-table::
   :header-rows: 1

   * - Ratio, phase
     - c[0]
     - c[1]
     - c[2]
     - c[3]
     - c[4]
     - c[5]
   * - 2/3, phase 0
     - −3
     - 10
     - 79
     - 46
     - −4
     - 0
   * - 2/3, phase 1
     - 0
     - −4
     - 46
     - 79
     - 10
     - −3
   * - 1/2
     - −1
     - 10
     - 55
     - 55
     - 10
     - −1
   * - 1/3
     - 5
     - 32
     - 54
     - 32
     - 5
     - 0

Every row sums to 128. The table is produced once by
``model/tools/gen_coeffs.py`` and the same values are held in ``memodel`` and in
``rtl/pkg/me_pkg.sv``. The generator places tap ``t`` at distance
``x = (t − 2) − frac`` and weights it with ``r·sinc(x·r)`` times a Hann window
of half-width 3 (zero for ``|x| ≥ 3``), where ``r = n/d``. The taps are scaled
to a sum of 128 and rounded, and the rounding residue is added to the largest
tap. The committed table is authoritative.

Search
------

Coarse step
~~~~~~~~~~~

The coarse step searches the 4×4 L2 block at (``4·bx``, ``4·by``) of every
top-rung block exhaustively over ``dx, dy`` in −32 to 32 (4,225 candidates,
±128 top-rung pixels). A candidate whose reference block leaves the L2 picture
is skipped, which is the case when ``4·bx + dx < 0`` or
``4·bx + dx + 4 > L2_W``, and likewise in y with the stored L2 height. The SAD
is taken over the 16 pixels of the current L2 block of this frame against the
reference L2 picture.

Each candidate is ranked by a cost that adds a bias toward the predictor ``p``,

``cost = SAD + λ·(|dx − px| + |dy − py|)`` with ``λ = 2``,

and the winner is the candidate with the smallest key
(cost, ``|dx − px| + |dy − py|``, ``(dy + 32)·65 + (dx + 32)``), compared in that
order. The predictor is the coarse vector of the block directly above (same
column, previous block row) in this frame, and (0, 0) on block row 0. The
coarse result carries the winner's SAD, not its cost.

Refinement steps
~~~~~~~~~~~~~~~~

The mid step (L1, 8×8 block), the full step (top rung, 16×16) and the
lower-rung step (rung picture, 16×16) share one rule. Each has an unclamped
centre ``c``, which is twice the coarse vector for the mid step, twice the mid
vector for the full step and the scaled top-rung vector for a lower-rung step.

The centre is clamped per component so that every candidate lies inside the
picture. ``cc = clamp(c, 4 − X, W − B − 4 − X)``, where ``X`` is the pixel
origin of the block, ``B`` the block size and ``W`` the picture width (the
stored height for y). The 81 candidates are ``cc + (ox, oy)`` with ``ox`` and
``oy`` in −4 to 4, and all of them are inside the picture.

The winner has the smallest key
(SAD, ``|ccx + ox − cx| + |ccy + oy − cy|``, ``(oy + 4)·9 + (ox + 4)``), and the
step's vector is ``cc + (ox, oy)`` of the winner.

In variant B, the full step and the lower-rung steps also keep a winner for each
8×8 quadrant of the 16×16 block (0 top left, 1 top right, 2 bottom left,
3 bottom right). Each quadrant uses the same 81 candidates and the same key,
with the quadrant SAD in place of the block SAD.

Tie rule
~~~~~~~~

Ties are frequent, because flat areas give the same SAD for many candidates.
A coarse tie goes to the candidate closest to the coarse vector of the block
above, and a refinement tie goes to the candidate closest to the unclamped
centre. Only when the distance also ties does the raster index decide. The
coarse bias goes further than the tie rule. A candidate away from the predictor
must beat it by 2 for every pixel of distance, which keeps noisy and
weakly textured areas on the motion of the row above.

Plain raster order would fail on flat content. On a flat grey area every coarse
candidate of a block has SAD 0, so the first candidate in raster order wins and
the coarse vector becomes (−32, −32). The mid and full steps tie the same way
and each move a further −4, giving a mid vector of −68 and a top-rung vector of
−140 in both components. A 360p block then inherits ``s(−140) = −47`` and
searches −51 to −43, so it never tries zero, and the static picture reports a
large false motion. With the rules above, the predictor keeps a flat area at the
vector of its neighbours (zero from block row 0 down), and the refinement
steps stay on their centre.

The bias was chosen by the lower-rung quality run. With λ = 0 the shared search
came within 3% of the independent search on 3 of the 27 rung and sequence
pairs of the full-size set, and with λ = 2 on 9. The other rules tried and the
rungs that cannot meet the target are recorded in ``runs/quality-rules.md``.

Broadcast to lower rungs
~~~~~~~~~~~~~~~~~~~~~~~~

Rung ``r`` has the factor ``n/d`` (2/3 for rung 1, 1/2 for rung 2, 1/3 for
rung 3). Its block at column ``i``, row ``j`` takes the full-step vector of the
top-rung block at

``(min(floor((16i + 8)·d / (16n)), TOP_BW − 1), min(floor((16j + 8)·d / (16n)), TOP_BH − 1))``

where ``TOP_BW`` and ``TOP_BH`` are the top-rung block counts. For rung 2 the
point falls on the corner of four top-rung blocks, and the rule picks the lower
right one. Each component is scaled as
``s(v) = sign(v)·floor((2·|v|·n + d) / (2d))``, which rounds halves away from
zero. For example ``s(−3) = −2`` and ``s(3) = 2`` at 1/2, and ``s(−1) = 0`` at
1/3.

Activity measure
----------------

The activity measure describes the current 16×16 block alone. It is computed
from the block's 256 pixels of 8-bit luma as stored, so the padding lines of
the last block row of a rung are included. At full size, for example, top row
67 holds lines 1080 to 1087, which repeat line 1079. The measure uses no
reference picture, reads nothing from SRAM and carries neither a parity bit
nor a no-data bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Width
   * - Sum
     - ``S = Σ x`` over the 256 pixels
     - 16 bits
   * - Mean
     - ``m = (S + 128) >> 8``
     - 8 bits
   * - Activity
     - ``Σ |x − m|`` over the 256 pixels
     - 16 bits, at most 65,280

S is at most 256 × 255 = 65,280, so ``S + 128`` still fits 16 bits and m is at
most 255. Two blocks worked by hand fix the arithmetic. A flat block of value v
gives ``S = 256·v``, ``m = v`` and activity 0. A block of eight lines of 0 above
eight lines of 255 gives S = 32,640, m = 128 and activity
128 × 128 + 128 × 127 = 32,640.

Jobs that compute it
~~~~~~~~~~~~~~~~~~~~

Full-step jobs (top rung) and lower-rung jobs compute the measure of their own
current block beside their search, so a searched frame needs no extra job. Mid
jobs do not compute it. In a frame without a reference whose search is enabled,
the dispatcher sends one activity-only job (step 3) for every 16×16 block of
every rung in the frame's block set, and nothing else: no coarse feed, no mid
job and no SRAM read.

The block set of a frame without a reference is that of a searched frame. A
clean frame covers every block row of every rung, and a broken frame the rows
given in Frames (Broken frames). A lower-rung block row waits for its source
top-rung row to be complete, which in a frame without a reference means that
every activity-only job of that top-rung row has ended. A frame whose search is
disabled (``CONTROL`` bit 0 at its start) sends no record but its closing
record.

Frames
------

The frame number counts every frame start that the core sees, clean or broken,
from 0 after a core reset. A frame is clean when it arrived whole, which means
exactly ``TOP_H`` active lines of exactly ``TOP_W`` samples with no lock loss,
no pixel-domain reset, no SRAM-domain reset, no video FIFO overflow and no
writer overrun during the frame.

Two buffer sets (0 and 1) hold the pictures in SRAM. At a frame start the write
and reference buffers swap if the previous frame was clean, and ``wr_buf``
changes two core cycles after the core takes the start beat from the video FIFO.
Otherwise the new frame overwrites the same write buffer. A core reset sets
``wr_buf`` to 0. A start that arrives while a frame is still in progress ends
that frame as broken, so it is never a reference. The search enable of
``CONTROL`` is latched at each frame start.

The reference of a frame is the last clean frame since the last core reset or
SRAM reset. A frame without one is written as usual and sends no vector
records. It sends the activity records of its block set (see Activity measure)
and then its closing record with the no-reference flag. If it breaks, the next
frame still has no reference. An SRAM reset can flush writes that are still
queued for the newest clean frame, so it leaves no reference. It is seen as a
bank port that is not ready or as a change of ``sram_epoch``. The frame after
the reset has no reference and keeps the same write buffer, and the frame after
that is searched against it if it is clean. Frame numbers continue across an
SRAM reset.

Search order
~~~~~~~~~~~~

One frame is searched at a time. The tail jobs of frame N still run with frame
N's own ``ref_buf`` after frame N + 1 has started to arrive, and frame N's
closing record is handed to the packetizer before frame N + 1's start event
(``fs_valid``). Frame control queues up to four frames that have ended and
wait for their closing record.

Within the searched frame the dispatcher serves, in this order, the coarse
feed, full jobs, mid jobs and lower-rung jobs. Among lower-rung block rows the
oldest goes first, judged by the top-rung line at its bottom edge, and a tie
goes to the smaller rung number. A lane takes the next job whenever one is due,
so results and records come back in completion order. A frame without a
reference is dispatched in its turn like a searched one, so its activity-only
jobs start only after every job of the frame before it has been dispatched.

Broken frames
~~~~~~~~~~~~~

A broken frame ends without a buffer swap, and its search finishes every block
that it can still complete from lines stored before the break. These are the
following block rows:

* every top-rung block row whose 16 lines arrived, never the last row, which
  holds line ``TOP_H − 1`` and the padding lines,
* every lower-rung block row whose last line had all its vertical taps
  (input line ``base + 3`` of that line) arrive, that holds no padding lines,
  and whose broadcast source top-rung row is complete.

A line counts as arrived only when the core has taken its last pixel pair before
the break, so a short line never counts. A line with too many samples counts
with its first ``TOP_W`` samples, because the break is found at the sample after
them. The last pair of line ``TOP_H − 1`` waits for the next timing code, so in
a broken frame that line never counts, even when the frame breaks only at one
line too many.

Every block of these rows gets its records, the activity record included, and
in a frame without a reference the activity record is a block's only record.
The closing record carries the broken flag, and its latency is counted from the
break. Records already sent stand. The model computes the same block set, so a
testbench can expect it exactly unless jobs were lost as described below.

Lost records
~~~~~~~~~~~~

A lane result whose error bit 1 (no data, from its own window reads) is set
drops its whole block. None of the block's records is sent, its activity
record included, although the measure itself read no SRAM. Every record of the
block is counted as lost (2 in variant A, 6 in variant B), and the closing
record of its frame gets the record-loss flag. A mid result with error bit 1
counts its block's records in the same way and skips its full job. After a mid
or full result with error bit 1 the block has no full result, so the lower-rung
blocks that take it as source are searched around (0, 0) and carry the no-data
bit. A result with error bit 0 (parity) is sent and sets the parity-error
flag, which the activity record does not carry. Neither bit changes whether the
frame is clean.

Once the frame two after the searched frame starts (frame N + 2 for frame N),
the rest of frame N's jobs are dropped and its results that still arrive are
counted as lost. By then frame N + 2 can write over frame N's reference, which
the row guard no longer covers. A stale result drops its block exactly as a
result without data does. The rule also covers activity-only jobs, which read
no reference, and a stale activity-only result counts 1 record. The closing
record carries the record-loss flag, and a simulation assertion in ``me_core``
fails if such a result is passed on. In normal operation the latency bound
keeps every tail job far inside this limit.

If a block row that the frame's jobs still need has already left the
block-row store, the frame's search stops there with the record-loss flag.

Core reset and blanking
~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears all of this. The frame number restarts at 0, no reference
is left, and the frame in progress sends no closing record.

After the last active line, the top-rung padding and the scaler flush need
about 1,300 core cycles at the short size and 15,400 at full size, against the
60,000 core cycles of the 45 blanking lines of 1080p60. A frame that starts
before they have finished, or one that overflows a writer FIFO, is broken
(``pipe_overrun``). Each writer FIFO holds 32 beats (64 words) a stream, so a
burst can wait about 96 cycles for its bank.

At the short size, lines must have at least 472 samples (the 192 active samples
and the 280 blanking samples of 1080p), and frames at least 30 blanking lines,
which cover a frame's tail. Shorter lines or blanking can overwrite the
block-row store and let the next frame's writer meet the tail's reads.

External memory
---------------

Each of the three banks is a 1M×36 pipelined ZBT synchronous SRAM at 2.5 V. The
device samples an address at clock edge k, drives read data from edge k + 1 to
edge k + 2 and takes write data at edge k + 2, so reads and writes follow each
other with no idle cycle. Line ``y`` of every picture is stored in bank
``y mod 3``, so raster writes, window reads and coarse-ring fills spread evenly
over the banks and one window row is a single burst in one bank.

A 36-bit word holds four pixels. The pixel with ``x mod 4 = k`` is byte ``k``,
held in bits ``[9k+7:9k]`` with its parity bit at ``[9k+8]``. Parity is even,
so each 9-bit group contains an even number of ones. The core side sees 32-bit
words with byte ``k`` in ``[8k+7:8k]``.

The word address of pixel (x, y) of picture P in buffer set b is
``BUF_BASE[b] + PIC_BASE[P] + (y / 3)·WPL[P] + x / 4``.

.. list-table::
   :header-rows: 1

   * - Picture
     - ``PIC_BASE``
     - ``WPL`` (full size)
     - Words used in bank 0
     - Space to the next base
   * - Top
     - 0x00000
     - 480
     - 363 × 480 = 174,240
     - 176,128
   * - L1
     - 0x2B000
     - 240
     - 182 × 240 = 43,680
     - 45,056
   * - L2
     - 0x36000
     - 120
     - 91 × 120 = 10,920
     - 12,288
   * - Rung 1
     - 0x39000
     - 320
     - 240 × 320 = 76,800
     - 77,824
   * - Rung 2
     - 0x4C000
     - 240
     - 182 × 240 = 43,680
     - 45,056
   * - Rung 3
     - 0x57000
     - 160
     - 123 × 160 = 19,680
     - 36,864

``BUF_BASE`` is 0x00000 for set 0 and 0x60000 for set 1, and ``WPL`` is the
picture width divided by 4 at any size. Bank 0 holds the most lines and uses
369,000 words per buffer set, 738,000 of its 1,048,576 words in all. Set 1 ends
at word 769,248.

Traffic
~~~~~~~

Window rows are fetched as whole words, so an unaligned 24-pixel row costs 7
words and a 16-pixel row 5 words.

.. list-table::
   :header-rows: 1

   * - Traffic per frame
     - Arithmetic
     - Words
   * - Writes of all six pictures
     - 522,240 + 130,560 + 32,640 + 230,400 + 130,560 + 58,880
     - 1,105,280
   * - Full-step and lower-rung windows
     - (8,160 + 6,560) jobs × 24 rows × 7 words
     - 2,472,960
   * - Mid-step windows
     - 8,160 jobs × 16 rows × 5 words
     - 652,800
   * - Coarse-ring fill
     - L2 read once, 480 × 272 / 4
     - 32,640
   * - Total
     -
     - 4,263,680

At 60 frames a second and 4 bytes a word the demand is 1,023 MB/s. The budget
is 1.26 GB/s (three banks × 150 MHz × 4 bytes × 70% efficiency), so the demand
is 81% of it. Each bank carries 0.95 words per core cycle (1,421,227 words in
1.5 M core cycles), and its core-side ports move two words per core cycle in
each direction. Window fetches have a fixed size, so worst-case motion does
not change the load. The activity measure adds no SRAM traffic, and a frame
without a reference reads nothing.

The requirements quote about 905 MB/s for this traffic. That figure stands as
the external one. It counts each window by its pixels (144 words for a 24×24
window, 64 for a 16×16 one), which gives 3,779,840 words or 907 MB/s. The
difference to 1,023 MB/s is word alignment, and the budget above is checked
with the aligned figure.

Window scheduler
----------------

The scheduler (``me_sched``) serves fourteen requesters: the ten lanes, the
coarse-ring reader, the top-rung writer, the pyramid writer (L1 and L2) and the
rung writer (all three lower rungs). It makes one grant a cycle. Writers win
first, in the order top, pyramid, rung, because video cannot wait. The coarse
reader comes next, and the lanes share what is left in round-robin order,
starting with the lane above the last lane granted. The grant is registered,
so a requester granted in one cycle is skipped in the next.

.. list-table::
   :header-rows: 1

   * - Index
     - Requester
   * - 0 to 9
     - lanes
   * - 10
     - coarse-ring reader
   * - 11, 12, 13
     - top-rung, pyramid and rung writers

Each read request names its buffer set, picture, first word column, first line,
words per row and row count (``window_req_t``). The scheduler issues the rows in
order and splits every row into bursts of at most 16 consecutive words in bank
``y mod 3``. A 7-word or 5-word window row is one burst, and a 120-word L2 line
is eight. A requester keeps at most one request outstanding and receives at
most one beat a cycle. ``wreq_ready`` is high while the requester is idle,
whatever its ``wreq_valid``, and it rises again three cycles after the last
beat of the request, because the test that the request has drained is
registered. A request with 0 rows or 0 words completes with no beats.

Returns carry the row index within the request (``wret_row``) and the beat
index within the row (``wret_beat = 8·burst + rd_beat``), and they are written
straight into the requester's buffer, so no reordering is needed. Beats of one
row return in order, and rows of one request may interleave. ``wret_err[0]``
marks a parity error in a beat that still carries data, and ``wret_err[1]`` a
beat without data (row guard, SRAM reset or ``rd_abort``).

A writer presents its request on ``wrq`` and keeps it stable until
``wrq_ready``, which is a registered grant one cycle long. Its
``ceil(words/2)`` data beats follow, and only one writer uses the write-data
bus at a time.

Bank ports
~~~~~~~~~~

Each bank port reaches its SRAM controller through one register stage in each
direction (``me_skid``), because the port's queues sit in the centre of the
device and the controllers sit beside their banks on three sides of it.

.. list-table::
   :header-rows: 1

   * - Channel
     - Stage
     - Ready toward the port
     - Latency added
   * - Commands
     - two entries
     - from a flip-flop
     - 1 core cycle
   * - Write beats
     - two entries
     - from a flip-flop
     - 1 core cycle
   * - Read beats
     - one register
     - none
     - 1 core cycle

A two-entry stage passes one entry a cycle, and ``sram_cmd_valid`` and
``sram_wr_valid`` come from its output register. A read burst therefore comes
back two core cycles later than it would without the stages. The return space
that a read reserves at its grant is held until its beats leave the port's
return queue, so a beat in the read stage is already counted and no further
entry is reserved for it. The stages are reset with the scheduler.

The write-data bus reaches the ports through one register, shared by the three
ports for the data and one bit per port for the push. A beat therefore enters a
port's write-data queue one core cycle after the writer's ``wd_valid`` and
``wd_ready`` meet. The queue holds 16 beats, and the flag that lets the bus push
into it is registered from the queue's count and the beat in the register. The
scheduler takes each port's flag through a second register beside its bus logic
before it drives ``wd_ready``. The flag is low once the queue and the register
together reach 14, which leaves room for the two beats pushed while its fall is
still on its way to the bus.

After a write command the port sends no further command into its stage until
the write's data beats have left its queue. The next command can therefore
reach the controller while the last beats of the write are still in the write
stage, and the controller holds it back with ``cmd_ready`` until they have
arrived. While ``sram_ready`` of a bank is low, reads to it are held back and
writes are queued. The tag on a bank port is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - low two bits of the SRAM epoch at issue
   * - 13:10
     - requester index (11 to 13 for writes)
   * - 9:5
     - row index within the request
   * - 4:3
     - 0
   * - 2:0
     - burst index within the row

Buffers and the row guard
~~~~~~~~~~~~~~~~~~~~~~~~~

Frame control gives the scheduler ``wr_buf``, which changes only at a frame
start. Every read names its own buffer set (the job's ``ref_buf``), because the
tail jobs of frame N can still read the pictures of frame N − 1 after frame
N + 1 has started to write the same set. A picture's writes go to the
``wr_buf`` seen at its first burst, so a picture that finishes after the next
frame start stays in its own buffer.

For each picture the scheduler keeps the next line that its writer will write
in ``wr_buf``. A line counts as passed once the first write burst of that line
has been issued to its bank. A read burst of buffer ``wr_buf`` at a line below
that mark is not sent to the SRAM, and its beats return with error bit 1 (no
data), as does the rest of that row. After the picture's last line the mark
stays at the picture height until ``wr_buf`` changes, because the buffer then
holds the new frame and not the reference that a late job expects. The guard
is checked in the cycle the read burst is issued, and each bank executes its
commands in issue order, so a read issued ahead of the write of its line
returns the old picture. Within the latency bound the tail reads of frame N and
the first writes of frame N + 1 into the same set stay more than 600 lines
apart at full size, so the guard fires only after a fault.

Epochs
~~~~~~

The shell counts SRAM resets in the three-bit ``sram_epoch``. It counts on the
core clock from the core's port reset toward the SRAM domain, which is
synchronized into the core domain and rises at a core clock edge, so the count
needs no crossing of its own. The count and every controller's copies of that
port reset take the rise at the same edge. The scheduler compares all three bits
and writes the low two into the tag.

After the epoch changes, each bank port flushes for at least eight cycles, and
every read burst of the old epoch is answered with no-data beats. A burst that
is already in the bank is completed from the scheduler's own record of it, and
every row of a request accepted before the change is answered without being
sent, whether it was queued for the bank or not yet issued. Writes still queued
are dropped with their data. Returns of the old epoch that arrive later are
dropped, because their bursts have already been answered.

The flush also empties the port's command and write stages, so a command or
beat caught there is lost exactly as one in the controller's FIFO, and a read
among them is answered with the other outstanding bursts. The flush begins one
cycle after the epoch changes. The shell moves ``sram_epoch`` in the cycle in
which the controllers close their core ports, and the ports stay closed for far
more than one cycle, so no entry leaves a stage between the reset and the flush.
A read beat still in the read stage reaches the port a cycle later and is
dropped by its tag like any other late return.

SRAM controller core port
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one such port on the core clock, on the shell side of the
crossing. Directions are seen from the controller.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - command handshake
   * - ``cmd_write``
     - in
     - 1 write, 0 read
   * - ``cmd_addr[19:0]``
     - in
     - first word
   * - ``cmd_len[4:0]``
     - in
     - 1 to 16 words at consecutive addresses
   * - ``cmd_tag[15:0]``
     - in
     - returned with the read data
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - write beats, ``ceil(len/2)`` per write command, in command order
   * - ``wr_data[63:0]``
     - in
     - word 0 in ``[31:0]``, word 1 in ``[63:32]`` (ignored on the last beat of
       an odd burst)
   * - ``rd_valid``
     - out
     - read beat, always accepted by the core
   * - ``rd_data[63:0]``
     - out
     - two words, packed as ``wr_data``
   * - ``rd_tag[15:0]``, ``rd_beat[3:0]``, ``rd_last``
     - out
     - tag of the command, beat index, last beat
   * - ``rd_perr``
     - out
     - parity error in a word of this beat
   * - ``rd_abort``
     - out
     - the beat carries no data because the SRAM domain was reset while the
       read was outstanding (``rd_valid`` is 1 on such a beat)
   * - ``ready_status``
     - out
     - 0 while the SRAM domain or this port is in reset

The controller executes reads and writes in the order of their commands. It
issues a read to the device only when its return FIFO has space for the whole
burst (a credit counter in the SRAM domain), so the return FIFO never
overflows and ``rd_valid`` needs no ready. ``cmd_ready`` is low while a write's
data beats are still owed and while 32 reads are outstanding.

On an SRAM reset every outstanding read completes with ``rd_abort`` beats that
carry its own tag, in command order. The port stays closed until the last of
them is out, and then until the reset sequence reopens it (the first command
after a reset waited up to 47 core cycles in the unit testbench). A write whose
address is already on the pins when the reset arrives finishes its data phase,
and the data bus is released about four SRAM cycles later.

Read latency
~~~~~~~~~~~~

A read word reaches the controller's return path a fixed number of SRAM cycles
after the controller issues its address. ``SRAM_READ_LATENCY`` of ``me_shell``
(``READ_LATENCY`` of ``me_sram_ctrl``) counts these cycles from the issue
register, which holds the address for the pins, to the transfer register,
which takes the word from the I/O cell's input register. The board needs 5,
which is the default of both.

.. list-table::
   :header-rows: 1

   * - ``sram_clk`` edge
     - Register or event
   * - n
     - issue register (``pin_a`` of ``me_sram_ctrl``) takes the address
   * - n + 1
     - I/O cell output register drives the address pins, and the SRAM samples
       them at the forwarded edge half a cycle later (edge k)
   * - n + 4
     - I/O cell input register catches the read word, which the SRAM drives
       from its edge k + 1
   * - n + 5
     - transfer register (``word_in``) takes the word

A second register moves the word away from the pins before its parity is
checked and two words are joined into a beat. The I/O timing budget (section
SRAM banks) derives edge n + 4 from the forwarded clock's phase. The count is
the one that the earlier capture clock at 180° also needed, because the input
register moved half a cycle earlier onto ``sram_clk`` while the forwarded clock
moved the SRAM's data half a cycle later.

The SRAM model of the testbenches (``tests/top/zbt_sram.sv``) drives read data
with the worst board delays of the budget, so the testbenches run the board's
latency. The SRAM controller bench fails when the controller is built with a
latency of 4 or 6.

Requester ports
~~~~~~~~~~~~~~~

Read requesters present ``wreq_valid``, ``wreq_ready`` and ``wreq``
(``window_req_t``) and receive ``wret_valid``, ``wret_row[4:0]``,
``wret_beat[5:0]``, ``wret_data[63:0]`` and ``wret_err[1:0]``. Writers present
``wrq_valid``, ``wrq_ready`` and ``{picture, y[10:0], x_word[8:0], words[4:0]}``
followed by ``ceil(words/2)`` data beats on ``wd_valid``, ``wd_ready`` and
``wd_data[63:0]``. In every valid/ready pair a transfer happens in a cycle where
both are 1, and valid never depends combinationally on ready.

Refinement lanes
----------------

A lane (``me_lane``) computes 32 useful absolute differences a cycle in both
block sizes. A 16×16 job (full step or lower rung) runs two candidates a cycle,
one block row each, with pairs running across the end of a candidate row, so
81 candidates take 41 pairs × 16 rows = 656 cycles. A mid job runs four 8-pixel
candidates a cycle and takes 21 groups × 8 rows = 168 cycles. A second window
buffer takes the next job's window while the current job computes, and jobs run
back to back when the next window is in.

A full-step or lower-rung job also computes the activity measure of its current
block, in two passes on one of the lane's two difference engines. The first
pass compares the block with a reference of zeros, so the adder tree gives S.
The second compares it with a reference of m, so the tree gives the activity.
The pair datapath takes one 16-pixel current line a cycle for both engines, so
each pass takes all 16 cycles, plus the cycles in which its sum leaves the
tree. A pass of 8 cycles on both engines would add lines 0 to 7 twice and miss
lines 8 to 15. How the lane presents the constant reference is free, but it
must come almost without logic to stay inside the growth bar of the Resources
section. A multiplexer in front of every
difference costs at least one LUT4 a bit, 256 a lane, which is more than the
whole bar.

An activity-only job (step 3) makes no window request. The lane takes its 16
current rows and runs the same two passes.

.. list-table::
   :header-rows: 1

   * - Job
     - Cycles, at most
   * - 16×16 (full step or lower rung), back to back
     - 692 (656 for the search, 2 × 18 for the passes)
   * - Mid, back to back
     - 168
   * - Activity-only, from its last current row to its result
     - 64

The lane budget below is built on these bounds.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``job_valid``, ``job_ready``, ``job`` (``lane_job_t``)
     - in, out, in
     - next job, accepted while the second window buffer is free and the
       previous job's current rows and window have all arrived
   * - ``cur_valid``, ``cur_row[3:0]``, ``cur_data[127:0]``
     - in
     - current block of the job just accepted, one row per cycle in order
       before its computation starts (16 rows of 16 pixels, or the 8 L1 rows
       of 8 pixels in ``[63:0]`` for a mid job), pixel 0 in ``[7:0]``
   * - ``wreq_*``
     - out, in, out
     - window request, issued once all current rows of the job are in, and
       never for an activity-only job
   * - ``wret_*``
     - in
     - window returns for this lane and epoch
   * - ``res_valid``, ``res_ready``, ``res`` (``lane_result_t``)
     - out, in, out
     - result, with ``err`` the OR of ``wret_err`` over the job, held until
       it is taken

The dispatcher sees ``job_ready`` one register late and sends the job two
stages after it picks the lane. This is safe because job words to the lanes
leave at least 20 cycles apart.

The window of a 16×16 job is 24 rows of 24 pixels starting at
(``X + cc_x − 4``, ``Y + cc_y − 4``), fetched as 7 words a row in 4 beats
(word 1 of the last beat unused). A mid job fetches 16 rows of 16 pixels as 5
words a row in 3 beats. ``win_x_word`` is the first word column and
``win_shift`` the byte offset of the window's left edge in that word.

``lane_job_t`` carries the step (0 mid, 1 full, 2 rung, 3 activity-only), the
rung, the block column and row, the clamped and the unclamped centre (signed 10
bit), the window position, the 16-bit frame tag and ``ref_buf``. An
activity-only job uses only the step, rung, block column and row and the frame
tag, and its other fields are don't-care. ``lane_result_t`` carries the job's
identity, the vector (signed 10 bit), the 16-bit SAD, ``err``, in variant B for
16×16 jobs four quadrant vectors and 14-bit quadrant SADs (zero otherwise), and
last the 8-bit ``mean`` and the 16-bit ``activity``. These two are valid for
full, rung and activity-only jobs and zero for mid jobs. An activity-only result
has the vector, SAD, ``err`` and quadrant fields at zero.

Lane budget
~~~~~~~~~~~

Each top-rung block needs a mid and a full job (168 + 692 = 860 cycles), and
each lower-rung block one 692-cycle job.

.. list-table::
   :header-rows: 1

   * - Work
     - Arithmetic
     - Lane cycles a frame
   * - Top rung
     - 8,160 blocks × 860
     - 7,017,600
   * - Lower rungs
     - (3,600 + 2,040 + 920) blocks × 692
     - 4,539,520
   * - Total
     -
     - 11.56 M
   * - Capacity
     - 10 lanes × 90 MHz / 60
     - 15.0 M

The load is 77%, up from 74% with the 656-cycle jobs of release 1.0. Steady
top-rung work takes 860 lane cycles every 169 cycles (the coarse rate below),
which keeps 5.1 lanes busy and leaves about 4.9 lanes for the lower rungs.

The full-length run counts a lane as occupied from the job's acceptance to the
taking of its result, so window fetches and held results add to the budget's
figure. At release 1.0 it measured 81.7% to 81.9%. The passes add at most 36
cycles to each of the 14,720 jobs of 16×16 blocks, which is 529,920 lane cycles
or 3.5% of the capacity, so you should expect at most about 85.4% in that run.
The activity-only jobs of a frame without a reference take at most
14,720 × 64 = 0.94 M lane cycles after their current rows, about 6% of the
capacity.

Coarse unit
-----------

The coarse unit (``me_coarse``) evaluates a tile of 5×5 candidates of 16
pixels each cycle (400 differences). The 65×65 candidate square is exactly 13×13
tiles, so a block takes 169 cycles and a block row of 120 blocks 20,280 cycles.
A block row arrives every 16 lines, and a 1080p60 line lasts 1/(60 × 1125) s,
which is 1,333.3 core cycles. The block-row period is 21,333 cycles, so the unit
runs at 95% of it, and keeping pace needs 120 × 4,225 × 16 / 21,333 = 380
differences a cycle.

The unit takes the current top-rung blocks of a block row in column order and
derives each L2 block from them exactly. Predictors come from its own row
memory. Its L2 reference ring of 72 lines (9 banks of 8 lines) is filled through
its own requester port with whole L2 lines (``picture`` 2, ``rows`` 1,
``words = L2_W/4``). A block row's candidates touch L2 lines ``4·by − 32`` to
``4·by + 35``, and the rest of the ring holds the prefetch of the next row. The
ring takes 18 EBR, the band buffer that feeds the 16 rows of the candidate
patch 8 EBR and the predictor row 1 EBR.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cur_valid``, ``cur_ready``
     - in, out
     - one row of the current top-rung block a transfer
   * - ``cur_row[3:0]``, ``cur_data[127:0]``
     - in
     - row index and 16 pixels, pixel 0 in ``[7:0]``
   * - ``cur_bcol[6:0]``, ``cur_brow[6:0]``, ``cur_frame[15:0]``, ``cur_ref_buf``
     - in
     - block position, frame tag and the buffer set of the reference
   * - ``rreq_valid``, ``rreq_ready``, ``rreq`` (``window_req_t``)
     - out, in, out
     - ring fill request to the scheduler
   * - ``rret_valid``, ``rret_row[4:0]``, ``rret_beat[5:0]``, ``rret_data[63:0]``, ``rret_err[1:0]``
     - in
     - ring fill returns, as for a lane
   * - ``cv_valid``, ``cv_ready``, ``cv`` (``coarse_result_t``)
     - out, in, out
     - result: block position, frame tag, signed 7-bit vector and the
       winner's 12-bit SAD

The unit starts a new frame when block row 0 arrives with a frame number other
than the last one, and it then refills its ring from that frame's reference
buffer. Once it has taken row 0 of a block, ``cur_ready`` stays high until the
block's last row, and the dispatcher relies on this to send the 16 rows back to
back.

Block-row store and job order
-----------------------------

The store keeps the current lines that the jobs compare against.

.. list-table::
   :header-rows: 1

   * - Rung
     - Block rows kept
     - Bytes
   * - Top
     - 3
     - 3 × 16 × 1,920 = 92,160
   * - Rung 1
     - 3
     - 3 × 16 × 1,280 = 61,440
   * - Rung 2
     - 2
     - 2 × 16 × 960 = 30,720
   * - Rung 3
     - 2
     - 2 × 16 × 640 = 20,480
   * - Total
     -
     - 204,800 (100 EBR as 2048×8)

L1 current blocks are computed as the 2×2 mean of the stored top lines.
Top-rung work is dispatched ahead of lower-rung jobs, in the order given in
Frames (Search order). A lower-rung block row is ready when its last stored line
is in and every top-rung block row holding one of its source blocks has finished
its full steps. When a block's last job ends, the store checks whether the
block's lines were overwritten before then and counts the block. You read the
count in ``OVERWRITE_COUNT``, and the frame's closing record carries the store
overwrite bit 48 (see the interface's Closing record and Registers sections).
The records of such a block, its activity record included, are still sent, but
they may have been computed from lines of another block row. The same check
covers the activity-only jobs of a frame without a reference.

Hold time
~~~~~~~~~

A block row must stay in the store until its last job has ended. The hold-time
bound is the time from the moment a row is complete to the moment its slot is
rewritten, and it must cover the wait for the row's source vectors, the wait for
a free lane and the jobs themselves. Line numbers below are input lines of the
top rung, and a row's source vectors are taken as ready 32 lines after the
start of its top-rung source row (16 lines to store it, then one block-row
period of coarse search, then the last block's mid and full jobs).

For the top rung with three slots, row ``r`` is complete at line ``16r + 16``
and is rewritten from line ``16r + 48``. The 42,667 cycles in between hold its
coarse pass (20,280 cycles) plus the mid and full jobs of its last block
(860 cycles and two window fetches). With two slots only 21,333 cycles remain,
which leaves about 190 cycles for both window fetches and the wait for a lane.

Rung-1 row 3 and rung-2 row 2 both take their vectors from top row 5
(``floor(56·3/32) = 5`` and ``floor(40·2/16) = 5``). Top row 5 holds lines 80 to
95 and its full steps end near line 112. Together the two rows need
140 jobs × 692 = 96,880 lane cycles. With two rung-1 slots, rung-1 row 5 goes
into the slot of row 3. Its first line (rung line 80) is centred on input line
120 and its last tap reads line 123, so the slot is rewritten from about line
120 to 123. That leaves about 11 lines, or 14,700 cycles, in which the top-rung
jobs of row 6 keep 5.1 lanes busy. The other 4.9 lanes give about 72,000 lane
cycles, which is short of 96,880. With three slots, row 3 is rewritten by
row 6, whose first line (rung line 96) needs input line 147, and the 35 lines
from line 112 give about 229,000 lane cycles. Rung 2 and rung 3 keep at least
19 and 52 lines with two slots each.

Latency
-------

The host starts its encoders 4 ms after the last active line of a frame, so
every rung's last record must be out by then. The design target is 2 ms. The
closing record reports the latency in core cycles, counted from the cycle in
which the core takes the frame's last pixel pair from the video FIFO (or breaks
the frame) to the cycle in which the packetizer takes the closing record,
including any cycles in which the packetizer holds it back. The closing record
is the frame's last record, so only the packet that carries it is still to be
sent after that.

The core registers every video entry before frame control sees it, and frame
control adds that cycle to the count. Frame control's output passes one more
register, together with its frame number, before the padding, the scalers and
the block-row store. The block-row store registers its input streams once more,
together with the frame number, and each picture writer registers its input
streams where they arrive.

After the last active line the remaining work is derived as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Arithmetic
     - Time
   * - Coarse pass of top row 66 ends
     - 7.2 lines after the last active line
     - 107 µs
   * - Coarse pass of top row 67
     - 20,280 cycles
     - 225 µs
   * - Mid and full jobs of its last block
     - 860 cycles plus window fetches
     - about 10 µs
   * - Rung-2 row 33 and rung-3 row 22 (source row 67)
     - 100 jobs × 692 / 10 lanes
     - 77 µs
   * - Total
     -
     - about 0.42 ms

Rung-1 row 44 takes its vectors from top row 66 and runs on the spare lanes
during the coarse pass of row 67, where its 80 × 692 = 55,360 lane cycles meet
about 20,280 × 4.9 = 99,000 spare ones. Records wait at most 2,048 cycles
(23 µs) before a packet leaves. In a frame without a reference the last
activity-only jobs wait only for the top-rung padding and the scaler flush, so
its closing record leaves earlier.

A packet on the wire takes its UDP payload (a 16-byte header and 8 bytes a
record) plus 66 bytes: the Ethernet, IPv4 and UDP headers (42), the FCS (4), the
preamble with its start delimiter (8) and the gap (12). A block is 2 records in
variant A and 6 in variant B, and a packet holds at most 89 and 29 blocks. At
full size a searched frame has 14,720 blocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - Records a frame
     - 14,720 × 2 = 29,440
     - 14,720 × 6 = 88,320
   * - Bytes of records
     - 235,520
     - 706,560
   * - Full packet, payload and wire
     - 16 + 178 × 8 = 1,440, and 1,506
     - 16 + 174 × 8 = 1,408, and 1,474
   * - Packets, every one full but the last
     - 165 of 89 blocks, then 35 blocks and the closing record (650 bytes)
     - 507 of 29 blocks, then 17 blocks and the closing record (906 bytes)
   * - Bytes on the wire
     - 165 × 1,506 + 650 = 249,140
     - 507 × 1,474 + 906 = 748,224
   * - Line time at 1 Gb/s
     - about 2.0 ms
     - about 6.0 ms

Variant B needs about 6.0 ms of line time in every 16.7 ms frame, which is more
than 4 ms, so records are sent as blocks complete, spread over the frame. A
packet that leaves on the 2,048-cycle wait carries fewer blocks, and each such
packet adds 82 bytes of header and framing. These packets leave at least 2,048
core cycles apart, so at most 733 of them fall in a frame period of 1.5 M core
cycles. With 706,560 bytes of records, the 8 of the closing record and 82 for
each of at most 507 + 733 + 1 packets, variant B then needs at most 808,330
bytes or about 6.5 ms of line time.

After the last active line, top row 67, rung-1 row 44, rung-2 row 33 and rung-3
row 22 complete, about 300 blocks (120 + 80 + 60 + 40). In variant B that is
1,800 records or 14.4 KB, in 11 packets (10 full and one with 10 blocks and the
closing record), 15,310 bytes or about 0.12 ms of line time. The blocks of top
row 66 whose coarse results come after the last active line (7.2 of the 15.2
lines of its coarse pass, about 57 of 120 blocks) add to this, for at most
about 360 blocks, 17.3 KB or 0.15 ms. The lanes need about
0.42 ms for this work, so the link keeps up and the latency stays far below
4 ms.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each (estimate)
     - EBR
     - MULT18
   * - Video input, timing check, crossing
     - 1
     - 1,300
     - 4
     - 0
   * - Rung scaler
     - 3
     - 2,400
     - 11
     - 96
   * - Block-row store
     - 1
     - 1,000
     - 100
     - 0
   * - Pyramid and coarse search
     - 1
     - 10,000
     - 29
     - 0
   * - Refinement lane
     - 10
     - 1,500 (B 1,750)
     - 40
     - 0
   * - Vector broadcast and window scheduler
     - 1
     - 2,500
     - 4
     - 0
   * - SRAM controller
     - 3
     - 1,400
     - 6
     - 0
   * - Ethernet MAC
     - 1
     - 1,500
     - 3
     - 0
   * - UDP/IP, ARP, packetizer, register bus
     - 1
     - 2,300
     - 4
     - 0
   * - Total
     -
     - 45,000 (B 47,500)
     - about 201 of 208
     - 96 of 156

The LUT figures are the requirements' estimates, and the synthesized figures
are recorded in ``runs/``. The EBR figures are the plan's, except for the
scalers, the pyramid and the coarse unit, which are given as built. The 720p
scaler needs 5 EBR, because only the 1024×18 shape holds its line store of 640
pixel pairs of 80 bits, and the 540p and 360p scalers need 3 each. The coarse
unit's ring, band buffer and predictor row take 27 EBR and the pyramid 2. The
total is about 201 EBR (97%), which leaves little room for any unit that grows.

The activity measure must grow the ten lanes and the packetizer together by
less than a tenth of their LUT sites, in each variant, measured by synthesizing
them alone at release 1.0 and after the change (``make growth``). As built at
release 1.0 a lane takes about 1,725 LUT sites in variant A and 1,981 in
variant B, so the ten lanes alone give an allowance of about 1,725 and 1,981
sites. The packetizer is part of the host unit, which synthesizes to about
2,870 sites, so the allowance stays below 2,270 sites even in variant B. The measure needs no EBR, no
pin and no SRAM bandwidth. Variant B's placed design filled 68,093 of 83,640
LUT and carry sites (81%) at release 1.0, so growth under the bar keeps it
at about 84% at most.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Frequency
     - Logic
   * - ref
     - 25 MHz oscillator
     - 25 MHz
     - reset controller, pixel-clock watchdog
   * - pixel
     - ``vid_pclk`` pin, stops when the receiver loses lock
     - 148.5 MHz
     - capture, TRS decode, timing check, two-pixel packing
   * - core
     - PLL 1, VCO 450 MHz ÷ 5
     - 90 MHz
     - the whole core, core side of every shell FIFO
   * - sram
     - PLL 1 ÷ 3, plus a forwarded copy ÷ 3 with a phase from the I/O budget
     - 150 MHz
     - three SRAM controllers and every register at their pins
   * - etx
     - PLL 2, VCO 625 MHz ÷ 5
     - 125 MHz
     - MAC transmit
   * - erx
     - PHY ``eth_rxc``
     - 125 MHz
     - MAC receive

No divided clock exists in the fabric. Lower rates, such as MDC, are made with
clock enables on the core clock.

Both PLLs take the 25 MHz oscillator and feed back from their CLKOP output.

.. list-table::
   :header-rows: 1

   * - PLL
     - ``CLKI_DIV``
     - ``CLKFB_DIV``
     - VCO
     - Outputs
   * - 1
     - 5
     - 18
     - 450 MHz
     - CLKOP ÷ 5 core (90 MHz), CLKOS ÷ 3 sram (150 MHz), CLKOS2 ÷ 3 forwarded
       to the SRAMs (150 MHz at ``SRAM_CLOCK_PHASE``)
   * - 2
     - 1
     - 5
     - 625 MHz
     - CLKOP ÷ 5 etx (125 MHz)

The forwarded clock's phase moves in steps of one eighth of a VCO period
(0.278 ns), which is 15° of the SRAM clock, so ``SRAM_CLOCK_PHASE`` must be a
multiple of 15. Its only loads are the three ODDRX1F cells that drive
``sa_clk``, ``sb_clk`` and ``sc_clk``.

Every reset is synchronous to its own clock. The reset controller's outputs pass
through a synchronizer in each domain, and every flip-flop resets synchronously.
Each domain D has ``rst_D``, which resets all its logic, and ``prst_D``, which
resets only its FIFO sides and ports toward a neighbour that is being reset. A
crossing FIFO side is reset by ``rst_D | prst_D`` and keeps its port closed
(not ready, not valid) while in reset. The neighbour pairs are pixel–core,
sram–core, etx–core and erx–core.

Each SRAM controller registers its resets once more, because one synchronizer
output serves the three banks on three sides of the device. It keeps one copy
of ``rst_sram | prst_sram`` for each group of registers (the FIFO sides, the
command sequencer, the read return path and the I/O registers) and two copies
of ``rst_core | prst_core`` (the FIFO sides and the count of owed write beats).
Every copy is fed by the same expression and changes in the same cycle. Each is
marked to be kept, to avoid synthesis merging them into one register again.
Each copy of an OR is a flip-flop that takes ``rst_D`` on its synchronous set
and ``prst_D`` on its data input (``me_reset_copy``), so no gate computes the
OR. Synthesis would otherwise build one OR gate for the three controllers,
which the placer puts by one bank.

The video input does the same with three copies of ``rst_pix | prst_pix`` (the
line and frame timing, the entry register ahead of the FIFO and the FIFO's write
side) and one copy of ``rst_core | prst_core`` for the FIFO's read side, each
built the same way (``me_reset_copy``). Its registered ``rst_core`` and
``prst_core`` are kept as well. Without that, synthesis merges its ``rst_core``
register with the one in SRAM controller C, and that one flip-flop then drives
loads on two sides of the device.

The core registers ``rst_core`` once more for each of its units: the input
stages with frame control, the pad, each scaler, the pyramid, the picture
writers, the scheduler, the store, the coarse unit, each lane, dispatch, result
collection and the host units, and one copy for the glue in ``me_core``. The
copies are kept as well. The whole core therefore leaves reset in the same
cycle, one core cycle after ``rst_core`` falls, which is also the cycle in which
the registered copies in the video input and the SRAM controllers fall.

The reset controller (``me_reset_ctrl``) runs on the 25 MHz clock and takes one
request per domain from the ``rst_n`` pin, the ``RESET`` register, PLL lock loss
and, for the pixel domain, lock loss or a stopped pixel clock. PLL 1 lock loss
requests the core and sram domains, and PLL 2 lock loss requests etx. The pin
requests every domain. For a reset of domain D it performs these steps, each
after an acknowledge synchronized back to the 25 MHz clock:

#. assert ``prst`` into each running neighbour, which closes its ports toward D
   and resets its side of each shared FIFO,
#. assert D's reset,
#. release D's reset once D's clock has run steadily for 4,096 reference
   cycles (164 µs) for the pixel domain, or 64 (2.56 µs) for any other,
#. release the neighbours' port resets.

The controller watches every clock through a divide-by-32 toggle and takes a
clock as stopped after 16 reference cycles without a toggle, about 0.7 µs. A
domain whose clock has stopped takes its reset when the clock restarts. A
reset of the core also resets the FIFO sides of every neighbour. The order in
which the controller serves requests that arrive while a sequence runs is free,
and each requested domain is reset once after its request. Two pulses on one
bit of ``reset_request`` must be at least 3 reference cycles (120 ns) apart to
count as two requests.

Each crossing FIFO side closes its port while it is in reset, and the two sides
finish the reset with a handshake. A write side can therefore stay closed after
its own reset falls until the read side has answered. Ports reopen one or two
cycles after their reset falls.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

When a port reopens, the first transfer offered in its first open cycle is
accepted and handled like any other, whether or not it carries activity
records.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it breaks
     - Ports while in reset
     - When it ends
   * - pixel
     - The core receives exactly one abort entry for the frame in progress,
       which is broken (broken flag, no buffer swap). ``BROKEN_COUNT`` counts
       it. Its blocks get vector and activity records, or activity records
       alone in a frame without a reference, for the rows of the broken-frame
       rule only. A reset between frames sends no abort entry. A frame is in
       progress until the core has taken its last pixel pair, which waits in
       the video input for the next timing code.
     - After that entry ``vid_valid`` is 0 at the core. The video pins are
       ignored.
     - The video input waits for the next frame start, which begins the next
       frame number. That frame is searched against the last clean frame. When
       there is none, as after a lock loss in the first frame after a core
       reset, it sends activity records alone with the no-reference flag.
   * - sram
     - ``sram_epoch`` advances. Reads outstanding complete with no data, so
       the blocks of their jobs send no records, activity records included.
       Each of those records is counted as lost, and the frame gets the
       record-loss flag. Writes not yet executed are lost. The frame in
       progress is broken, and no reference is left. Activity-only jobs read
       no SRAM, so a frame without a reference loses only the rows that the
       break leaves incomplete.
     - ``sram_ready``, ``sram_cmd_ready`` and ``sram_wr_ready`` are 0, and
       ``sram_rd_valid`` carries only ``rd_abort`` beats until every
       outstanding read is answered. A write already on the pins finishes its
       data phase, and the pins then carry deselect cycles with the data bus
       released.
     - Commands are accepted again once the abort beats are out. Returns of the
       old epoch are dropped. The next frame sends the activity records of its
       block set and its closing record with the no-reference flag, and the
       one after it is searched against it.
   * - etx
     - The Ethernet frame being sent is cut (the host discards it by its FCS)
       and frames in the transmit FIFO are lost, with their packet indices
       missing at the host. The rest of a frame that the core was still
       handing over is dropped, so no partial frame leaves after the reset.
       Activity records in the lost packets are lost with them. While the
       stream is held up the record buffer can fill, and a block that finds
       too little room is dropped whole and each of its records counted.
     - ``mtx_ready`` is 0. ``eth_tx_ctl`` is low.
     - The next packet is sent whole, with whole blocks, and the packet index
       of the frame continues.
   * - erx
     - The frame being received is dropped. If the core had already taken part
       of it, the MAC closes it with an error beat when the port reopens, so
       the parser drops it and starts the next frame at its first word.
       Register requests and ARP requests in the dropped frame get no
       reply. The vector stream and its activity records are not affected.
     - ``mrx_valid`` is 0. The receive pins are ignored.
     - The first frame whose preamble starts after the release is received.
   * - core
     - Everything in the core is lost, including the frame in progress (no
       closing record), every record not yet handed to the MAC, activity
       records included, the registers, the counters and the register-bus
       sequence state. The neighbours' FIFO sides are reset, so queued SRAM
       commands, returns and Ethernet frames are dropped.
     - Every core port of the shell is closed. ``eth_mdc`` stops low,
       ``eth_mdio`` is released and ``eth_rst_n`` is low. The SRAM pins carry
       deselect cycles.
     - Registers hold their reset values and the frame number restarts at 0.
       The first frame has no reference, so with search enabled it sends the
       activity records of its block set and its closing record with the
       no-reference flag. Because the host address is cleared, a frame is
       sent only if it starts after the host has written the address again.
       ``eth_rst_n`` stays low for 10 ms after the reset, so the link must
       train again.

A core port of the shell only reopens empty. Every read issued before a core
reset has either returned into the reset FIFO side and been discarded or is
dropped by the controller.

Clock-domain crossings
----------------------

Every crossing is listed below. FIFOs (``me_cdc_fifo``) use Gray-coded pointers
and two-flop synchronizers. nextpnr is run with ``--ignore-rel-clk``, so it does
not time these paths, and a project script reads each crossing path from the
routed design instead. Its bound is the smaller of the two clock periods.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
     - Bound
   * - Video FIFO
     - pixel, core
     - FIFO
     - 6.73 ns
   * - Command and write-data FIFO, one per bank
     - core, sram
     - FIFO
     - 6.67 ns
   * - Read-return FIFO, one per bank
     - sram, core
     - FIFO
     - 6.67 ns
   * - Transmit frame FIFO
     - core, etx
     - FIFO
     - 8.0 ns
   * - Receive frame FIFO
     - erx, core
     - FIFO
     - 8.0 ns
   * - Lock, pixel clock running, PLL locks
     - pin, pixel, ref, core
     - level synchronizers, toggle watchdog
     - destination period
   * - ``reset_request``
     - core, ref
     - pulse synchronizer
     - 11.1 ns
   * - Reset and port-reset outputs and acknowledges
     - ref, each domain and back
     - level synchronizers
     - the smaller period of each pair
   * - ``rst_n``
     - pin, ref
     - synchronizer
     - 40 ns

MDIO runs on the core clock with a clock enable and needs no crossing.
``sram_epoch`` and ``sram_ready`` are made on the core clock from the core's
synchronized port reset toward the SRAM domain, so they need no crossing of
their own either.

Pins and banks
--------------

The receiver drives 3.3 V while the SRAMs and the PHY run at 2.5 V, so the video
bus has the bottom side to itself, and each SRAM bank keeps its clock, address
and data on one side. The design uses 238 of the 259 user pins.

.. list-table::
   :header-rows: 1

   * - Side
     - Bank
     - VCCIO
     - Ports
     - Pins used
   * - Bottom
     - 4
     - 3.3 V
     - ``vid_pclk``, ``vid_lock``, ``vid_d[11:0]``
     - 14 of 14
   * - Bottom
     - 8
     - 3.3 V
     - ``vid_d[19:12]``
     - 8 of 13
   * - Top
     - 0
     - 2.5 V
     - ``osc_25m``, ``rst_n``, ``led``, ``sa_clk``, ``sa_a``, ``sa_dq[7:0]``
     - 32 of 32
   * - Top
     - 1
     - 2.5 V
     - ``sa_dq[35:8]``, SRAM A control and byte writes
     - 37 of 40
   * - Left
     - 6
     - 2.5 V
     - RGMII (12), ``sb_clk``, ``sb_a``, ``sb_dq[14:0]``
     - 48 of 48
   * - Left
     - 7
     - 2.5 V
     - ``sb_dq[35:15]``, SRAM B control and byte writes
     - 30 of 32
   * - Right
     - 3
     - 2.5 V
     - ``sc_clk``, ``sc_a``, ``sc_dq[26:0]``
     - 48 of 48
   * - Right
     - 2
     - 2.5 V
     - ``sc_dq[35:27]``, SRAM C control and byte writes, ``eth_mdc``,
       ``eth_mdio``, ``eth_rst_n``
     - 21 of 32

An SRAM bank uses 66 pins (20 address, 36 data, clock, CE#, WE#, OE#, ADV/LD#,
CEN# and four byte writes). Bank 8 also holds the configuration pins of the x1
SPI flash, which stay free. The package pin of every port is listed in
``flow/pins.csv``, which is generated from the Trellis package database and
from which the LPF is written.

The oscillator uses a primary clock pin on the top (A12) and the PHY receive
clock one on the left (H2). The bottom has no clock-capable pin, so
``vid_pclk`` reaches its global buffer through general routing. That route sets
the clock delay from which the video delay taps are derived (Motion-estimation
front end I/O timing budget, Video input), so it is locked with the shell.

I/O cells
~~~~~~~~~

Every register that drives or takes a pin sits in that pin's I/O cell (IOLOGIC
on the left and right sides, SIOLOGIC on the top and bottom), so the pin timing
of the I/O timing budget does not depend on placement. The shell instantiates
the device primitives through wrappers that also carry a simulation model, and
nextpnr packs them into the cells.

.. list-table::
   :header-rows: 1

   * - Pins
     - In each pin's I/O cell
     - Clock
     - Wrapper
   * - ``s?_a``, ``s?_ce_n``, ``s?_we_n``, ``s?_oe_n``
     - output register
     - sram
     - ``me_io_output``
   * - ``s?_dq``
     - output register, tristate register, input register
     - sram
     - ``me_io_output``, ``me_io_input``
   * - ``s?_clk``
     - ODDRX1F
     - forwarded SRAM clock
     - ``me_mac_oddr``
   * - ``eth_txc``, ``eth_txd``, ``eth_tx_ctl``
     - ODDRX1F
     - etx
     - ``me_mac_oddr``
   * - ``eth_rxd``, ``eth_rx_ctl``
     - DELAYG, IDDRX1F
     - erx
     - ``me_io_delay``, ``me_mac_iddr``
   * - ``vid_d[19:10]``
     - DELAYG, input register
     - pixel
     - ``me_io_delay``
   * - ``eth_mdc``, ``eth_rst_n``
     - output register
     - core
     - none
   * - ``eth_mdio``
     - output register, input register
     - core
     - none

``s?_adv_n``, ``s?_cen_n`` and ``s?_bw_n`` are constant. CE#, WE#, OE# and the
data bus enables start deselected and released from configuration on, because
their registers are set by the global set/reset. The MDIO output enable and
the LED are the only pins driven from fabric registers, and
``flow/floorplan.py`` binds those registers next to their pads. Packing both variants at efea9df gives 204 I/O cells with
logic (134 IOLOGIC, 70 SIOLOGIC). The packed netlist holds, in each SRAM bank,
131 registers and one ODDRX1F, and on the RGMII pins five IDDRX1F with their
DELAYG and six ODDRX1F.

nextpnr 0.11.1 packs a register into a pin's I/O cell only under the rules
below, which small designs packed on their own confirmed.

* Every register in one I/O cell takes the same clock net, the same set or
  reset net and the same clock enable. A second clock stops packing ("has
  conflicting clocks"), and so does a clock inverted by a LUT, which is another
  net. A second reset or enable stops it too.
* An output or tristate register must drive its pad's data or enable input and
  nothing else. An input register must take the pad buffer's output or a delay
  element's output alone. Otherwise packing stops ("Failed to pack flipflop").

These rules set three choices in the shell. The read data of an SRAM bank are
caught on ``sram_clk``, because the same cell holds the pin's output and
tristate registers on that clock, so the forwarded clock carries the phase
instead. The controller's single bus enable register drives the 36 tristate
registers of its bank, one each, and no register feeds two pads. The MDIO
output enable stays in the fabric, because it is reset with the core while the
pin's data registers have no reset, and an I/O cell has one reset net.

Shell and floorplan
-------------------

The shell has one rectangular region along each side, next to its pins. The
video input sits along the bottom, SRAM controller A along the top, SRAM
controller B and the MAC along the left, and SRAM controller C along the right.
The core has the centre. Carry chains, distributed RAMs and slices whose cells
belong to two sides are left out of the regions, because nextpnr's heap placer
finds no legal site for them inside one. The placement lock below fixes their
sites like those of every other shell cell.

Variant A is placed once with the shell in its regions. A committed script then
writes the sites of the shell cells into a placement file, which locks them in
every later build of both variants. The pixel clock's buffer site and its route
from the pin are taken from a signed-off release-1.0 build, added to that lock
and applied before routing in every build, and the video input budget is
worked on that route. A check compares the shell cells' sites and the pixel
clock route of every routed run with the lock and fails on any difference.
Both variants with the activity measure are closed on the release-1.0 lock,
whose shell cells do not change. Variant B's extra logic must fit in the core region. Register stages
on the scheduler's paths to the three sides and on the broadcast tree to the ten
lanes are placed in the core region.

Test plan
---------

Every rule above is covered by a test listed here. The status column says
whether the test is in the repository (committed) or not yet written (planned).
Model tests run under pytest in ``tests/model/`` (``make model-test``), unit
testbenches under Verilator in ``tests/unit/<unit>/`` (``make unit``) and the
top-level runs listed in ``tests/top/runs.txt`` (``make top-test``). Full-size
runs are started outside CI by ``make full``, the quality run by
``make quality`` and the Murphi models by ``make model``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Test
     - Status
   * - Luma rounding and saturation
     - ``test_luma_rounding_and_saturation``, top-level comparison of every run
       in ``tests/top/runs.txt``
     - committed
   * - Top padding, L1 and L2 from the padded top
     - ``test_top_padding_repeats_last_line``, ``test_pyramid_at_the_padding``,
       runs ``still_A`` and ``still_B``
     - committed
   * - Scaler taps, phases, edge clamping, coefficient table
     - ``tests/model/test_scaler.py``
     - committed
   * - Coarse step, skipped candidates, predictor, bias λ = 2
     - ``tests/model/test_search.py`` coarse tests,
       ``test_coarse_bias_on_hand_worked_blocks``,
       ``test_coarse_bias_follows_the_block_above``, ``tests/unit/coarse``
     - committed
   * - Refinement clamp and key
     - ``test_refine_matches_a_plain_loop``, ``test_refine_clamps_the_centre``,
       ``tests/unit/lane``
     - committed
   * - Tie rule (flat picture gives the predictor and the centre)
     - ``test_flat_coarse_takes_the_predictor``,
       ``test_coarse_equal_distance_goes_to_raster_order``, runs ``flat_A`` and
       ``flat_B``
     - committed
   * - Variant B quadrant minima
     - ``test_quadrant_minima``, every ``_B`` run
     - committed
   * - Broadcast source block (540p corner) and scaling of odd and negative
       components
     - ``test_540p_source_block``,
       ``test_vector_scaling_rounds_half_away_from_zero``
     - committed
   * - Frame rules, buffer rotation, no-reference frame, broken frame
     - ``tests/model/test_frames.py``, runs ``pan_A``, ``pan_B``, ``cut_A`` and
       ``cut_B``
     - committed
   * - SRAM reset leaves no reference
     - runs ``reset_sram_A`` and ``reset_sram_B``
     - committed
   * - Results of frame N dropped once frame N + 2 starts
     - assertion in ``me_core`` during every top-level run, runs
       ``bank_stall_frames_A`` and ``bank_stall_frames_B``, which stall a bank
       across two frame starts
     - committed
   * - Record and packet formats, closing record
     - ``test_vector_record_packing``, ``test_closing_record_packing``, packet
       parser of the top-level testbench
     - committed
   * - Activity measure (S, m, activity, padded lines), the blocks worked by
       hand
     - ``tests/model/test_activity.py``, ``tests/unit/lane``, every activity
       record of every run in ``tests/top/runs.txt`` compared with the model
     - committed
   * - Activity record packing, whole blocks of 2 and 6 records, packets of
       at most 178 and 174 records
     - ``test_activity_record_packing``, ``test_activity_follows_each_block``,
       packet parser of the top-level testbench
     - committed
   * - Frame without a reference sends every activity record of its block set
     - runs ``activity_noref_core_A``, ``activity_noref_core_B``,
       ``activity_noref_lock_A`` and ``activity_noref_lock_B``
     - committed
   * - Full record buffer drops whole blocks, counted in ``LOSS_COUNT`` and
       the closing record
     - runs ``activity_full_A`` and ``activity_full_B``
     - committed
   * - A transfer of activity records in the first cycle after a reset of
       each domain alone
     - runs ``activity_first_cycle_A`` and ``activity_first_cycle_B``
     - committed
   * - Store overwrite flags the affected blocks
     - runs ``store_overwrite_A`` and ``store_overwrite_B``, which force one
       overwrite and check ``OVERWRITE_COUNT`` and closing bit 48
     - committed
   * - A full step without data drops its whole block, activity record
       included
     - runs ``full_nodata_A`` and ``full_nodata_B``
     - committed
   * - Lane cycles per job (at most 692 and 168, an activity-only job at most
       64 after its last current row), back-to-back jobs
     - ``tests/unit/lane``
     - committed
   * - Growth of the lanes and packetizer under a tenth in each variant
     - ``make growth`` (``runs/growth-activity.md``), out-of-context run of
       the changed lane (``runs/area-activity-lane.md``)
     - committed
   * - Coarse cycles per block (169) and block row (20,280)
     - ``tests/unit/coarse``
     - committed
   * - Scheduler priority, bank split, tags, row guard, epoch
     - ``tests/unit/sched``, Murphi model of the scheduler (``make model``)
     - committed
   * - Row guard at the change of ``wr_buf``, tail reads of frame N after
       frame N + 1 has started
     - runs ``row_guard_A`` and ``row_guard_B`` (16 blanking lines)
     - committed
   * - Every packet of a frame to the destination latched at its start, every
       register and ARP reply from the address its request was sent to
     - runs ``destination_move_A``, ``destination_move_B``,
       ``destination_clear_A``, ``destination_clear_B``, ``board_ip_A`` and
       ``board_ip_B``, and the packet checks of every top-level run
     - committed
   * - Ethernet gap of at least 12 bytes between frames from the board
     - every top-level run (the host counts the byte times with ``eth_tx_ctl``
       low between frames), planted fault 10 of ``tests/mutation/table.csv``
     - committed
   * - Port resets rise on the clock of the domain they enter
     - ``flow/async_resets.py`` on both synthesized netlists (``make resets``)
     - committed
   * - SRAM controller credit, parity, order, abort
     - ``tests/unit/sram`` (``tb_sram``), Murphi model of the credit pipeline
     - committed
   * - Crossing FIFO reset of either side
     - ``tests/unit/sram`` (``tb_cdc_fifo``)
     - committed
   * - Reset of each domain alone in mid-traffic and an access in the first cycle
       after it ends
     - runs ``reset_pixel_A``, ``reset_pixel_B``, ``reset_sram_A``,
       ``reset_sram_B``, ``reset_etx_A``, ``reset_etx_B``, ``reset_erx_A``,
       ``reset_erx_B``, ``reset_core_A``, ``reset_core_B`` and
       ``lock_access_A``
     - committed
   * - Parity error in a reference picture
     - run ``parity_B``
     - committed
   * - Store hold time, no overwrite flag, lane load at most about 85.4%
     - full-length Verilator run reporting lane occupancy and the overwrite
       counter (``make full-run``), and every top-level run
     - committed, to be run again with the 692-cycle jobs
   * - SRAM traffic and latency budgets
     - full-length Verilator run at worst-case motion, latency from the closing
       records (``make full-run``)
     - committed
   * - Lower-rung quality within 3%
     - ``model/tools/quality.py`` on the frozen full-size set (``make quality``)
     - run, target met on 9 of 27 rungs with λ = 2 (``runs/quality-rules.md``)
   * - No undriven net in the synthesized design
     - ``flow/synth.sh`` (``make synth``)
     - committed
   * - Clock crossings bounded
     - crossing check on the routed design
     - committed
   * - Identical shell placement and pixel clock route
     - shell comparison of every routed run with the lock, video window check
       of each run (``flow/video_taps.py``)
     - committed
   * - I/O timing of every external interface
     - Motion-estimation front end I/O timing budget
     - worked with assumed figures, every interface meets them except the SRAM
       bus hand-over (SRAM clock to high impedance outstanding)
   * - SRAM read latency of the board
     - ``tests/unit/sram`` and every top-level run, with the SRAM model's board
       delays, which fail at latency 4 and 6
     - committed
