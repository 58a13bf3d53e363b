Llanes-DRU specification
========================

Llanes-DRU refines the disparity map of a stereo engine and segments it into regions. It takes
one pixel per cycle from two AXI4-Stream inputs on the 1.0 GHz pixel clock ``clk_pix``, fits a
subpixel disparity, checks it against the right view, smooths it with a recursive 3x3 weighted
median, labels connected regions in a single pass and sends every pixel with its label. As each
region closes, a 128-bit descriptor leaves on the 800 MHz fabric clock ``clk_fab``. The block is
flat, holds 11 SRAM macros of the ASAP7 kit and is sized by the parameter ``LIVE_REGIONS``.

The port, header and record layouts are in the interface description (doc/interface.rst). This
document gives the function, the pipeline, the memories, the cycle budget, the clocks and resets,
and the floorplan.

Normal operation
----------------

A frame starts with a two-beat header on ``s_left_*``. It is followed by ``H`` lines of ``W``
pixels on both inputs, with ``tlast`` on the last pixel of each line. The left and right pixels
of one position are consumed in the same cycle.

Output row ``r`` leaves while input row ``r+1`` arrives, because the median needs the row below.
Input row 0 therefore produces no output, and after input row ``H-1`` the unit runs one flush
line without input, in which the last input row is repeated below the image. A frame takes
``H+1`` line slots. Every output row leaves as ``W`` beats on ``m_pix_*``, ``tuser`` on the first
pixel of the frame and ``tlast`` on the last pixel of each row.

Region descriptors and merge records leave on ``m_desc_*`` while the frame runs, the records
packed up to four to a beat. After the last descriptor of the frame, a frame trailer closes the
frame's packet with ``tlast``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input
     - ``dru_input``
     - skid buffers, header parser, join, line and frame counters, issue control
   * - subpixel fitter
     - ``dru_subpixel``
     - parabola fit to 1/16 pixel, uniqueness test
   * - left-right check
     - ``dru_lrcheck``
     - right-view window of 256 disparities in a 64x64 two-port register file
   * - line buffer
     - ``dru_linebuf``
     - two 2048x39 banks, even and odd columns
   * - median
     - ``dru_median``
     - recursive 3x3 weighted median
   * - labeler
     - ``dru_labeler``
     - label decision, merger table, merge stack, resolution, label pool, closing scan
   * - region table
     - ``dru_regions``
     - count, bounding box and disparity sum per label, in four 256x128 banks
   * - output
     - ``dru_output``
     - pixel FIFO, descriptor builder, merge records, frame trailer
   * - descriptor crossing
     - ``dru_desc_cdc``
     - asynchronous FIFO from ``clk_pix`` to ``clk_fab``
   * - wrappers
     - ``dru_sram_sp``, ``dru_sram_2p``, ``dru_clock_gate``, ``dru_sync``, ``dru_reset_sync``
     - every macro, clock gate and synchronizer

Header and frame configuration
------------------------------

The header sets the line width ``W`` (even, 16 to 3,840), the number of lines ``H`` (2 to 2,160),
the frame number, the uniqueness ratio ``U``, the left-right tolerance ``T``, the bin width ``B``
(0 to 11), the speckle size ``S`` and the median bypass. The configuration is taken when the
second header beat is accepted. The input unit accepts the next header once the flush line of the
previous frame is being issued, so every unit that needs a frame's configuration after that point
keeps its own copy (the median's bypass, the labeler's bin width, and the output unit's frame
number, size and speckle size).

Issue and the line slot
-----------------------

The join issues one slot per cycle into a datapath of fixed latency that never stalls. A line
slot consists of ``W`` pixel slots followed by two pad slots, which carry no input and let the
median and the labeler finish the last column. Slots are issued in pairs on consecutive cycles,
so that every stall between slots is an even number of cycles and the even and odd line-buffer
banks keep their read and write phases.

The join issues a pair only when:

* both inputs hold the two pixels of the pair, or the line's input for that side has ended early
  (see Errors), or the slots are pad slots or the flush line,
* the pixel FIFO has a free entry for every pixel in flight and for the pair,
* the labeler has finished the previous line's resolution (no lookup of a line starts before the
  previous line's resolution ends),
* no reset is active.

After the last pad slot of a line, issue holds until the labeler signals that the line's merges
are resolved and the label pool has been turned over. This stall, pad slots included, is at most
1,300 cycles and is even.

Subpixel fitter
---------------

For a left pixel with integer disparity ``d`` and costs ``cm = c(d-1)``, ``c0 = c(d)``,
``cp = c(d+1)`` and second-best cost ``c2`` (14 bits each, unsigned), the fitter computes

* ``num = cm - cp`` and ``den = cm - 2*c0 + cp`` (signed),
* the offset magnitude ``m = floor(8 * |num| / den)`` in sixteenths of a pixel, limited to 8,
  when ``den > 0``, and ``m = 0`` when ``den <= 0``,
* the offset ``o = -m`` when ``num < 0`` and ``o = +m`` otherwise,
* the subpixel disparity ``16*d + o``, limited to 0 to 4,095 (0 to 255.9375 in 8.4 format).

Note that ``8*|num|/den`` equals ``16 * |num| / (2*den)``, the parabola offset in sixteenths. The
quotient is truncated toward zero. The pixel passes the uniqueness test when
``256*c0 <= (256 - U) * c2``.

Left-right check
----------------

The right window keeps the last 256 right-view disparities of the line, four 16-bit entries to a
64-bit word (bits 8:0 of each lane: disparity and valid). The entry of column ``x`` lives in word
``(x >> 2) mod 64``, lane ``x mod 4``. A left pixel at column ``x`` with integer disparity ``d``
passes when ``x - d >= 0``, the right entry at ``x - d`` is valid, and ``|dR - d| <= T``.

The raw pixel is valid when it passes both tests. A pad or flush slot produces no raw pixel.

Line buffer
-----------

The line buffer holds one 39-bit slot per column. Even columns are in bank 0 and odd columns in
bank 1, at address ``x >> 1``. When the pixel of input row ``i`` at column ``x`` is issued, slot
``x`` is read. It holds the data of the previous rows:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 12:0
     - filtered disparity of row ``i-2`` (bit 12 valid, 11:0 8.4 disparity)
   * - 25:13
     - raw disparity of row ``i-1`` (bit 25 valid, 24:13 8.4 disparity)
   * - 35:26
     - label of row ``i-2``
   * - 36
     - label valid: the pixel of row ``i-2`` was valid and labeled (not overflowed)
   * - 37
     - uniqueness failed, raw pixel of row ``i-1``
   * - 38
     - left-right check failed, raw pixel of row ``i-1``

After the labeler has decided the pixel of output row ``i-1`` at column ``x``, slot ``x`` is
written with the filtered disparity and label of row ``i-1`` and the raw pixel of row ``i``.
Each bank alternates a read and a write: reads of bank ``b`` fall on the cycles of issue phase
``b``, and the write-back of a slot of bank ``b`` is placed in the other phase, whenever the labeler
sends it. A read and a write never meet in one bank on one edge.

On input row 0 the slots are written with the raw pixel of row 0 both as the raw and as the
filtered disparity, and with the label valid bit clear. On the flush line the raw pixel of row
``H-1`` read from the slot stands in for the missing row ``H``.

Median
------

The filtered disparity of output row ``r`` at column ``x`` is the weighted median of a 3x3 window
of 13-bit keys ``{valid, disparity}``. The window's top row is the filtered row ``r-1``, its middle
row the raw row ``r`` and its bottom row the raw row ``r+1``. The weights are 3 at the center, 2
on the four edges and 1 on the four corners, 15 in all, and the result is the 8th smallest of the
15 weighted keys. Because an invalid key is smaller than every valid one, the result is valid
exactly when at least 8 of the 15 weights sit on valid pixels. Outside the image the window
repeats the nearest column. On output row 0 the top row is the raw row 0.

With the median bypass set, the filtered pixel is the raw center pixel.

Labeler
-------

Connectivity
~~~~~~~~~~~~

Two pixels are connected when they are 8-neighbors, both are valid after the median, both are
labeled, and their bins are equal. The bin is the filtered 8.4 disparity shifted right by ``B``.
A region is a set of connected pixels.

Label decision
~~~~~~~~~~~~~~

The labeler follows the single-pass scheme of Bailey and Johnston, *Single Pass Connected
Components Analysis* (sections 2 and 3). Pixels are decided in raster order, one per cycle. For
the pixel at output row ``r``, column ``x``, the neighbors are left ``L = (r, x-1)``, above-left
``AL = (r-1, x-1)``, above ``A = (r-1, x)`` and above-right ``AR = (r-1, x+1)``. On row 0 there are
no above neighbors, and outside columns 0 to ``W-1`` there are none.

Each above neighbor has the label ``s`` stored for it in the line buffer. Its value is the label
that the merges made so far lead to, which is the label that a sequential union-find gives for ``s``
at this pixel: ``T[s]`` as the table stands after every write made for earlier pixels, and then
``T`` of that label again, for as long as the label reached was merged away earlier on the same row.
The left neighbor's value is the label given to ``L``. The pixel decides in the order of Bailey and
Johnston:

* its group label is the value of ``L`` if ``L`` is connected, else of ``A`` if ``A`` is connected,
  else of ``AL`` if ``AL`` is connected,
* if ``A`` is not connected and ``AR`` is, and the pixel has a group label ``g`` that differs from
  the value ``v`` of ``AR``, the pixel takes the smaller of ``g`` and ``v`` and merges the larger
  ``k`` into the smaller ``j``,
* otherwise it takes its group label, or the value of ``AR`` when only ``AR`` is connected,
* with no connected neighbor, it takes a new label from the pool.

``L``, ``AL`` and ``A`` are in one region whenever they are connected to the pixel, because the bin
is an equivalence and they are neighbors of each other. A pixel therefore makes at most one merge.
With bins, two merges can come on neighboring pixels (a checkerboard of two bins merges on every
pixel of a row), so the units after the decision take one merge per cycle.

A merge of ``k`` into ``j`` writes ``T[k] = j``, combines the region entry of ``k`` into ``j``,
pushes ``(k, j)`` on the line's merge stack, marks ``k`` as waiting for release with the row's parity
and sends a merge record. A new label ``n`` writes ``T[n] = n``.

End-of-line resolution
~~~~~~~~~~~~~~~~~~~~~~

After the last pixel of a row, the merges on the stack are popped in the reverse of their order
and each sets ``T[k] = T[j]``, one per cycle. Every label stored in the row then points directly
at its region's label for the next row's lookups. Every merge of the line is pushed, not only
those whose smaller label lies to the right, because labels are reused and their order says
nothing about a region's age. A line makes at most ``LIVE_REGIONS - 1`` = 511 merges, so the stack
never overflows and the resolution pops at most 511 entries.

Regions, closing and the label pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A label is *live* from its allocation until it is merged away or its region closes. A live label
is *seen* on a row when a pixel of the row takes it. At the end of row ``r`` (after resolution),
every live label that was not seen on row ``r`` closes. A new label and a merge's kept label are
seen on the row of the pixel that takes them. After row ``H-1`` every live label closes.

The closing scan reads the region entry of each closed label in increasing label order while the
next row runs, and passes it to the output unit, which sends the descriptor. The region is a
speckle when its pixel count is below ``S`` and its bounding box touches no border of the frame,
that is ``x_min > 0``, ``x_max < W-1``, ``y_min > 0`` and ``y_max < H-1``. A region on the border
is part of an object that the field of view cuts, so its pixel count says nothing of the object's
size. ``W``, ``H`` and ``S`` are those of the frame that the descriptor belongs to.

Labels leave the pool at allocation and return only at line turnovers. A label merged away on
row ``r`` and a label closed at the end of row ``r`` return at the turnover that follows row
``r+1``, and are allocated again from row ``r+2`` on. If the closing scan of row ``r`` has not
finished by then, the turnover waits. At a frame's first output row every label is in the pool.

Within a row, new labels are allocated in increasing order from the pool as it stood at the row's
turnover, starting from the lowest. When that pool is empty, a pixel that needs a new label is
sent with the label-overflow flag and label 0, is not labeled, joins no region and connects to no
later pixel. The frame trailer counts such pixels.

