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

Region descriptors and merge records leave on ``m_desc_*`` while the frame runs. After the last
descriptor of the frame, a frame trailer closes the frame's packet with ``tlast``.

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
second header beat is accepted and holds for the whole frame, its flush line and its closing
scan. The input unit accepts the next header only after the flush line of the previous frame has
been issued.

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
64-bit word (bits 7:0 disparity, bit 8 valid). The right pixel at column ``x`` is written into
word ``(x >> 2) mod 64``, lane ``x mod 4``, through the write mask. A left pixel at column ``x``
with integer disparity ``d`` passes when ``x - d >= 0``, the right entry at ``x - d`` is valid,
and ``|dR - d| <= T``. The read for column ``x`` is made at least two cycles after the right
pixel of column ``x`` was written, so a read never meets a write of the same word on one edge.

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
``b``, and the write-back of a slot of bank ``b`` is delayed to the other phase. A read and a write
never meet in one bank on one edge.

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

Each above neighbor has the label ``s`` stored for it in the line buffer, and its value is the
merger-table entry ``T[s]``, read as the table stands after every write made for earlier pixels.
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
pushes ``(k, j)`` on the line's merge stack, sets ``k`` in the release bitmap of the line's parity
and sends a merge record. A new label ``n`` writes ``T[n] = n``.

End-of-line resolution
~~~~~~~~~~~~~~~~~~~~~~

After the last pixel of a row, the merges on the stack are popped in the reverse of their order
and each sets ``T[k] = T[j]``, one per cycle. Every label stored in the row then points directly
at its region's label for the next row's lookups. Every merge of the line is pushed, not only
those whose smaller label lies to the right, because labels are reused and their order says
nothing about a region's age. A line makes at most ``LIVE_REGIONS - 1`` merges, so the stack of
1,536 entries never overflows and the resolution takes at most 1,023 cycles.

Regions, closing and the label pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A label is *live* from its allocation until it is merged away or its region closes. A live label
is *seen* on a row when a pixel of the row takes it. At the end of row ``r`` (after resolution),
every live label that was not seen on row ``r`` closes. A new label and a merge's kept label are
seen on the row of the pixel that takes them. After row ``H-1`` every live label closes.

The closing scan reads the region entry of each closed label in increasing label order while the
next row runs, and passes it to the output unit, which sends the descriptor. The region is a
speckle when its pixel count is below ``S``.

Labels leave the pool at allocation and return only at line turnovers. A label merged away on
row ``r`` and a label closed at the end of row ``r`` return at the turnover that follows row
``r+1``, and are allocated again from row ``r+2`` on. If the closing scan of row ``r`` has not
finished by then, the turnover waits. At a frame's first output row every label is in the pool.

Within a row, new labels are allocated in increasing order from the pool as it stood at the row's
turnover, starting from the lowest. When that pool is empty, a pixel that needs a new label is
sent with the label-overflow flag and label 0, is not labeled, joins no region and connects to no
later pixel. The frame trailer counts such pixels.

Known limitation
~~~~~~~~~~~~~~~~

A lookup gives ``T[s]`` through one level of the table. Within a row, a label that was current at
the row's start can be merged away, and a label of the previous row that points at it is then
looked up to a label that is no longer live. The smallest case has three rows of one bin:
``b.......bb``, ``b.bbbbbbbb`` and ``bb.bb``. The third row merges label 1 into 0 at its second
pixel, and its fourth pixel then looks up the stored label 2, which still points at 1, so two of
the region's 16 pixels are counted apart. On the street scene of the workload no region differs
from a flood fill, and in a random field of two bins one region in 18 does. The design review
records the case (R12).

Region table
------------