Lookups through merged labels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the resolution of row ``r-1``, every label stored on row ``r-1`` points directly at a label
that is live when row ``r`` starts. A merge on row ``r`` can retire that label, and an above
neighbor that points at it must then reach the kept label. One level of the table is not enough:
with rows ``b.......bb``, ``b.bbbbbbbb`` and ``bb.bb`` of one bin, the third row merges label 1 into
0 at its second pixel, and its fourth pixel looks up the stored label 2, which points at 1. Nor is a
fixed number of levels, because the kept label of one merge can be merged away by a later one on
the same row.

The labeler therefore keeps an alias for every label. When a row starts, every label is its own
alias. A merge of ``k`` into ``j`` gives every label whose alias is ``k`` the alias ``j``, so ``k``
itself takes ``j``. The value of a stored label ``s`` is the alias of ``T[s]``. That is the label
that a sequential union-find reaches from ``s``, whatever the depth of the chain, because ``T[s]``
is a label that was live when the row started (or the kept label of the merge that retired ``s``)
and the aliases apply every merge of the row to every label at once. Every value that a pixel takes
is then a live label, every merge retires a live label, and the regions equal those of a flood fill
by bins (design review R12). A lookup takes the same cycles at any depth, so no content pauses the
labeler for a lookup. The labeler design gives the hardware in Alias registers.

Region table
------------

Each label has a 128-bit region entry: pixel count (23 bits), ``x_min``, ``x_max``, ``y_min``,
``y_max`` (12 bits each) and the sum of filtered 8.4 disparities (35 bits). The table has four
256x128 banks in two pairs, and every label has a slot in both banks of its pair: label ``l`` uses
banks ``2(l mod 2)`` and ``2(l mod 2) + 1`` at address ``l >> 1``. A location bit for each label
names the bank that holds its current entry, and an entry that is written back goes to whichever
bank of its pair the reads of that cycle leave free. Two slots a label fill the 1,024 entries with
``LIVE_REGIONS`` = 512.

A new label's entry is created from its first pixel. A pixel adds itself to its label's entry. A
merge adds the merged entry, as it stands after every earlier pixel, into the kept one: counts and
sums add, and the box takes the outer bounds. Entries are never cleared. Because every pixel takes
a live label and every merge retires a live label, no entry is added twice and no pixel adds to a
retired entry. The table's operations are applied in the order of the pixel decisions. The schedule
of bank accesses and its bound are given in Region-table schedule.

Output
------

The pixel FIFO holds the output pixels and sends them on ``m_pix_*``. The output unit packs the
labeler's merge records into beats of up to four records of one row, in merge order. A beat is
closed when it holds four records or when the last pixel of its row leaves the labeler, so a row
with ``n`` merges gives ``ceil(n/4)`` beats. The descriptor builder takes the record beats and the
closed region entries from the closing scan, and gives record beats precedence. It sends the
frame trailer after the frame's last descriptor. The frame's end travels through the record queue
behind the frame's records, so a record of the next frame cannot pass the trailer (design review
R20). The descriptor FIFO carries the beats to ``clk_fab``.

Datapath
--------

The datapath takes one issue slot per cycle from the input unit and never stalls. Every unit
behind the join works at a fixed latency, counted in cycles from the cycle in which the slot is
issued (``iss_valid`` high). A slot of input row ``i`` and column ``x`` is called issue(x) below.

.. list-table::
   :header-rows: 1

   * - result
     - latency
     - counted from
   * - fitted disparity and uniqueness (``fit_disp``, ``fit_uniq_fail``)
     - 6
     - issue(x)
   * - left-right result (``lr_fail``)
     - 6
     - issue(x)
   * - line-buffer slot read and column stream to the median
     - 6
     - issue(x)
   * - above stream ``ab_*`` (``P_AB``)
     - 6
     - issue(c)
   * - pixel stream ``med_*`` (``P_MED``)
     - 10
     - issue(x+1)

``P_MED`` is ``P_AB + 4``, so the above entry of column ``x+1`` reaches the labeler exactly four
cycles before pixel ``x``.

Input unit
~~~~~~~~~~

Each input has a skid buffer of two entries. ``tready`` comes from a register that is high when
at least one entry is free after the current edge, so a source that is never idle moves one beat
per cycle. While ``rst_n`` is low, ``tready`` is forced low.

Behind each skid buffer a lane turns the beats of a frame into exactly ``W x H`` elements, one per
pixel slot, in a buffer of four entries. An element is either a pixel beat or a missing pixel. The
lane handles one beat per cycle: it drops the beats that the table below discards, generates the
missing pixels after an early ``tlast`` without taking beats, and counts its own column and row.
A lane opens when a header is accepted and closes after it has written the last element of row
``H-1``. The issue logic therefore only counts elements and never looks at ``tlast`` or
``tuser``. A lane that meets a frame start inside its open frame writes the rest of its elements
as missing pixels and leaves the beat at the head of its skid buffer for the next frame. On the
left that beat is a header beat (``tuser`` high), and on the right a start-of-frame beat.

A missing left pixel gives the raw key 0 with uniqueness failed and the left-right flag clear.
A missing right pixel is written into the right window as invalid.

Header and configuration
^^^^^^^^^^^^^^^^^^^^^^^^

The header parser reads the head of the left skid buffer. It runs only while no frame is open,
which is from the start of the last pair of a frame's flush line until the next header is
accepted. Header beat 0 is kept in a staging register together with its range check. When a
valid beat 1 is read, both beats are loaded into the configuration registers.

The next header can therefore be accepted while the last pixels of the flush line are still in
the pipeline and before the closing scan of the frame has finished. Every unit that needs the
configuration of a frame after its flush line keeps its own copy: the median takes the bypass
bit with the first slot of input row 1, the labeler takes the bin width with the frame's first
pixel, and the output unit keeps the frame number, size and speckle size with ``frame_errors``.
Input row 0 of the next frame can run during the closing scan, because it produces no pixels
for the labeler, and its input row 1 waits for the row credit.

.. list-table::
   :header-rows: 1

   * - register
     - source
     - note
   * - ``cfg_width``, ``cfg_height``, ``cfg_frame``, ``cfg_uniq``, ``cfg_lrtol``
     - beat 0
     -
   * - ``cfg_binw``
     - beat 0
     - values 12 to 15 are stored as 11
   * - ``cfg_speckle``, ``cfg_bypass``
     - beat 1
     -
   * - ``W/2 - 1``, ``H - 2``
     - beat 0
     - internal, for the column and row compares

The configuration registers and the staging register are loaded through clock gates. They are
cleared by reset.

Malformed input
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - input
     - outcome
     - errors
   * - left pixel beat while the parser waits for a header
     - discarded
     - one per beat
   * - right beat without the start-of-frame bit while the right lane waits for a frame start
     - discarded
     - one per beat
   * - start-of-frame beat of an earlier frame while the right lane waits for a frame start
     - discarded
     - 1
   * - right beat of a later frame, with or without the start-of-frame bit, while the right lane
       waits for a frame start
     - kept, every right pixel of the frame is missing (see the table of tags below)
     - 1
   * - start-of-frame beat of a counted frame or of up to 32 frames before it, while the parser
       runs after the count (see below)
     - discarded
     - 1
   * - right beat with the start-of-frame bit inside an open frame
     - kept for the next frame, the frame's remaining right pixels are missing
     - 1
   * - left beat with ``tuser`` while the left lane is open
     - kept for the parser, the frame's remaining left pixels are missing
     - 1
   * - a beat with ``tuser`` and ``tlast`` while the parser holds no beat 0 (header beat 0 with
       ``tlast``, or a beat 1 whose beat 0 was lost or taken as another header's beat 1)
     - a rejected header, discarded. A beat with ``tuser`` and ``tlast`` right after it is taken
       as that header's beat 1 and discarded with it, and any other beat is read as a new beat 0
     - 1 for the header
   * - a rejected header: beat 1 without ``tuser`` (with or without ``tlast``), beat 1 with
       ``tuser`` and without ``tlast``, or ``W`` odd, below 16 or above 3,840, or ``H`` below 2 or
       above 2,160
     - both beats are discarded. Beat 1 with ``tuser`` and without ``tlast`` also starts a discard
       up to a beat with ``tlast``, as below
     - 1 for the header, whatever faults it has
   * - ``tlast`` before column ``W-1``
     - the beat is used, the remaining pixels of the line on that side are missing
     - 1
   * - no ``tlast`` on column ``W-1``
     - the beat is used, then the side discards beats up to and including one with ``tlast``,
       or up to a header or start-of-frame beat, which it leaves
     - 1
   * - a header or start-of-frame beat that ends a discard
     - inside an open frame it ends the frame as above, with the error of that row. After the lane
       has closed it counts none
     - 1 or 0
   * - left or right beat that a discard up to ``tlast`` drops
     - discarded
     - 0

Beats that arrive while a frame's flush line is still to be issued wait in the skid buffers and
are judged when the parser runs, except that a running discard goes on. The right lane opens with the header and then waits for the
start-of-frame beat of the header's frame. While it waits, and while the parser runs, it discards
every right beat without the start-of-frame bit. A start-of-frame beat that reaches the head before
the header is accepted waits there.

The lane compares the frame tag (bits 15:10) of the beat at its head with bits 5:0 of
``cfg_frame`` while it waits. The difference ``tag - cfg_frame[5:0]`` modulo 64 decides:

.. list-table::
   :header-rows: 1

   * - difference
     - the beat belongs to
     - outcome
   * - 0
     - the header's frame
     - a start-of-frame beat starts the frame, and any other beat is discarded
   * - 1 to 31
     - a later frame, so the right input has lost the header's frame start
     - every right pixel of the frame is missing. A start-of-frame beat waits for the next header,
       and any other beat is discarded while the parser runs
   * - 32 to 63
     - an earlier frame
     - discarded, and the lane goes on waiting

Frame numbers step by one for every frame offered on the ports, from either camera pair, so after
any lost or extra frame start the input that is behind discards up to the frame that the other
input carries, and the first frame that both inputs carry whole is paired with itself. A reset of
``clk_pix`` empties both skid buffers, which can cost either input a frame start.

While the parser runs, the left side counts the frames that it discards, and the right lane
discards the start-of-frame beat of a counted frame or of up to 32 frames before it (difference to
the counted frame number 0 or 32 to 63), with the beats behind it. The right input thus keeps pace
with the left through a run of rejected headers, unless the left input loses whole frames inside
the run, or the run comes before any header is accepted after a reset.

The count reads no bit of a rejected beat. Every beat with ``tuser`` that the parser takes opens a
count, and the next line that the left side discards while its lane is closed, a beat without
``tuser`` and with ``tlast``, closes it as a discarded frame. That frame is the one after the last
number known, which is the last counted frame's since the last accepted header, or else the
accepted header's. A beat 1 without ``tuser`` that rejects its header is no line. A stray header
beat brings no line of its own, so stray beats count nothing, however many, and a frame counts once
whatever faults its header has. After a left header ends an open frame at row ``r``, the next
``H - r`` lines that the left side discards are that frame's remaining lines and close no count.
Until a header is accepted after a reset no number is known, and a count that closes then drops
nothing.

A source that restarts its numbering must reset the block with ``rst_pix_n`` between the old and
the new numbering and offer no beat of the old numbering after the release. A jump in the numbering
without that reset can pair frames of different numbers for good.

The lanes hold one input while they discard beats of the other, up to a whole frame and a header
(``W x H + 2`` beats). The two sources must therefore be able to send independently, since a
source that offers a beat on one input only when the other input is ready can deadlock after a
malformed input or a reset.

Two outcomes of the rules cost more than the frame that the fault cuts. A header cut after
beat 0 and followed by the next header rejects both headers, so the next frame is lost as well. A
line of exactly ``W`` beats without its ``tlast`` makes the lane discard the whole next line, so
the frame ends one line short and closes only at the next frame's header or start-of-frame beat,
and its flush line waits for that beat.

A missing ``tlast`` makes a lane discard up to and including a beat with ``tlast``. The discard
stops early, without taking the beat, at a header beat on the left and at a start-of-frame beat on
the right. Inside an open frame that beat then ends the frame as a header or start-of-frame beat
inside the frame, and counts its own error. A discard that is still running when the lane closes
goes on after it, and the parser waits until it has ended, so it never takes the next frame's
header.

Issue
^^^^^

The issue logic decides on a pair of slots in a cycle with ``phase`` high, presents the even slot
in the next cycle (phase 0) and the odd slot in the cycle after (phase 1). Slot ``x`` is thus
always issued in a cycle with ``phase = x[0]``, and every stall is an even number of cycles. A line
has ``W/2`` pixel pairs and one pad pair. A frame has ``H`` input rows and the flush line
(``iss_row = H``).

.. list-table::
   :header-rows: 1

   * - a pair is started when
     - applies to
   * - a frame is running and ``hold_issue`` is low
     - every pair
   * - each element buffer holds at least two entries
     - pixel pairs of input rows 0 to ``H-1``
   * - ``pix_credit`` is at least 2, or at least 3 while ``iss_reserve`` is high
     - pixel pairs of input rows 1 to ``H``
   * - the row credit is held (it is then taken)
     - the first pair of input rows 1 to ``H``

``pix_credit`` must count every ``iss_reserve`` pulse up to the previous cycle. The pulse of the
current cycle is allowed for by the larger threshold. ``iss_reserve`` is high for every pixel
slot of input rows 1 to ``H``, which is ``W`` pulses per output row.

The row and column counters of the issue logic run from 0 to ``H`` and from 0 to ``W+1``. The end
of a row, the pad pair and the flush line are kept as flags that are set one pair ahead, so that
no compare lies between the counters and the decision.

Error count
^^^^^^^^^^^

Each lane counts at most one error per cycle, so up to two errors can occur in one cycle. The
count saturates at 65,535. When the first pair of a flush line is started, the count is copied to
``frame_errors`` and restarts from the errors of that cycle, and ``frame_errors_valid`` is high for
one cycle together with the first flush slot. The errors between two frames therefore belong to
the next frame. ``err_pulse`` is high in the cycle after any cycle with one or more errors, so it
can stand for two errors at once. Use ``frame_errors`` for the frame trailer.

.. list-table:: Ports added to the input unit
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``frame_errors``
     - out
     - 16
     - errors since the previous frame's flush line, saturating
   * - ``frame_errors_valid``
     - out
     - 1
     - ``frame_errors`` has been loaded for the frame whose flush line starts
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates

Subpixel fitter
~~~~~~~~~~~~~~~

The fitter is a pipeline of six stages without stalls. The quotient ``floor(8*|num|/den)`` is found
by a restoring divider that makes one quotient bit per stage. The limit to 8 is the compare
``|num| >= den``, which is made beside the first quotient bit.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - ``num = cm - cp``, ``cm + cp``, three partial products of ``c2 x (256 - U)``, three bits each
   * - 2
     - ``den``, ``|num|`` and its sign, sum of the partial products
   * - 3
     - ``den > 0``, ``|num| >= den``, quotient bit 2, uniqueness compare ``256*c0 <= product``
   * - 4
     - quotient bit 1
   * - 5
     - quotient bit 0, ``m``
   * - 6
     - ``16*d + o``, limited at 0

The sum ``16*d + o`` never exceeds 4,088, so only the lower limit can apply. ``256 - U`` is kept
in a register that follows ``cfg_uniq``.

Left-right check
~~~~~~~~~~~~~~~~

The right entry of column ``x`` lives in word ``(x >> 2) mod 64``, lane ``x mod 4``, bits 8:0 of
the lane. The window is written a whole group at a time: when column ``x`` with ``x mod 4 = 3`` is
issued, the four entries of its group are written in one word, through a write mask of bits 8:0
of each lane. The eight newest right entries of the line are kept in a shift register, which
also supplies the word's data. A left pixel with ``d`` up to 8 takes its right entry from that
register (``d = 0`` is the right pixel of the same slot), and every larger ``d`` is read from the
window.

A write per pixel cannot serve ``d = 255``: with the read two cycles behind the write of its
column, the write of column ``x+1`` replaces the entry of column ``x-255`` before pixel ``x``
reads it. With group writes the word read for pixel ``x`` was written at least six cycles
earlier, is not replaced while pixel ``x`` can still need it, and is never the word written in
the same cycle, for every ``d`` from 0 to 255.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - issue(x)
     - ``x - d``, recent entry, read and write requests registered
   * - +1
     - window read and group write at the macro, tolerance bounds ``d - T`` and ``d + T``
   * - +2
     - lane select, recent or stored entry registered
   * - +3
     - compare, result registered, then delayed to cycle +6

The pixel passes when ``x - d >= 0``, the entry is valid and ``d - T <= dR <= d + T``. Pad and
flush slots neither write nor read the window.

Line buffer
~~~~~~~~~~~

Slot ``x`` is in bank ``b = x[0]`` at address ``x >> 1``. Each bank has one port register for
``ce``, ``we`` and the address, loaded one cycle before the macro access, and a write-data register
behind a clock gate. The read data goes into a register before any other logic.

.. list-table:: Schedule of slot ``x`` issued in cycle ``I`` (phase ``b``)
   :header-rows: 1

   * - cycle
     - phase
     - bank ``b``
   * - I+3
     - not ``b``
     - read request loaded (input rows 1 to ``H``)
   * - I+4
     - ``b``
     - read at the macro
   * - I+5
     - not ``b``
     - read data registered, above entry loaded
   * - I+6
     - ``b``
     - column stream to the median; on input row 0 the write of slot ``x`` is loaded
   * - I+7
     - not ``b``
     - on input row 0, write at the macro

A bank therefore reads only in cycles of its own phase and writes only in the others. Input row 0
writes ``{lr failed, uniqueness failed, label valid 0, label 0, raw key, raw key}`` into each of its
slots and reads nothing.

The write-back of pixel ``x`` comes at no fixed time after issue(x+1). The labeler's core pauses
for the region table (see Labeler design), and every pause delays the
write-backs of the rest of the row, so their phase can change anywhere in a row. Each write-back
therefore carries its column ``wb_col`` and enters the buffer of its bank ``b = wb_col[0]``, which
holds two write-backs in order. A bank's port takes a write in any cycle in which it is not loaded
with a read or with a row 0 write, the oldest held write-back first, and a new write-back goes
straight to the port when the buffer is empty and the port is free. A bank is read at most every
other cycle and receives a write-back at most every other cycle, so two places are enough. The
check ``writeback_room`` asserts that the buffer never drops a write-back, and ``read_write_apart``
that no bank's port is loaded with a read and a row 0 write in one cycle. A write-back is never
loaded in a cycle that loads a read, so no bank reads and writes on one edge.

The labeler sends no write-back for a pixel of the flush line, because no row reads it and because
it could otherwise land after the row 0 writes of the next frame. The pixel carries
``med_last_row`` through the lookup queue for this, so the drop stays with its pixel through every
pause. A delay line of fixed length would drop the wrong write-backs after a pause on the flush
line.

The write-back of slot ``x`` must reach the macro before the next row reads the slot. Issue of the
next row waits for the row credit, which the labeler sends at least 15 cycles after the decision of
the row's last pixel (resolution, turnover and priming of the pool). Every write-back of a row is
then written within three cycles of its decision, before the next row's first read request.

The above stream is taken from the slot read: ``ab_key`` from bits 12:0, ``ab_label`` from bits
35:26 and ``ab_lvalid`` from bit 36, forced low on output row 0 and for the pad slot ``c = W``.
``ab_key`` and ``ab_label`` keep their previous value for ``c = W``. ``ab_col`` counts the slots of
the line.

Median
~~~~~~

The median keeps a window of five column registers, loaded through a clock gate for every slot
from column 0 to the pad slot ``W`` of input rows 1 to ``H``. Each column holds the top key (bits
12:0 of the slot), the middle key with its two flags (bits 38:37 and 25:13) and the bottom key with
its flags, which is the fresh raw pixel or, on the flush line, the middle one again. Column 0 is
loaded into all three window positions, and the pad slot repeats column ``W-1``, which gives the
nearest-column repetition at both edges. Pixel ``x`` is formed when column ``x+1`` arrives. The two
older column registers let the last stage find the keys of its window after up to two more
columns have shifted in.

The weighted median is found by rank selection. Number the nine keys ``k0`` to ``k8`` row by row,
with weights ``1 2 1 / 2 3 2 / 1 2 1``. Key ``j`` comes before key ``i`` when ``kj < ki``, or when
``kj = ki`` and ``j < i``.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - 1
     - I+7
     - 36 compares ``ki <= kj`` for ``i < j``
   * - 2
     - I+8
     - rank ``Ri``, the sum of the weights of the keys that come before key ``i`` (0 to 14)
   * - 3
     - I+9
     - the result is the one key with ``Ri <= 7 < Ri + wi``, by a one-hot select
   * - output
     - I+10
     - ``med_*`` registered

With the bypass set, stage 3 takes the middle key of the center column instead. The bypass bit
is copied from ``cfg_bypass`` with the first slot of input row 1 and holds to the end of the
frame's flush line. ``med_flags`` is the flag pair of the middle key of the center column, and
``med_below`` is the bottom entry of the center column. ``med_row`` and ``med_col`` are counters
that restart on the first pixel of an output row and on output row 0.

Signals between the datapath units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``fit_disp[11:0]``, ``fit_uniq_fail``
     - ``dru_subpixel``
     - ``dru_linebuf``
     - fitted 8.4 disparity and uniqueness result, cycle I+6
   * - ``lr_fail``
     - ``dru_lrcheck``
     - ``dru_linebuf``
     - left-right result, cycle I+6
   * - ``col_valid``, ``col_first``, ``col_last``
     - ``dru_linebuf``
     - ``dru_median``
     - load the window, column 0, pad slot ``W``
   * - ``col_out``, ``col_out_first``
     - ``dru_linebuf``
     - ``dru_median``
     - the slot completes a pixel, the pixel is column 0
   * - ``col_out_first_row``, ``col_out_last_row``
     - ``dru_linebuf``
     - ``dru_median``
     - output row 0, output row ``H-1``
   * - ``col_top[12:0]``, ``col_mid[14:0]``, ``col_bot[14:0]``
     - ``dru_linebuf``
     - ``dru_median``
     - the three keys of the column, with flags for the middle and bottom

``dru_lrcheck`` takes ``iss_left[7:0]`` as ``left_disp`` and ``iss_right[8:0]`` as
``right_pixel``, and ``iss_left_miss`` so that a missing left pixel is not flagged. The input unit
drives ``iss_right[15:9]`` low.

Labeler design
--------------

The labeler (``dru_labeler``) decides one label a cycle from the two streams of the datapath, keeps
the merger table, the merge stack and the label states, and drives the output pixels, the
line-buffer write-back and the merge records. The region table (``dru_regions``) sits inside it and
accumulates the region entries, reads them for the closing scan and passes the descriptors to the
output unit. Three smaller modules complete it. ``dru_bitscan`` enumerates set bits in increasing
order and is used twice, ``dru_label_decide`` is the one-cycle decision, and ``dru_merge_stack``
gathers and pops the merge stack.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_binw``
     - in
     - 4
     - bin width, taken with the first pixel of each frame (``med_first_row`` and column 0)
   * - ``ab_valid``, ``ab_col``, ``ab_label``, ``ab_lvalid``, ``ab_key``
     - in
     - 1, 12, 10, 1, 13
     - above stream (``ab_col`` is not used, because the entries come in column order)
   * - ``med_valid``, ``med_row``, ``med_col``, ``med_first_row``, ``med_last_row``,
       ``med_last_col``, ``med_key``, ``med_flags``, ``med_below``
     - in
     - 1, 12, 12, 1, 1, 1, 13, 2, 15
     - pixel stream
   * - ``wb_valid``, ``wb_col``, ``wb_data``
     - out
     - 1, 12, 39
     - line-buffer write-back of column ``wb_col``, in the cycle after the decision, at no fixed
       latency after ``med_valid``; none for the flush line
   * - ``pix_valid``, ``pix_data``, ``pix_first``, ``pix_last``
     - out
     - 1, 32, 1, 1
     - output pixel, in the same cycle as the write-back
   * - ``rec_valid``, ``rec_merged``, ``rec_kept``, ``rec_row``
     - out
     - 1, 10, 10, 12
     - merge record, in the same cycle as the pixel that merges, at most one a cycle
   * - ``desc_valid``, ``desc_ready``, ``desc_label``, ``desc_count``, ``desc_xmin``, ``desc_xmax``,
       ``desc_ymin``, ``desc_ymax``, ``desc_sum``
     - out, in, out
     - 1, 1, 10, 23, 12, 12, 12, 12, 35
     - closed region from the closing scan
   * - ``fend_valid``, ``fend_ready``
     - out, in
     - 1, 1
     - frame end: every descriptor of the frame has been passed
   * - ``lab_row_credit``
     - out
     - 1
     - one-cycle pulse: the labeler takes the next output row at full rate
   * - ``lab_hold``
     - out
     - 1
     - either lookup queue holds 3 or more entries, and the input unit starts no pair while it is high

The parameters are ``LIVE_REGIONS`` (512, the only value that the region table's two slots a label
allow) and ``HOLD_SLACK`` (6). The core pauses while
the region table's queue holds ``32 - HOLD_SLACK`` operations or more, and ``HOLD_SLACK`` must be at
least 4 (see Region table).

Pipeline
~~~~~~~~

Cycles are counted from ``M``, the cycle in which ``med_valid`` is high for pixel ``x``. The above
entry of column ``x+1`` arrives at ``M-4``, because ``P_MED`` is ``P_AB + 4``.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - ``M-3``
     - merger-table read of the stored label ``s`` of column ``x+1``
   * - ``M-2``
     - lane select of the read word, patch by the table write of this cycle
   * - ``M-1``
     - alias select of the value, patched by the merge of this cycle
   * - ``M`` to ``M+1``
     - the value waits and is patched by the merge of each cycle
   * - ``M+1``
     - bin compares of the pixel with ``L``, ``AL``, ``A`` and ``AR`` (connection flags)
   * - ``M+2``
     - label decision
   * - ``M+3``
     - table write, write-back, output pixel, merge record, stack push, label state update, region
       table operation into the queue

The table counts the cycles of a core that does not pause. A full region queue pauses the core
(see Region-table schedule), and every later stage of the row then comes that much later, so the
write-back and the region operation of a pixel come at no fixed latency after its ``med_valid``.

Every above value is kept from the read until it leaves the window as ``AL``. The read at the end
of ``M-3`` sees every table write up to that edge, the one on the same edge through the wrapper's
bypass. The alias select then gives the label that the row's merges lead to (see Alias
registers) before the value enters the window. A merge of ``k`` into ``j``
presented in a later cycle replaces every kept value equal to ``k`` by ``j``. A new label's write
needs no compare, because a new label is never a kept value. The merge of the previous pixel is
presented in the decision cycle itself, so the decision compares the three kept values with its
merged label ``k``. The kept label ``j`` of that merge is the previous pixel's own label, which is
the left label, so a matching neighbor takes the left label. Each above value is therefore the
label that the row's merges lead to, as a sequential union-find gives it after every write for
earlier pixels, whatever stalls fall between the pixels.