Each label has a 128-bit region entry in one of four 256x128 banks (bank ``label mod 4``, address
``label >> 2``): pixel count (23 bits), ``x_min``, ``x_max``, ``y_min``, ``y_max`` (12 bits each)
and the sum of filtered 8.4 disparities (35 bits). A new label's entry is created from its first
pixel. A pixel adds itself to its label's entry. A merge adds the merged entry, as it stands after
every earlier pixel, into the kept one: counts and sums add, and the box takes the outer bounds.
Entries are never cleared, so a merge of a label that was already merged away (the known
limitation) adds its entry again, and a later pixel that carries a merged-away label adds to that
label's own entry. The table's operations are applied in the order of the pixel decisions. The schedule of bank accesses and
the proof of its worst row are given below.

Output
------

The pixel FIFO holds the output pixels and sends them on ``m_pix_*``. The descriptor builder takes
merge records from the labeler and closed region entries from the closing scan, and gives merge
records precedence. It sends the frame trailer after the frame's last descriptor. The descriptor
FIFO carries the 128-bit beats to ``clk_fab``.

Cycle budget
------------

A line slot is ``W`` pixel cycles followed by the stall between lines. The stall holds the two pad
slots, the pipeline drain from the last pad slot to the labeler's decision, the resolution of at
most 1,023 merges and the turnover, and is at most 1,300 cycles, even. At ``W = 3,840`` a line slot
is at most 5,140 cycles, and a frame of 2,160 lines with its flush line takes at most
2,161 x 5,140 = 11,107,540 cycles, within 2,160 x 5,144 = 11,111,040 with 3,500 cycles for the
header.

Merge records can come on every cycle, and ``clk_fab`` drains 0.8 beats per pixel cycle. A row with
long stretches of merges on neighboring pixels (two bins in a fine checkerboard) fills the record
queue, and issue then stalls for the back-pressure. Such content can take more than 5,144 cycles
a line. It is the named exception to the budget and stays a listed miss.

Errors
------

.. list-table::
   :header-rows: 1

   * - error
     - outcome
   * - pixel beat on ``s_left_*`` while no frame is open
     - the beat is discarded and counted
   * - beat on ``s_right_*`` while no frame is open
     - the beat is discarded and counted
   * - header beat 0 with ``tlast``
     - the header is discarded and counted; a new header is awaited
   * - header beat 1 without ``tlast``
     - the header is discarded and counted; beats are discarded up to one with ``tlast``
   * - header beat 1 without ``tuser`` (a pixel beat)
     - the header and that beat are discarded and counted once
   * - width or height out of range
     - the header is discarded and counted; a new header is awaited
   * - beat with ``tuser`` inside a frame
     - the beat is discarded and counted; the frame continues
   * - early ``tlast`` on either input
     - that input's remaining pixels of the line are taken as invalid without consuming beats; counted
   * - missing ``tlast`` on the last pixel of a line
     - that input's beats are discarded up to and including one with ``tlast``; counted
   * - label pool empty
     - see the label pool; counted as overflow, not as an error

The error count of a frame covers every error from the previous frame trailer to this one, and
saturates at 65,535.

Clocks and resets
-----------------

``clk_pix`` clocks everything except the read side of the descriptor FIFO and the ``m_desc_*``
register, which run on ``clk_fab``. Each reset is asserted asynchronously at its pin and released
through ``dru_reset_sync``; the logic behind it is reset synchronously.

* ``rst_pix_n`` resets the input, datapath, labeler and output units. The frame in flight is
  abandoned without a trailer, and the unit waits for a header.
* Either reset pin holds both sides of the descriptor FIFO in reset through a ``dru_reset_sync`` in
  each domain, so that the pointers always restart together. The FIFO's contents are lost.
* A beat already offered on ``m_desc_*`` is held until it is accepted unless ``rst_fab_n`` is
  asserted. While the FIFO's write side is held in reset, the descriptor builder waits.
* No port accepts a transfer while the logic behind it is in reset: ``s_left_tready``,
  ``s_right_tready``, ``m_pix_tvalid`` and ``m_desc_tvalid`` are low.

Test
----

``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are in the RTL. Until the chains
are stitched, ``scan_out`` is tied low. ``test_mode`` holds the resets inactive and the clock gates
transparent in shift.