Alias registers
~~~~~~~~~~~~~~~

The alias of each label is a register of 9 bits, so the map of ``LIVE_REGIONS`` = 512 labels takes
4,608 flip-flops. At each turnover, and when the label states are cleared at the frame's end and
after reset, every register is loaded with its own label. In the cycle in which a merge of ``k``
into ``j`` writes ``T[k] = j``, every register that holds ``k`` loads ``j``. Each register compares
its value with the decided merged label and takes the kept label through its own enable, so the
update is one compare and one load from the decision registers, whatever the number of labels
involved.

The lookup reads ``T[s]`` in stage A, takes the lane in stage B and holds the value in stage C.
The step from C to R selects the alias of C's value, 512 to 1, from the C register to the R
register. A merge that lands in the same cycle is applied to the selected alias by the patch
compare, because the registers take it only at the end of the cycle. Values that wait in a stage
are patched every cycle, as the window's values are. The lookup therefore takes four cycles at any
depth of the row's merges, and neither the core nor the input waits for it.

The aliases are exact only for labels that are live or were merged away on the current row, and
only those are ever looked up. ``T[s]`` of a stored label is live at the row's start, or it is the
kept label of the merge that retired ``s`` on this row. A label freed at the turnover is its own
alias again before it can be allocated, and a free label is never a merged or kept label, so no
register holds it until a merge makes it a kept label after its allocation.

The datapath never stalls, so the above stream and the pixel stream enter a lookup queue in front
of the core, which takes one column of each stream a cycle when the core runs. The core pauses
only for the region table (see Region-table schedule). Each stream's queue holds 16 entries. The
labeler raises ``lab_hold`` when either queue holds 3 entries or more, and the input unit then
starts no pair, so issue stalls in whole pairs and the stall stays even. Sizes gives both figures
and their derivation.

The decision cycle holds the three value compares, the compares of the group candidates (the left
label and the values of ``A`` and ``AL``) with the value of ``AR``, the priority select of the group
label and the output multiplexer. The bins are compared one cycle earlier with a mask, as
``((a ^ b) & (0xFFF << B)) == 0``. Synthesis at the slow corner gives the decision about 200 cells.

Merger table
~~~~~~~~~~~~

The table holds the 512 labels in 16-bit lanes, spread over the two 128x64 register files. Label
``l`` is in macro ``l[0]``, word ``l[7:1]``, lane ``l[8]``, bits 9:0 of the lane, so each macro holds
256 labels in lanes 0 and 1 of its 128 words, and a read takes one of four lanes of the two words
read. A write sets the lane's 16 bits through the write mask, with bits 15:10 zero. Each macro has one read and one write port. During a row the read
port serves the lookups and the write port the pixel writes (``T[k] = j`` for a merge, ``T[n] = n``
for a new label). After the row both serve the resolution.

Merge stack and resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack holds 1,536 entries of 21 bits in both 256x64 macros, three entries to a word. Entry ``e``
of a word takes bits ``21e+20`` to ``21e``: bits 9:0 the merged label ``k``, bits 19:10 the kept
label ``j``, bit 20 a flag that is set for a pushed entry and clear in the unused entries of the
last word. Bit 63 is zero. Even words are in the first macro and odd words in the second, at
address ``word >> 1``, so that both macros serve every row with more than three merges.

Pushes gather in a register and each full word is written in the next cycle, so a push can come
every cycle. After the last pixel of the row the partial word is written. The row's merges are then
popped from the top, one a cycle, from a buffer that reads two words ahead. For each entry ``(k,
j)`` the table is read at ``j`` in one cycle and ``T[k]`` is written with the read lane in the next.
The next entry's read falls on the edge of that write, and the wrapper passes the written lane to
it. This is the bypass of Bailey and Johnston, *Single Pass Connected Components Analysis*, section
3, so the pipeline gives exactly the sequential resolution.

A row makes at most ``LIVE_REGIONS - 1`` = 511 merges, because every merge retires a live label
and keeps another, so 171 words are the most that a row fills. A push beyond 1,536 entries would be
dropped, and the check ``r4_stack_room`` fails on it.

Label states
~~~~~~~~~~~~

Every label has two state bits instead of separate bitmaps.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - enters on
   * - free
     - 00
     - reset, the end of a frame, the turnover that releases it
   * - live
     - 01
     - allocation
   * - waiting, parity ``p``
     - 1p
     - a merge on a row of parity ``p``, or a close after a row of parity ``p``

The turnover after row ``r`` frees every label waiting with the parity of row ``r-1``. A label
merged away on row ``r`` or closed after row ``r`` therefore returns at the turnover after row
``r+1``. A label is never merged away twice, because every merge retires a live label. The decoded
label of the decided pixel (the new label or the merged one) and the closed label update the
states, at 20 cells a label in synthesis. The turnover and clear controls are copied into one
register for every 32 labels a cycle ahead, so that no single register drives all the labels.
The close is registered as one bit for each group of 32 labels and a one-hot register of the label
within its group, so it reaches the states one cycle after the scan reads the entry. A pixel that
allocates or merges the same label in the cycle of the close cancels the close, because the pixel
would take precedence if both arrived together.

Whether a live label was seen on a row is not stored. Every pixel that takes a label adds itself to
that label's region entry, kept labels and new labels included, so a live label was taken on row
``r`` exactly when its entry's ``y_max`` is ``r`` or more. The closing scan reads that field.

Label pool
~~~~~~~~~~

The free labels are enumerated in increasing order by ``dru_bitscan``. It keeps a summary bit for
each group of 32 labels, isolates the lowest bit of the current group in a one-cycle loop, and loads
the next non-empty group one group ahead. Two labels wait in a buffer ahead of the decision, so a
new label can be taken every cycle. The scan starts at each turnover and is ready five cycles later,
before the row credit is sent.

No snapshot register is needed. Labels return only at turnovers, and a row takes new labels from the
lowest up, so the free labels above the scan position are exactly the pool as it stood at the
turnover. When the scan runs out, a pixel that needs a new label overflows.

Closing scan
~~~~~~~~~~~~

The closing scan of row ``r`` runs while row ``r+1`` is decided. A second ``dru_bitscan`` walks the
labels that were live when the scan started, in increasing order, and the region table reads each
entry. A label closes when its ``y_max`` is below ``r``, or always after row ``H-1``. Its entry then goes to the descriptor buffer
of two entries, and its state becomes waiting with the parity of row ``r``. The scan starts after
the turnover of row ``r`` and after the region table has applied every operation of row ``r`` (a
row-end marker travels with the last pixel's operation). The turnover after row ``r+1`` waits until
the scan has read every label of its copy and its last close has reached the label states, so
that the release of the turnover sees every close of the scan.

When the scan starts, the free bits of the label states are copied into one register a label, and
the scanner walks the labels that are live and were not free then, so the scan of row ``r`` never
reads or closes a label that row ``r+1`` allocates. The copy keeps the free bits rather than the
live ones because the pool's own free vector feeds it and the register's inverted output feeds the
mask directly, which halves its cost. Each group of 32 registers is loaded through its own clock
gate. Such a
label's entry is created only when its first operation has passed the region queue and the three
stages of the region table, up to 30 operations and three cycles after the allocation. An entry is
never cleared, so until then it holds the ``y_max`` of the label's previous allocation, which can
be below ``r`` (or belong to an earlier frame). A scan that read it could close the new label at
once, send the old region's descriptor again and free the label while row ``r+1`` still carries it. One scan reads at most
``LIVE_REGIONS`` entries.

Row end and turnover
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - work
   * - ``ROW``
     - the row
     - pixels, until the decision of the last pixel
   * - ``FLUSH``, ``SETTLE``, ``POP``
     - 3
     - write the partial stack word, start the pops
   * - ``RESOLVE``
     - 1, or entries + 5
     - resolution
   * - ``TURN_WAIT``
     - 1 or more
     - wait for the closing scan of the previous row
   * - ``TURN``, ``START``
     - 2
     - free the labels of the row before, start the pool and the closing scan
   * - ``PRIME``
     - 5, or 3 when the pool is empty
     - wait for the pool, then send ``lab_row_credit``

After row ``H-1`` the labeler runs the closing scan of every live label (``FEND_SCAN``), holds
``fend_valid`` until ``fend_ready`` (``FEND``), frees every label (``CLEAR``), primes the pool and
sends the credit for the next frame. After reset it primes the pool and sends no credit, because the
input unit starts with one.

From the last pixel slot of a row to the first slot of the next, pad slots included, a row with
``N`` stacked merges stalls ``N + P_MED + 23`` cycles in simulation and a row without merges
``P_MED + 19``, each rounded up to even, and two cycles less when the pool is empty at the
turnover. The region table's pauses and the idle cycles after them stall issue inside the row and
come on top. With 511 merges and ``P_MED`` = 10 the stall is 544 cycles, 756 within the bound of
1,300. The closing scan passes one descriptor every two cycles, so it can lengthen the stall only
when the row takes fewer cycles than two for each label that closes, which needs ``W`` below about
1,024, when the row's operations keep its banks busy (see Region-table schedule), or when the sink
takes the descriptors more slowly. It reads at most 512 entries, so with a ready sink the stall
stays within 1,300 cycles.

Region table
~~~~~~~~~~~~

.. list-table:: Region entry (128-bit word, label ``l`` at address ``l >> 1`` of bank ``2(l mod 2)`` or ``2(l mod 2) + 1``)
   :header-rows: 1

   * - bits
     - field
   * - 22:0
     - pixel count
   * - 34:23
     - ``x_min``
   * - 46:35
     - ``x_max``
   * - 58:47
     - ``y_min``
   * - 70:59
     - ``y_max``
   * - 105:71
     - sum of filtered 8.4 disparities
   * - 127:106
     - zero

Each labeled pixel gives one operation: add the pixel to its label's entry, create the entry of a
new label, and on a merge add the merged entry as it stands. A row-end marker travels with the last
pixel of each row. The operations wait in a queue of 32 in decision order and pass three stages, one
operation a cycle:

* fetch: decide which entries must be read and read them,
* gather: capture the read data, or an entry that leaves the registers in this cycle,
* update: add the pixel and the merged entry in one cycle from registers.

Three registers hold entries. S holds the label of the last update and V the one before it. W is a
write buffer for the entry that V gives up, and D keeps the entry that W gives up when V's entry
replaces it. An operation reads a bank only for an entry that neither S, V nor W will hold when
it reaches the update: its own label at the start of a run, and its merged label. An entry that
leaves S, V or W between the fetch and the update is captured at the gather stage instead of read,
from D when W was written and overwritten in the cycle of the fetch.

Every label has a slot in both banks of its pair, and a location bit, one register a label, names
the bank of its current entry. A read goes to that bank. W's write goes to a bank of its pair that
no read takes in that cycle, and the location bit then takes that bank. The bits take each write a
cycle late, from a register that holds the last write's label and bank, so that their 512 enables
start at flip-flops, and every lookup of a bit looks at that register first. The fetch stage looks
up the bits of its operation's two labels when it loads the operation. The location bits need no
reset, because a label's entry is read from a bank only after it has been written there, and the
closing scan takes an entry still in S, V or W from the register. A bank takes one access a cycle,
given in this order:

1. the fetch reads, the merged label first when both reads need one bank,
2. W's write, into the bank of its pair that the reads leave free and, of two free banks, the one
   that the closing scan did not wait for in the cycle before. W must be written in a cycle in
   which V gives up another entry (a forced drain). When the two reads then take both banks of W's
   pair, the fetch keeps only the merged label's read, W takes the own label's bank, and the own
   label is read in the next cycle. Without a forced drain W waits,
3. a closing-scan read. The scan takes an entry held in S, V or W from the register.

Region-table schedule
~~~~~~~~~~~~~~~~~~~~~

An operation without a merge needs at most one read, its own label at the start of a run, and the
cycle can hold at most one write, W's. The read takes one bank, so at least one bank of W's pair is
free, and the write never waits for the read. An operation whose label W gives up in the cycle of
its fetch finds the entry in D. Every operation without a merge therefore leaves the fetch stage in
one cycle, for any labels and any banks, and the update stage applies one operation a cycle.

A merge can cost one more cycle, in two ways: its two reads lie in one bank, or they take both banks
of W's pair in a cycle with a forced drain. In the extra cycle only one read is left, which finds a
bank, so a merge never costs two. A row of ``W`` pixels with ``N`` merges therefore takes at most
``W + N`` cycles in the region table, and at most ``W + 511`` with ``LIVE_REGIONS`` = 512.

The queue hides a lag of up to ``32 - HOLD_SLACK`` = 26 operations. At that count the labeler's core
pauses: it takes no column from the lookup queue, so the lookup queue fills, raises ``lab_hold`` and
stops the input unit. The row's line slot grows by the paused cycles and by the idle cycles after
each pause, in which the core waits for the input unit to refill the lookup queue (see Sizes). The
hold register follows the queue count, so the core sees it one cycle after the push that reaches the
threshold. Only the pixels already in the core's three stages behind the lookup queue, and one that
enters in that cycle, still push operations, four at most. The queue therefore holds at most 30 of
its 32 entries and no operation is lost, for any content. A row pauses the core only when its merges
cost their extra cycle faster than the queue drains. The queue also drains in the idle cycles, so
the pauses and idle cycles of a row come to about one cycle for each costly merge, and to at most
about ``N`` cycles. A row of 512 pixels whose 128 merges each join two labels of one pair paused the
core six times for six cycles, and its line slot was 780 cycles where ``W + N + P_MED + 23`` gives
674.

A hold of the input unit alone would not do this. Operations are pushed behind the lookup queue,
so its entries would still arrive after issue stops.

The closing scan reads in cycles that leave its bank free. A fetch read or a forced drain can take
that bank in every cycle of a row (one-pixel runs through five or more labels of one pair,
alternating between its banks), so the scan can be kept waiting for the whole row. It then reads
after the row's last operation, while the labeler resolves the row, and the turnover waits for its
last close to reach the label states. Its ``C`` closes pass to the descriptor builder, which takes
one descriptor every two cycles, so the wait after the row lasts at most about ``2C`` cycles. A
closing label is live and was not seen on the ended row, so no merge of the running row can take it,
and ``C + N + 1`` is at most 512.

In the old scheme of one slot a label (bank ``label mod 4``), rows of one-pixel runs that cycle
through five or more labels of one bank took two cycles a pixel, because every read met the forced
drain of an entry of the same bank. With two slots a label the drain always has a free bank of its
pair, and such rows take one cycle a pixel.

The case ``bank_lattice`` holds such rows: five regions in five bins form a lattice of crossing
diagonals, and its row 47 is 3,840 one-pixel runs that cycle through labels 0, 4, 8, 12 and 16, all
of pair 0, each label five pixels after its last use. The case ``bank_cycle`` takes 512 one-pixel
runs through every label once, pair by pair. The testbench measures both line slots (see Cycle
budget).

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - asserts
   * - ``r1_one_merge``
     - a merge joins ``AR`` with the group label, only when ``A`` is not connected, one a pixel,
       and the merged label differs from the kept one
   * - ``r3_label_live``
     - a pixel that does not take a new label takes a live label, and a merge retires a live label
       (R12). It reports each pixel that breaks this
   * - ``close_untaken``
     - no pixel allocates or merges a label in the cycle of its close
   * - ``r12_value_own_alias``
     - every above value that the decision takes is its own alias, so it names no label merged
       away on the current row
   * - ``alias_merged_only``
     - a label's alias differs from the label exactly when the label was merged away on the row
       being decided
   * - ``alias_identity``
     - every label is its own alias before each row's credit
   * - ``lookup_queue_room``
     - no column finds its lookup queue full
   * - ``row_end_drained``
     - the lookup queues and stages are empty when the row's last pixel is decided
   * - ``lookup_port_free``
     - the resolution's table read never meets a lookup read
   * - ``r4_stack_room``
     - no push finds the stack full
   * - ``r9_lookup_after_resolution``
     - no above entry arrives outside the row state, so no lookup of a row starts before the
       previous row's resolution has ended
   * - ``region_queue_room``
     - no region operation finds the queue full
   * - ``bank_one_access``, ``bank_read_located`` (in ``dru_regions``)
     - no bank takes two accesses in a cycle, and every read goes to the bank last written for its
       label
   * - ``fetch_bound`` (in ``dru_regions``)
     - an operation without a merge leaves the fetch stage in the cycle that loads it, and a merge
       at most one cycle later
   * - ``labels_in_range`` (in ``dru_regions``)
     - bit 9 of every label that reaches the region table is zero
   * - ``scan_not_new`` (in ``dru_regions``)
     - the closing scan never reads an entry whose ``y_min`` lies above the scanned row, and never
       closes a label whose create is still queued or in the region table's stages
   * - ``scan_start_decode``
     - the pool and the closing scan start together at a row's turnover
   * - ``pool_ahead``
     - during a row the pool has a label ready unless it is exhausted
   * - ``patch_is_left``
     - the table write patched in the decision writes the left label
   * - ``read_write_apart``, ``writeback_room`` (in ``dru_linebuf``)
     - no bank's port takes a read and a row 0 write in one cycle, and a bank's write-back buffer
       never drops a write-back

The checks are immediate assertions in a clocked block, which both the simulator and Yosys read.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - merger table
     - 512 x 16 bits
     - one lane a label, two lanes used in each word of the two 128x64 macros
   * - merge stack
     - 1,536 x 21 bits
     - three entries to a word of the two 256x64 macros, 511 needed
   * - alias registers
     - 512 x 9 bits
     - one label a label, loaded with the label at each turnover
   * - label states
     - 2 x ``LIVE_REGIONS`` registers
     - free, live, waiting by parity
   * - lookup queues
     - 16 x 31 bits of pixels, 16 x 25 bits of above entries
     - hold at 3 entries, derived below
   * - region queue
     - 32 x 49 bits
     - core paused at ``32 - HOLD_SLACK`` = 26, at most 4 operations in flight past it
   * - closing-scan copy of the free bits
     - ``LIVE_REGIONS`` registers
     - loaded when the scan starts, so the scan skips labels allocated on the row
   * - region registers S, V, W, D
     - 4 x 116 bits
     - two labels of the current runs, one write-back and the entry that the last forced drain
       wrote
   * - location bits
     - ``LIVE_REGIONS`` registers
     - the bank of the pair that holds each label's entry
   * - descriptor buffer
     - 2 x 116 bits
     - one read in flight and one waiting descriptor
   * - row-end stall
     - ``N + P_MED + 23`` cycles, ``P_MED + 19`` without merges, rounded up to even
     - 544 at 511 merges, 756 within 1,300

The lookup queues raise ``lab_hold`` at 3 entries so that they can never overflow. ``lab_hold`` is
a register, and the input unit sees it a cycle later, so after either count shows 3 at most
``P_MED + 3`` = 13 pixels and ``P_AB + 3`` = 9 above entries still arrive, and 3 + 13 is 16. The
price is that the core can run dry when a hold ends. The count falls below 3 in some cycle ``d``,
the next pair is issued at ``d + 3`` or ``d + 4``, and its pixel reaches the queue at ``d + 14`` or
``d + 15``, so the core can idle up to about 11 cycles after every hold. A threshold of 14 would
avoid that but needs 30 entries a queue, about 3,300 cells more. On the workload the idle cycles
cost 21 cycles a line (4,952 cycles against 4,931 without the queues, testbench ``line_cycles``).

Synthesis of the whole block at the slow corner gives 72,698 cells with 19,148 registers at
``LIVE_REGIONS`` = 512 (release 1.0 had 58,984 cells at 1,024, and its RTL gives 47,613 at 512).
The alias registers with their compares and select added about 21,000 cells and 4,400 registers,
less the follow logic that they replace, and the location bits and register D with their selects
about 3,500 cells and 570 registers. The latest paths of the labeler in synthesis's estimate are
the region entry update and the alias select, and the layout meets the clock of 1,000 ps.

Output and descriptor crossing
------------------------------

The output unit keeps a pixel FIFO of 64 entries. It grants ``pix_credit``, the free entries not yet
reserved, less a guard of six for the reservations that the input unit can make before the
registered credit shows them, and the input unit starts a pixel pair only with two credits. The
FIFO therefore never overflows, and the datapath never waits for it.

Merge records from the labeler (``rec_*``, at most one a cycle) are gathered in a packing register
of four 20-bit slots with the row. The register is written into the record queue as one beat when
its fourth slot is filled, or in the cycle after the row's last pixel leaves the labeler
(``pix_valid`` with ``pix_last``) when it holds one to three records. The record queue holds 16
beats and the frame-end markers, so that a trailer stays behind its frame's records. A beat entry
is 95 bits (four records, the row and the count; a count of 0 marks a frame end), against 33 bits
for a single record, so the queue of 16 beats holds 64 records in 1,520 bits.

The queue raises ``hold_issue`` when its demand reaches 16. The demand counts, from registers, the
beats and frame ends in the queue, a closed beat waiting in the packing register, a frame end taken
in the cycle, and ``ceil((a + P + 3) / 4)`` beats for the ``a`` records open in the packing register
and the ``P`` pixels reserved and not yet delivered. The three cover the reservations that the input
unit makes before it sees the hold: one from the cycle's reserve pulse and two from a pair decided
in the cycle. Each pixel makes at most one record, and the open records, the reserved pixels and the
late ones belong to one row, because issue of a row waits for the previous row's resolution. A row
of ``n`` records makes ``ceil(n/4)`` beats, so the demand bounds what the queue will hold if issue
stops now and nothing leaves. A pair starts only with a demand of 15 or less and adds at most one
beat, and a frame end is taken only at 14 or less, so the queue never passes 16 for any content and
any sink. With a ready sink the queue holds at most one beat, so the hold stays low while 46 or
fewer pixels are reserved. Between issue and the labeler about 14 pixels are in flight, and the
lookup queue holds at most 16 more, so a ready sink never holds issue through the record queue. The
labeler's ``lab_hold`` joins ``hold_issue`` at the top.

The builder sends record beats first, then the waiting descriptor, then the trailer. It keeps the
frame number, size, speckle size and error count of up to two frames, because the next header can
be accepted before a frame's last descriptors leave. A descriptor takes the frame number, ``W``,
``H`` and ``S`` of the oldest kept frame, or the live configuration when no frame is kept, and the
speckle bit is formed from them as the descriptor leaves the holding register.

The descriptor FIFO holds 8 entries of 129 bits, with Gray pointers through three-stage ``dru_sync``
chains (see Clocks and resets). Each entry is written through its own clock gate. The ``m_desc_*`` register on ``clk_fab``
is reset only by ``rst_fab_n``, so a beat already offered stays until it is accepted.

Floorplan
---------

The outline is a 1.5:1 rectangle, taller than it is wide, with the long west edge for the
streams. The core is sized from the synthesized netlist at 52% utilization of cells and macros.
Synthesis of release 1.1 gives 25,390.9 um2 of cells and macros by their Liberty areas at the slow
corner, so the core is 180.47 x 270.81 um (48,873 um2). A margin of 6.48 um at the west and east
edges and 9.72 um at the north and south edges holds the supply ring and keeps the die at 1.5:1,
so the die is 193.43 x 290.25 um (56,142 um2). The outline is frozen in the flow settings with run
F17. The floorplan and ``make check-util`` measure by the LEF outlines, in which the cells take the
same 11,023.7 um2 and the macros 14,592.2 um2, 225 um2 more than their Liberty area. By that
measure the start fills 52.4% of the core, and 55.6% once the scan flops and taps are in. Sized
from the LEF figures alone, the core would be 181.22 x 271.89 um and the die 56,570 um2, above the
die-area limit of 56,250 um2.

Releases 1.0 and 1.1 used the outline frozen at RTL freeze, a core of 168.53 x 252.99 um sized
from 7,561.7 um2 of cells at ``LIVE_REGIONS`` = 1,024 (run S4). The line budget of release 1.1 grew
the cell area to 11,023.7 um2 (46%), and in that outline its cells and macros filled 60.1% of the
core.

The pipeline runs as a U through the die: the inputs enter at the south half of the west edge, the
datapath and line buffer lie south and east, the labeler in the center, the region table north,
and the outputs leave at the north half of the west edge. The placer is free inside the core. The
table gives where it puts each unit in the placements of runs F17 and F18, which agree.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip, 35 um
     - stream pins, input skid buffers, join and pixel FIFO in the south half, record queue,
       descriptor builder and descriptor FIFO in the north half; no macros
   * - south and center
     - fitter, left-right check with the right window (64x64, flush with the south edge midway
       between the west strip and the line banks), median, line-buffer control and the labeler's
       decision and pixel logic
   * - center, from under the band's east half to the line banks' channel
     - the labeler's 4,608 alias registers with their compares and selects
   * - east, south edge
     - the two 2048x39 line-buffer banks as a facing pair, the west one mirrored, with a 24 um
       channel between them
   * - north band
     - the four 256x128 region-table banks as two facing pairs with 10 um channels, upright, so
       that their read pins lie at the foot of the band next to the region accumulator below its
       west half
   * - north-east corner
     - the two 256x64 merge-stack banks and, across a 10 um channel, the two 128x64 merger-table
       banks, upright and facing west, with their control in the rows between the band and the
       merger table
   * - between the line banks and the north band, 20 um
     - routes from the line banks' channel to the band, alias registers and merger-table control

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The new core is 11.93 um wider and 17.82 um taller. The macros keep their edges, so the line banks
and the right window stay flush with the south edge and the north band and the north-east corner
flush with the north edge. The pictures of run F16 (record 017) showed where room was short.

* The top of the line banks was 2.1 um below the north band. Cells filled 94% of the rows at the
  foot of the merger table, where the merger-table and merge-stack control sat, and 7 of the 23
  overflowing global-route tiles lay over the north end of the west line bank, on nets of the
  labeler's decision registers, the region queues and buffered high-fanout nets. The extra height
  opens a strip of 20.0 um between the two rows of macros, with rows all the way across.
* The region banks stood flipped, which put each bank's 128 read pins at the north edge. The
  gates that join the four banks' read data had no rows near those pins and were placed behind
  bank 0, in the north-west corner. In F16's placement 351 nets had cells on both sides of bank 0
  within the band, and 24 of the 25 nets in the 13 overflowing tiles over bank 0 were read data.
  A placement of the new outline with the banks still flipped kept 282 such nets. The banks now
  stand upright, with the read pins at the foot of the band, and the same count is 63. The price
  is that the address and control pins (11 a bank) sit 80 um up the channels, and the closing
  scan's address to a region bank is the latest path of the placement, 131.5 ps short before
  any repair.
* The merge-stack and merger-table banks stand upright too, with their read pins at the foot,
  toward the labeler.
* Soft blockages 5.4 um deep keep global placement out of the mouths below the region channels
  and beside the lower merge-stack bank, where the pins fan out. F16 filled 80% of the rows at the
  mouth of the second channel.
* The extra width falls between the east end of the band and the merger table (19.2 um, where it
  was 7.3 um), which now holds rows of 14.9 um between the halos, and between the west strip and
  the line banks (80.8 um, where it was 68.8 um).
* The region-table channels stay 10 um wide. In F16's routing their vertical tracks were at most
  about a third used, and at 12 um the rows east of the band would fall under the 14 um least
  length and be removed.
* The right window moves with the midpoint between the west strip and the west line bank. The
  strap pairs keep their 12 um pitch from the merger table, so a pair still stands over each
  register file. Pins keep their order and spread over the longer edges, and the tap distance stays
  25 um.

Planned size
~~~~~~~~~~~~

The table gives release 1.1's netlist by unit from a second synthesis that keeps every module
(``make unit-table``; logic is optimized across the module borders and then grouped by module). That
run gives 72,895 cells with the 11 macros against the 72,698 of the flat netlist, and the table's
cell counts leave the macros out. The alias registers are the labeler's
4,608 flip-flops named ``label_alias`` and the 16,032 cells of the flat netlist that feed nothing
else. The requirements estimated about 50,000 cells. The planned size is now this table.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - macros
     - macro area (um2)
   * - ``dru_desc_cdc``
     - 2,269
     - 480.9
     - 
     - 
   * - ``dru_input``
     - 2,266
     - 394.2
     - 
     - 
   * - ``dru_labeler``
     - 54,803
     - 7,714.4
     - 8
     - 7,584.2
   * - ``dru_labeler / own logic``
     - 35,360
     - 4,763.2
     - 
     - 
   * - ``dru_labeler / dru_bitscan``
     - 2,654
     - 321.5
     - 
     - 
   * - ``dru_labeler / dru_clock_gate``
     - 16
     - 4.2
     - 
     - 
   * - ``dru_labeler / dru_merge_stack``
     - 1,194
     - 172.6
     - 2
     - 1,404.5
   * - ``dru_labeler / dru_reg_fifo``
     - 1,091
     - 286.4
     - 
     - 
   * - ``dru_labeler / dru_regions``
     - 14,282
     - 2,131.0
     - 4
     - 5,617.9
   * - ``dru_labeler / dru_sram_2p``
     - 206
     - 35.4
     - 2
     - 561.8
   * - ``dru_linebuf``
     - 1,492
     - 228.2
     - 2
     - 6,774.0
   * - ``dru_lrcheck``
     - 472
     - 75.7
     - 1
     - 234.1
   * - ``dru_median``
     - 1,926
     - 271.1
     - 
     - 
   * - ``dru_output``
     - 7,999
     - 1,666.4
     - 
     - 
   * - ``dru_reset_sync``
     - 6
     - 1.6
     - 
     - 
   * - ``dru_subpixel``
     - 1,074
     - 167.6
     - 
     - 
   * - ``dru_sync``
     - 9
     - 1.6
     - 
     - 
   * - top level
     - 568
     - 36.1
     - 
     - 
   * - of ``dru_labeler`` own logic, the alias registers
     - 20,640
     - 2,846.8
     - 
     - 
   * - total
     - 72,884
     - 11,037.9
     - 11
     - 14,592.2

The kit's memories have their pins on one long edge on M4, so each macro's orientation follows from
the logic that it serves. Every macro stands on the placement grid with a halo of 2.16 um, and the
rows under the halo and in channels narrower than 14 um are removed. Placement blockages keep cells
off the north band's channels, which carry routing only.

Pins
~~~~

The stream pins sit on the west edge in the stereo engine's order, inputs in the south half and
outputs in the north half, each group spread evenly along its half.

.. list-table::
   :header-rows: 1

   * - edge, from the south or west
     - pins in order
   * - west, south half
     - ``s_right_tvalid``, ``s_right_tready``, ``s_right_tlast``, ``s_right_tdata[0]`` to ``[15]``,
       ``s_left_tvalid``, ``s_left_tready``, ``s_left_tlast``, ``s_left_tuser``,
       ``s_left_tdata[0]`` to ``[63]``
   * - west, north half
     - ``m_pix_tdata[0]`` to ``[31]``, ``m_pix_tvalid``, ``m_pix_tready``, ``m_pix_tlast``,
       ``m_pix_tuser``, ``m_desc_tdata[0]`` to ``[127]``, ``m_desc_tvalid``, ``m_desc_tready``,
       ``m_desc_tlast``
   * - south, west of the right window
     - ``clk_fab``, ``rst_fab_n``, ``scan_in[15]``, ``scan_out[15]``, ``test_mode``, ``scan_en``,
       ``rst_pix_n``, ``clk_pix``, ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``

Power grid
~~~~~~~~~~

Signals route on M1 to M7. The grid has rails on M1 and M2 along the rows, M9 straps in VDD and VSS
pairs 6 um apart at a 12 um pitch, and a ring of M8 and M9 in the die margin. The straps then
alternate every 6 um, so every row piece (none is under 14 um long) and every SRAM has a strap of
each net overhead. Via stacks join the M2 rails to every M9 strap that crosses them, with their
cuts 78 nm apart and their M7 at the minimum width, because the default arrays under a 1.6 um
strap break the kit's V6 spacing and M7's maximum width. M8 stays out of the rows, because a strap
parallel to the rails would cut the rails under it off from M9. The strap offset puts a pair over
each register file, so that an 8.36 um macro reaches both nets.

Over the macros, a via stack joins each M4 supply pin to every M9 strap that crosses it. Each
stack is a row of six single cuts 78 nm apart on every via layer, which keeps its M5 under 480 nm
and its M7 under 640 nm. The kit's via rule for V5 gives one cut only, so the stacks are built
from its single-cut vias. The macro grid has no M8 straps, because the grid generator drops every
stack whose M8 would meet one.

The static drop is 1.63% on VDD, at the 64x64 right-window register file, and 2.11% on VSS, at a
clock leaf buffer in the rows between the band and the merger table at the north edge, at the power
that the limits give to the macros (run F19, sign-off). In the outline of release 1.1 both worst
drops lay at the right-window register file (1.63% and 1.58%, run F16). With single-cut stacks and
two in three of them dropped, the same macro reached 9.67% (record 009). The release layout F34
drops 0.98% on VDD, at the right-window register file, and 1.05% on VSS, at a ``clk_pix`` leaf
buffer (F34 sign-off). F33 of release 1.7 dropped 1.01% on VDD, at a register of the subpixel fitter
at the west edge, and 1.08% on VSS, at a ``clk_pix`` leaf buffer (F33 sign-off). F29 of release 1.6
dropped 1.28% on VDD, at a buffer of the ``clk_fab`` tree at the west edge, and 1.03% on VSS, at a
``clk_pix`` leaf buffer (F29 sign-off).

Spare cells
~~~~~~~~~~~

From release 1.4 the layout carries spare cells, so that a later change of function can be made
in the metal layers alone on the database of a released layout. The synthesized netlist is release
1.3's, and the spares enter at placement. They stand in clusters, one near each point of a square
grid over the standard-cell rows, and every cluster holds the same mix.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - reason
   * - inverter
     - ``INVx2``
     - 2
     - polarity, and the select input of a 2:1 select
   * - buffer
     - ``BUFx2``
     - 1
     - a repeater on a long ECO net
   * - delay
     - ``HB4xp67``
     - 1
     - hold on a changed net, 38 to 56 ps at the fast corner, where a memory pin needs about 50 ps
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any gate of a small change, as two-level logic
   * - AND-OR, OR-AND
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an enable or a clear ahead of a register in one cell
   * - 2:1 select
     - ``AO22x1``
     - 2
     - with an inverter, the load enable of one spare flop each. The kit has no multiplexer, and
       52% of the design's registers load through a select that synthesis builds from AND-OR
       cells (11,659 ``AO32x1`` in F23)
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare or parity bit, which NAND and NOR build only in four cells
   * - constant
     - ``TIEHIx1``
     - 1
     - a constant 1 for a changed input
   * - clock gate
     - ``ICGx1``
     - 1
     - a gated pair of new registers, with the cluster's two flops
   * - scan flop on ``clk_pix``
     - ``SDFHx1``
     - 2
     - a new register of the pixel clock, already on a scan chain
   * - scan flop on ``clk_fab``
     - ``SDFHx1``
     - 2, in 5 clusters
     - a new register of the fabric clock, in the clusters within half a pitch of its registers

The netlist is built from non-inverting AND-OR and OR-AND cells, while the spares are mostly
inverting gates. A small change is made from few cells in any form, and the inverting gates are
the smaller and faster ones for each function, with an inverter where the polarity must turn.
All spares are placed as RVT, the netlist's own flavor (72,284 of F23's 77,439 cells), which
leaks least. A metal-only change cannot swap a spare's threshold voltage later.

The grid pitch is 20 um both ways. The first point lies half a pitch in from the core's west and
south edges, at (16.48, 19.72) um, so the last column stands 10.5 um from the east edge and the
last row 0.5 um from the north edge, 9 x 14 points in all. A point that falls on a macro, its halo,
a hard blockage or an area without rows moves to the nearest clear row within half a pitch, and
is dropped where there is none. In the release layout (run F34) 98 points hold a cluster, 17 of
them moved, most along the macros' edges and at the foot of the north band, and 28 are dropped.

The pitch follows from the wire that an ECO adds. At 20 um a logic cell lies at most 21.2 um from
its nearest spare of each kind in the routed layout, and 9.3 to 9.6 um on the mean
(``make spare-table`` on F34, Manhattan distance between cell centres). A net of 21 um from a logic
cell to a spare puts 3.4 fF of wire (0.163 fF/um, the placement estimate) on the cell that drives
it, which costs an RVT cell of unit drive (6.4 ps/fF at the slow corner) about 23 ps with the wire's
own RC, a third of the 63.4 ps of setup slack that F23's flow leaves. A gate put into a path costs
more, because it adds a wire on each side and its own delay on a slow edge: about 50 ps at the mean
distance and about 85 ps at the worst (R54). Such a change fits a path with that much slack, or
takes a nearer spare. A pitch of 15 um would bring the worst distance to about 15 um and take 160
clusters of 3,040 cells, 4% of the logic.

F23's density map leaves room for the clusters everywhere. Its rows hold 42% cell area on the mean
and 78% in the fullest 5 um bin. The fullest 20 um square around a grid point holds 274 um2 of
cells (68.5%), and a cluster adds 2.6 um2 to it.

The 98 clusters hold 1,872 cells, 1,774 spares and 98 ties, with 255.1 um2 of area. That is 2.3%
of the 77,627 other logic cells of F34 (2.7% of the 69,675 cells of the synthesized netlist), 1.9%
of their cell area and 0.5% of the core, and the placed utilization rises from 55.6% to 56.1%.
This is above the 2% that the first plan took (run F24: 81 clusters of 17 cells, 1,391 cells).
The 17 moved clusters brought the worst distance down from 24.3 um, and the second select and the
delay cell follow R52. In F34 the chain links into and out of the spare flops carry 184 hold and
buffer cells besides the buffers of the scan ports. They are not counted above.

Every cluster has one ``TIELOx1`` that holds all inputs of its spares low, and the spares' outputs
are open. The spare flops take ``D`` from that tie, ``SE`` from ``scan_en`` and a place on the
scan chain like any other flop, so a register added later shifts with its chain and no chain is
stitched again. They run on the free clock trees. A flop behind a clock gate whose enable is tied
off has no clock in function, and the flow's constraint check stops on such a register as
unclocked (seen on the first trial). The 206 flops draw about 0.3 mW in function with the leaf
buffers that reach them, and the other spares leak 0.2 uW at the typical corner. The flops have no
reset, as no scan flop of the kit has one. A register that needs a synchronous reset gets it from
a spare AND-OR cell ahead of ``D``.

The spare clock gate serves the two flops of its own cluster. A change moves its ``CLK`` to the
leaf net that feeds them, its ``SE`` to ``scan_en`` and the flops' ``CLK`` to its ``GCLK``. It adds
about 33 ps of latency at the slow corner and 16 ps at the fast one, which the flops' chain links
take as hold. A wider new register runs on the free clock, with a select ahead of each ``D``.

The spares are placed after global placement and before the first repair, so the logic spreads
without them and ``scan_en``'s buffer tree takes the spare flops in. The logic spares, the clock
gate, the ties and the tie nets are marked dont_touch, so timing repair and the ECO stage after
routing neither resize, buffer nor remove them. The flops are left free, because the clock-tree
builder must take them as sinks. Timing repair may therefore resize them, and in F34 it gave one
``clk_pix`` flop twice the drive and one ``clk_fab`` flop twice the drive in SLVT. Names give each
spare's cluster and kind (``spare_3_5_nand_1``, ``spare_3_5_pix_flop_0``), and the flow notes
describe how a change finds and reserves them.

A change of function that registers a new signal takes a spare flop of the nearest cluster on
its free clock tree, moves its ``D`` from the tie to the new logic, with a select when it must hold,
and leaves ``SE`` and its place on the chain as they are. The chains keep their lengths, and only
what the flop's ``QN`` drives beside its chain link is added.

Clock trees and margins
-----------------------

Both clocks enter on the south edge. The tree of ``clk_pix`` takes every register and clock gate as
sinks, and the 14 SRAM clock pins behind their own gates (see Power), so the memories are clocked
with their logic. The tree builder
bounds the skew at 30 ps, because the registers on port paths must lie within 30 ps of the mean
arrival, and the clock wires are estimated on M5. The port budgets count from the mean arrivals, so
the constraints are read again once the tree is built. The final layout of run F34 gives these
latencies with extracted parasitics (a sink's latency is the midpoint of its early and late
arrival). The registers include the spare flops, 196 on ``clk_pix`` and 10 on ``clk_fab``.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - least, mean, most (ps)
     - skew (ps)
   * - ``clk_pix``, slow
     - 19,226 registers
     - 257.1, 270.3, 282.3
     - 25.2
   * - ``clk_pix``, slow
     - 14 SRAM clock pins
     - 263.4, 272.7, 278.4
     - 15.0
   * - ``clk_pix``, fast
     - 19,226 registers
     - 161.5, 169.5, 180.5
     - 19.1
   * - ``clk_pix``, fast
     - 14 SRAM clock pins
     - 165.8, 170.3, 175.9
     - 10.1
   * - ``clk_fab``, slow
     - 164 registers
     - 142.4, 143.4, 144.2
     - 1.8
   * - ``clk_fab``, fast
     - 164 registers
     - 91.3, 92.2, 92.8
     - 1.6

Over the trial layouts F20 to F23 of release 1.3 the mean latency of ``clk_pix`` at the slow corner
lay between 254.0 and 293.2 ps, against 254.3 ps in F18. F23 gave 286.9 ps, the spare layouts F24
and F25 254.5 and 260.7 ps, F26, F28 and F29 of release 1.6 278.2, 271.8 and 260.2 ps, F33 of
release 1.7 255.4 ps and F34 of release 1.8 270.3 ps, so the mean moves by some 30 ps from one
placement to the next.

Each stage keeps a setup margin for what the next stage loses.

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin
     - reason
   * - synthesis
     - 80 ps
     - placed wires across a 250 um die, the scan multiplexer of every flop (about 20 ps) and the
       first repair buffers are not in the synthesis estimate
   * - placement
     - 90 ps
     - the port paths lose the most at the clock tree: behind the tree a port's budget counts from
       the late arrival at the mean register and is captured at an early arrival without common-path
       credit (10% of the mean latency, 25 ps), up to the 30 ps skew bound, and the tree stage
       buffers every port (about 33 ps)
   * - clock tree
     - 30 ps, and 10 ps of hold
     - routed wires detour, and global routing estimates setup within 25 ps of extraction
   * - global routing
     - 25 ps
     - extraction may differ from the global-route estimate by up to 25 ps, the correlation
       target
   * - ECO
     - 5 ps, and 2 ps of hold
     - sign-off has read setup 10 to 16 ps above the flow's extraction and hold up to 0.8 ps below
       it (runs F6 and F10)

Every net of more than 64 loads is buffered before the clock tree is built. In F26 the 128-load
selects of the region table's location lookup lost 79 ps from the clock-tree stage to global
routing, where the margin is 30 ps. In the release layout F34 every loss lies within its margin
(``make check-stages``): 9.5 ps from placement to the clock tree and 18.9 ps from the clock tree to
global routing, and extraction gains 5.4 ps over global routing.

The signal layers' capacitance of the estimate is fitted to OpenRCX's extraction of a routed run,
layer by layer, and the technology set-up carries the fitted values, now those of F26 (earlier F13
and then F17). On F34 the median of the estimate over the extraction lies between 0.964 and 1.046 on
each layer from M2 to M7 (``make check-rc``). Before routing, the placement and the clock tree give
every signal wire 20.4 ohm/um and 0.163 fF/um, the routed values of run F10 with each net weighted
by the square of its length, and the ideal clocks at placement carry the tree's 40 ps of slew. With
the kit's mean of all layers the placement read up to 100 ps too little on long nets, which route on
M5 to M7 (record 011).

After routing, the ECO stage times the layout with each corner's extraction read on its own and
repairs what lies below its margins. On F14, F16, F18, F22 and F23 nothing did, so each kept its
routed layout. On F34, with the test controls free of their case analysis, it found 119 pins over
their slew limit, and it kept a repair of 51 added and 9 resized cells that left none. Of the added
cells, 46 are delay cells that pad endpoints meeting hold narrowly, and the hold slack at the fast
corner stayed at 9.1 ps.

Power
-----

Power is judged by the sign-off on the testbench's workload (two street-scene frames, 72.7 us) at
the typical corner, with the macro power of the specification's limits added (21 mW for the 11
macros). ``make power-table`` splits a sign-off run's figures by group and by unit, and
``make register-table`` lists the registers of each unit by clock (behind a gate, free-running
with a load enable, or loaded every cycle) with the share of the workload's cycles in which each
large group loads. The macro figures rest on the kit's typical-only macro models and are
estimates.

Release 1.2 (run F19) drew 85.55 mW. The macros took 60.12 mW of it, 21.00 mW from the limits and
39.12 mW from their Liberty models, whose clock pins draw 1.345 pJ on each edge of the clock
whatever the enables, 2.69 mW a pin at 1.0 GHz. The registers took 15.88 mW, the clock network
8.05 mW and the logic 1.50 mW. A register on a free-running clock draws about 1.2 uW, most of it
at its clock pin, and the 4,608 alias registers alone took 5.54 mW, with 1.42 mW in their clock
leaves.

The macros are idle on most cycles of the workload. A region-table bank is enabled on 4.0% or
0.1% of the cycles, a merge-stack bank on 0.4%, the merger table's write ports on 2% and its read
ports on 55% and 31%, the right window's write port on 21% and its read port on 83%, and the line
banks on 85%. Of the registers on the free clock, the alias registers load on 1.2% of the cycles,
the label states (``waiting`` and ``parity``) on 0.04% a label, an entry of the region queue on
2.3% and the location bits on 3.1% as a whole.

Clock gates
~~~~~~~~~~~

Release 1.3 adds 94 clock gates to the 148 of release 1.2.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - clocks
   * - ``dru_sram_sp.u_gate``, 8
     - the port's ``ce``
     - one macro clock pin
   * - ``dru_sram_2p.u_read_gate``, 3
     - the port's ``ren``
     - one macro read clock pin
   * - ``dru_sram_2p.u_write_gate``, 3
     - the port's ``wen``
     - one macro write clock pin
   * - ``dru_labeler.g_alias[g].u_gate``, 16
     - the group's clear or release, or any merge
     - 32 alias entries, 288 registers
   * - ``dru_labeler.g_state[g].u_gate``, 16
     - the group's clear, release or close, or a new label or merge in the group
     - ``waiting`` and ``parity`` of 32 labels, 64 registers
   * - ``dru_regions.g_queue[e].u_gate``, 32
     - a push into the entry
     - one queue entry, 47 registers
   * - ``dru_regions.g_loc[g].u_gate``, 16
     - a pending location write into the group
     - the location bits of 32 labels, 32 registers

A gate must save more than it draws. One gate draws about 1.5 uW on the workload (the 148 gates
of F19 drew 0.22 mW), so a macro clock pin is worth a gate at any duty below 99.9%, and a group
of registers that is idle on most cycles is worth one from two registers up. A group is gated
where the gates save more than 0.3 mW in all, which takes every macro clock pin and the four
register groups above, from 512 to 4,608 registers each. The next groups on the free clock are the
region table's staging registers (106 bits each, about 0.1 mW apiece) and the descriptor queue of
the region table (212 bits, 0.25 mW), which stay on the free clock. The smallest gated group is one
macro clock pin, the largest 288 registers.

The alias and state groups follow the 16 groups of 32 labels that the clear and release already
use. The clear and release of the 16 groups are copies of one condition, and a merge opens every
alias group, so the 16 alias gates open together and split the load of the gated clock only. The
state groups open on their own label's events.

A macro whose enable is low keeps its contents and its read data, so stopping its clock changes
nothing that the ports see. The two-port macros keep their read and write clocks apart, and the
merger table's bypass registers stay on the free clock. A register group is clocked on every cycle
in which any of its registers would load, so it holds exactly the values it held on the free
clock.

Each gate's test enable is ``scan_en``, as for every other gate, so in shift every gated clock runs
and the macros see each edge, as in release 1.2. In capture and in functional mode the gates
follow their enables. During a reset the alias and state groups are cleared through their gates,
because the clear is part of each group's enable.

The enables set up at the gate, whose clock pin lies one gate delay or more ahead of the macro pin
or the registers behind it, and the gate needs about 55 ps of setup at the slow corner. In run F23
the region-table banks' gates have 126.4 ps of slack with extracted parasitics, the merger table's
read gates 245.7 ps, the alias gates 252.5 ps, and every other new gate more than 300 ps. The tree
builder balances the gated pins with the registers, and the flow holds each macro clock pin within
the 30 ps skew bound of the registers' mean arrival, as before.

Gating the macro clock pins saves about 27.7 mW on F19's activity, the alias registers about 6.7 mW
with their clock leaves, and the label states, queue entries and location bits about 3.4 mW
together, so release 1.3 was expected near 48 mW. Its layout F23 draws 46.27 mW at sign-off (clock
network 5.29 mW, registers 7.01 mW, logic 1.52 mW, macros 32.46 mW of which 21.00 mW are the limits'
figures), against the goal of 77.0 mW. The workload takes the same 72,682.5 ns, so the energy falls
from 6,217.7 nJ to 3,363.3 nJ. The layout F29 of release 1.6 draws 46.93 mW (clock network
5.66 mW, registers 7.34 mW, logic 1.47 mW, macros 32.46 mW with the same 21.00 mW from the limits)
and 3,411.5 nJ on that workload, which takes 72,686.5 ns in its run (F29 sign-off). The layout F33
of release 1.7 draws 46.03 mW (clock network 4.80 mW, registers 7.29 mW, logic 1.47 mW, macros
32.46 mW with the same 21.00 mW from the limits) and 3,345.9 nJ, as the workload again takes
72,686.5 ns (F33 sign-off). The release layout F34 of release 1.8 draws 46.15 mW (clock network
4.89 mW, registers 7.32 mW, logic 1.48 mW, macros 32.46 mW with the same 21.00 mW from the limits)
and 3,354.5 nJ in the same 72,686.5 ns (F34 sign-off).

Cycle budget
------------

A line slot is ``W`` pixel cycles followed by the stall between lines. The stall holds the two pad
slots, the pipeline drain from the last pad slot to the labeler's decision, the resolution of at
most 511 merges and the turnover, and is at most 1,300 cycles, even. At ``W = 3,840`` a row
without pauses for the region table therefore takes at most 5,140 cycles.

The budget holds for the frame as a whole. A frame of 2,160 lines takes ``H + 1`` = 2,161 line
slots and must fit 2,160 x 5,144 = 11,111,040 cycles, of which 3,500 are set aside for the header,
so its line slots may average (11,111,040 - 3,500) / 2,161 = 5,140 cycles.

A row with ``N`` merges takes ``W + N + P_MED + 23`` cycles from its first pixel slot to the next
row's and a row without merges ``W + P_MED + 19``, each rounded up to even (see Row end and
turnover). On top of that come the cycles for which the region table pauses the core, the idle
cycles after each pause and any wait of the turnover for the closing scan (see Region-table
schedule). No lookup pauses the core. With ``LIVE_REGIONS`` = 512 a row makes at most 511 merges,
its pauses and idle cycles add at most about ``N`` cycles, and a starved closing scan of ``C``
labels keeps the turnover waiting for at most about ``2C`` cycles less the ``N + 4`` cycles that
the merges add to the resolution. With ``C`` at most ``511 - N``, the sum is largest at ``N`` =
511, where a row at ``W`` = 3,840 takes at most 3,840 + 511 + 33 + 511 = 4,895 cycles, 4,896
rounded up to even and 244 within the average of 5,140. Below 340 merges a starved scan adds to
the sum, which is then largest without merges, at 3,840 + 29 + 2 x 511 = 4,891 cycles.

The testbench measures the line slots of the directed worst rows at ``W`` = 3,840 with ready sinks
(``make check-line-budget``, which fails a case above 5,140 cycles, the frame's average):

.. list-table::
   :header-rows: 1

   * - case
     - content
     - line slot, cycles
     - label-overflow pixels
   * - ``bank_lattice``
     - one-pixel runs cycling through five labels of one pair, and rows of about 260 merges
     - 4,130
     - 0
   * - ``bank_cycle``
     - one-pixel runs through all 512 labels, pair by pair
     - 3,870
     - 0
   * - ``merge_stretch``
     - 510 merges on neighboring pixels, the most the pool allows
     - 4,382
     - 0
   * - ``follow_stretch``
     - a stored label whose target is merged away early, under a whole row
     - 3,874
     - 0
   * - ``follow_chain``
     - 499 stored labels leading to one label, which a chain of 12 merges retires before they are
       looked up (5,999 follow steps in release 1.0)
     - 4,370
     - 0
   * - ``random_two``
     - random field of two bins, 3,840 x 15
     - 4,040
     - 36,508
   * - ``random_eight``
     - random field of eight bins, 3,840 x 15
     - 3,886
     - 53,538

With one region-table slot a label and follow steps, as in release 1.0, ``bank_lattice`` took
7,640 cycles and ``follow_chain`` 24,330.

The pool of 512 labels costs label-overflow pixels on content with many small regions. The
reference model gives them on 20 frames of 3,840 x 32 each (``python3 model/probe_fields.py
--overflow``):

.. list-table::
   :header-rows: 1

   * - content
     - valid pixels
     - overflow at 512 labels
     - overflow at 1,024 labels
   * - street scene (``workload``), 2 frames
     - 54,000
     - 0
     - 0
   * - random field of two bins, seeds 1000 to 1019
     - 2,457,600
     - 1,308,541 (53.2%)
     - 306,330 (12.5%)
   * - random field of eight bins, seeds 2000 to 2019
     - 2,457,600
     - 2,291,667 (93.2%)
     - 2,125,556 (86.5%)

Merge records can come on every cycle, but four share a beat, so the records of a row need at
most a quarter beat a pixel cycle and one beat more for the row's last, partial beat. ``clk_fab``
drains 0.8 beats a pixel cycle, so with a ready sink the record queue holds at most one beat and
never holds issue (see Output and descriptor crossing). A row makes at most 511 merges, which need
128 beats in the 3,840 cycles of its pixels at ``W`` = 3,840. The descriptors of the closing scans
share the stream. With at most ``LIVE_REGIONS`` = 512 descriptors a row, records and descriptors
together need at most 640 beats a line slot, about a sixth of the 4,112 beats that ``clk_fab``
drains in 5,140 cycles. Only a sink slower than that holds issue through the record queue.

Errors
------

The input unit counts each malformed input as its table gives (see Malformed input), and recovers
from each without help: the inputs find each other again by the frame tag, and a lost or extra
frame start costs at most the frame that it cuts. An empty label pool is counted as overflow, not
as an error (see the label pool).

The error count of a frame covers every error from the start of the previous frame's flush line
to the start of this frame's flush line (see Error count), and saturates at 65,535.

Clocks and resets
-----------------

``clk_pix`` clocks everything except the read side of the descriptor FIFO and the ``m_desc_*``
register, which run on ``clk_fab``. Each reset is asserted asynchronously at its pin and released
through ``dru_reset_sync``; the logic behind it is reset synchronously. Hold each reset pin low for
at least 8 ns, with both clocks running.

* ``rst_pix_n`` resets the input, datapath, labeler and output units and the FIFO's write side. The
  frame in flight is abandoned without a trailer, and the unit waits for a header. The reset
  empties both skid buffers, so either input can lose the start of the next frame. The right lane
  discards up to the start-of-frame beat whose tag matches the next accepted header, or takes the
  header's frame as missing when its start-of-frame beat was lost, so that both inputs start again
  on one frame whatever their skew was at the reset.
* ``rst_fab_n`` resets the FIFO's read side and the ``m_desc_*`` register. The beat on offer is lost.
* Each side of the descriptor FIFO sees the other domain's reset pin only through a two-stage
  ``dru_sync`` on its own clock, so that the assertion arrives synchronously as well as the release.
  A side holds its pointer in reset while its own reset or the synchronized copy of the other pin is
  asserted, and stops writing or reading with it. The pointers cross through three stages, one more
  than the reset, so a running side has stopped before it can see a pointer that the other side's
  reset has moved. Both pointers are therefore at zero before either side runs again, and no live
  register samples a signal that changes with the other domain's reset.
* After ``rst_pix_n`` falls alone, the read side goes on for up to three ``clk_fab`` cycles. With a
  ready sink it can load a beat on each of them, so up to three more beats can leave after the one
  on offer. Each was complete in the FIFO before the reset, belongs to the abandoned frame and
  leaves in order. The rest of the FIFO's contents are lost.
* After ``rst_fab_n`` falls alone, the write side stops within three ``clk_pix`` cycles, and the
  descriptor builder waits until the release has passed the synchronizer.
* A beat already offered on ``m_desc_*`` is held until it is accepted unless ``rst_fab_n`` is
  asserted.
* No port accepts a transfer while the logic behind it is in reset: ``s_left_tready``,
  ``s_right_tready``, ``m_pix_tvalid`` and ``m_desc_tvalid`` are low. They fall with the pin
  through logic alone, so only an edge that the pin's fall meets inside the setup window can still
  move a beat.

The 8 ns lets the other side see a pulse and clear its pointer before this side runs again: the
read side clears its pointer within four ``clk_fab`` cycles (5 ns) of the pin, and the write side
starts again two ``clk_pix`` cycles after the release at the earliest.

Test
----

``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are in the RTL. Until the chains
are stitched, ``scan_out`` is tied low. ``scan_en`` opens every clock gate in shift, and
``test_mode`` holds the resets inactive.

The chains are stitched by location, spare flops included, so their lengths follow the layout. Every
stage inverts, because the kit's scan flop has only an inverted output, and a chain of odd length
delivers its pattern inverted. In the release layout (run F34) chains 0, 2, 4, 5, 7, 9, 10, 12 and
14 hold 1,282 flops, the other six chains on ``clk_pix`` 1,281 and chain 15 on ``clk_fab`` 162, so
the six chains of 1,281 flops invert and the others do not. A spare flop that a change uses keeps
its place in its chain, so the lengths stay. It then captures logic in place of a constant, so the
test patterns are made again after each change.
