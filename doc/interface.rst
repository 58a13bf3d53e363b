Llanes-DRU interface
====================

This is what you see at the ports of ``dru``. Every stream follows AXI4-Stream: a beat moves on a
rising clock edge where ``tvalid`` and ``tready`` are both high. The specification describes the
function behind the ports.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - range
     - default
     - meaning
   * - ``LIVE_REGIONS``
     - 512
     - 512
     - label entries: live regions plus labels that wait for release; labels 0 to 511 on every
       label field, bit 9 zero

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 1.0 GHz
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 800 MHz, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric-domain reset, active low
   * - ``s_left_tdata``
     - in
     - 64
     - ``clk_pix``
     - left pixel beat or header beat
   * - ``s_left_tvalid``, ``s_left_tready``
     - in, out
     - 1
     - ``clk_pix``
     - handshake
   * - ``s_left_tlast``
     - in
     - 1
     - ``clk_pix``
     - last pixel of a line, or second header beat
   * - ``s_left_tuser``
     - in
     - 1
     - ``clk_pix``
     - header beat
   * - ``s_right_tdata``
     - in
     - 16
     - ``clk_pix``
     - right pixel beat
   * - ``s_right_tvalid``, ``s_right_tready``
     - in, out
     - 1
     - ``clk_pix``
     - handshake
   * - ``s_right_tlast``
     - in
     - 1
     - ``clk_pix``
     - last pixel of a line
   * - ``m_pix_tdata``
     - out
     - 32
     - ``clk_pix``
     - output pixel
   * - ``m_pix_tvalid``, ``m_pix_tready``
     - out, in
     - 1
     - ``clk_pix``
     - handshake
   * - ``m_pix_tlast``
     - out
     - 1
     - ``clk_pix``
     - last pixel of a row
   * - ``m_pix_tuser``
     - out
     - 1
     - ``clk_pix``
     - first pixel of a frame
   * - ``m_desc_tdata``
     - out
     - 128
     - ``clk_fab``
     - region descriptor, merge-record beat or frame trailer
   * - ``m_desc_tvalid``, ``m_desc_tready``
     - out, in
     - 1
     - ``clk_fab``
     - handshake
   * - ``m_desc_tlast``
     - out
     - 1
     - ``clk_fab``
     - on the frame trailer
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - holds resets inactive and clock gates transparent in shift
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs: 0 to 14 on ``clk_pix``, 15 on ``clk_fab``
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs, tied low in the RTL and driven by the chains that the flow stitches
       after placement

Header
------

A header is two beats on ``s_left_*`` with ``tuser`` high, ``tlast`` on the second. Reserved bits are
ignored.

.. list-table:: Header beat 0
   :header-rows: 1

   * - bits
     - field
     - range
   * - 11:0
     - width ``W`` in pixels
     - even, 16 to 3,840
   * - 23:12
     - height ``H`` in lines
     - 2 to 2,160
   * - 39:24
     - frame number, one more than that of the previous frame on these ports from either camera
       pair (modulo 65,536)
     - any for the first frame after ``rst_pix_n``
   * - 47:40
     - uniqueness ratio ``U`` (a pixel passes when ``256*c0 <= (256-U)*c2``)
     - 0 to 255
   * - 51:48
     - left-right tolerance ``T`` in whole pixels
     - 0 to 15
   * - 55:52
     - bin width ``B`` (the bin is the 8.4 disparity shifted right by ``B``)
     - 0 to 11, and 12 to 15 act as 11
   * - 63:56
     - reserved
     -

.. list-table:: Header beat 1
   :header-rows: 1

   * - bits
     - field
   * - 22:0
     - speckle size ``S`` (a region with fewer pixels, clear of the frame's border, is a speckle)
   * - 23
     - median bypass
   * - 63:24
     - reserved

Input pixels
------------

.. list-table:: Left pixel beat (``tuser`` low)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - integer disparity ``d``
   * - 21:8
     - cost at ``d-1``
   * - 35:22
     - cost at ``d``
   * - 49:36
     - cost at ``d+1``
   * - 63:50
     - second-best cost

.. list-table:: Right pixel beat
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - integer disparity
   * - 8
     - valid
   * - 9
     - start of frame, set on the first right beat of each frame (row 0, column 0) and clear on
       all others
   * - 15:10
     - frame tag, bits 5:0 of the frame number in the header of the beat's frame

Output pixel
------------

.. list-table:: ``m_pix_tdata``
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - filtered disparity, 8.4 fixed point
   * - 12
     - valid after the median
   * - 13
     - the raw pixel at this position failed the uniqueness test
   * - 14
     - the raw pixel at this position failed the left-right check
   * - 15
     - label overflow (the pixel needed a new label and the pool was empty)
   * - 25:16
     - label, 0 when bit 12 is low or bit 15 is high
   * - 31:26
     - zero

Descriptor stream
-----------------

Bits 127:126 give the kind of a beat on ``m_desc_tdata``. Unused bits are zero.

.. list-table:: Region descriptor (kind 00)
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - label
   * - 32:10
     - pixel count
   * - 44:33
     - ``x_min``
   * - 56:45
     - ``x_max``
   * - 68:57
     - ``y_min``
   * - 80:69
     - ``y_max``, the last row of the region; the label is free for reuse from row ``y_max + 3`` on
   * - 115:81
     - sum of filtered 8.4 disparities
   * - 116
     - speckle: pixel count below ``S``, and the box clear of every border of the frame
       (``x_min > 0``, ``x_max < W-1``, ``y_min > 0`` and ``y_max < H-1``), with ``W``, ``H`` and
       ``S`` of the descriptor's frame. Release 1.4 sets the bit for every region below ``S``.
   * - 125:117
     - frame number, bits 8:0

A merge-record beat carries up to four merge records of one output row. Each record is 20 bits,
with the merged label ``k`` in bits 9:0 and the kept label ``j`` in bits 19:10.

.. list-table:: Merge-record beat (kind 01)
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - record 0
   * - 39:20
     - record 1
   * - 59:40
     - record 2
   * - 79:60
     - record 3
   * - 91:80
     - output row of the records
   * - 94:92
     - number of records in the beat, 1 to 4
   * - 111:96
     - frame number

Records fill the slots from record 0 upward in merge order, and an unused slot is zero. A row's
records are packed four to a beat. A beat is closed when it holds four records or when the last
pixel of its row leaves the labeler, so a row with ``n`` merges gives ``ceil(n/4)`` beats, every
one of them full except the last.

.. list-table:: Frame trailer (kind 10, ``tlast`` high)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - frame number
   * - 31:16
     - error count, saturating
   * - 54:32
     - label-overflow pixel count
   * - 66:55
     - height ``H``
   * - 78:67
     - width ``W``
   * - 101:79
     - region descriptors passed to the descriptor FIFO for the frame
   * - 124:102
     - merge records passed to the descriptor FIFO for the frame (records, not beats)

Both counts include the beats that a reset of ``clk_fab`` drops after they have been passed to the
FIFO.

A pixel leaves with the label that it was given. Labels are reused, so a record or descriptor
names one allocation of a label, and its row tells which. A merge record of ``k`` into ``j`` on row
``y`` means that the pixels carrying the allocation of ``k`` that was live on row ``y`` belong to
the region of the allocation of ``j`` that was live on row ``y``. A descriptor ends its label's
allocation at row ``y_max``.

The events of a label are the records that merge it away, at the record's row, and its
descriptors, at their ``y_max``. To find the region of a pixel with label ``l`` on row ``y``, take
the first event of ``l`` at row ``y`` or later. A descriptor is the region. A record of ``l`` into
``j`` on row ``y'`` leads on to the first event of ``j`` at row ``y'`` or later, and so on until a
descriptor. Records of one row apply in merge order, which is the order in which the row's beats
arrive and, within a beat, from record 0 to the last one that the count gives.

Every allocation ends with exactly one event, and a label is allocated again at least two rows
after that event, so the rows tell the allocations apart whatever the order in which record beats
and descriptors arrive. Do not take the next descriptor of ``j`` in arrival order instead, because
a record that keeps a reused label can arrive before the descriptor of that label's previous
allocation (see Ordering).

Ordering
--------

* The two inputs need no common order. A frame's left view and right view are paired by the frame
  tag: the right input starts the frame at the start-of-frame beat whose tag equals bits 5:0 of
  the header's frame number, and discards the right beats ahead of it, one error each.
* A stray start-of-frame bit ends the right view of the open frame. Because the beat carries its
  own frame's tag, it is then discarded as a beat of an earlier frame.
* A beat whose tag is between 1 and 31 frames later (modulo 64) than the header's means that the
  right input has lost that frame's start. The block then takes every right pixel of the header's
  frame as missing and keeps the beat. A start-of-frame beat is judged again at the next header,
  and any other beat is discarded while the parser runs, with one error. A tag 32 to 63 frames
  later is taken as an earlier frame and discarded. Because frame numbers step by one, the first
  frame that both inputs then carry whole is paired with itself after any lost or extra frame
  start on either input. To restart the numbering, pulse ``rst_pix_n`` between the old and the new
  numbers and offer no beat of the old numbering after the release.
* Drive the two inputs independently. After a malformed input or a reset the block can hold one
  input while it discards up to a frame and a header (``W x H + 2`` beats) of the other, so a
  source that offers a beat on one input only when the other is ready can deadlock.
* Pixels leave in raster order. Merge records leave in the order of their merges, packed as the
  descriptor stream describes, and descriptors in the order of the closing scans. A merge-record
  beat leaves before any descriptor of a later row's closing scan. Apart from that, record beats
  and descriptors may interleave freely.
* Record beats take precedence over descriptors, so while ``m_desc_tready`` is low a record beat
  can overtake descriptors of earlier rows. A label closed by the scan of row ``y-1`` is free from
  row ``y+1``, and a record of row ``y+1`` that keeps it can leave before its old descriptor.
* The frame trailer leaves after every record and descriptor of its frame, and before any of the
  next frame.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - merger table word
     - a lookup read and a merge or new-label write of the same word on one edge
     - the wrapper passes the written lanes to the read, which sees the write
   * - merger table word
     - a resolution read and the previous cycle's resolution write of the same label
     - the resolved target of the previous cycle is used
   * - right window word
     - the left-right read and the write of a group of four right pixels
     - cannot meet, because a word is written once its four columns are in and is read at least
       six cycles after its write
   * - line-buffer bank
     - a slot read and a slot write-back
     - cannot meet, because a bank reads only in its own issue phase, and a write-back that
       arrives in that phase waits one cycle
   * - region-table bank
     - pixel update, merge combine and closing-scan read
     - any order, because every update of a row lands before that row's closing scan reads
   * - descriptor builder
     - a merge-record beat and a closed region on one cycle
     - the merge-record beat goes first
   * - descriptor FIFO full
     - a record or descriptor to write
     - it waits in the builder, and the output unit holds issue while its record queue is nearly
       full
   * - both resets
     - ``rst_pix_n`` and ``rst_fab_n`` together or in either order
     - both FIFO sides stay in reset until both pins are released and synchronized

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - event
     - pixel side
     - fabric side
   * - ``rst_pix_n`` alone
     - ``s_*_tready`` and ``m_pix_tvalid`` go low, and the frame in flight is abandoned without
       a trailer. After the release the input unit waits for a header, and the right input for the
       start-of-frame beat whose tag matches it, or takes the header's frame as missing at a beat
       of a later frame, whatever the skew between the sources (see Ordering).
     - A beat already offered on ``m_desc_*`` is held until it is accepted. Up to three more beats
       of the FIFO can be offered, in order, in the three ``clk_fab`` cycles after the pin falls,
       each held until it is accepted. The rest of the FIFO is lost.
   * - ``rst_fab_n`` alone
     - Within three ``clk_pix`` cycles the descriptor builder waits, until the release has been
       synchronized. Pixels go on until the output unit's record queue is nearly full, the
       builder holds the contexts of two frames, or the turnover waits for a closing scan whose
       descriptor the builder cannot take, and then issue stalls. When the frames hold regions, the
       pixels stop within the frame in flight or at its end, and when they hold none, after two or
       three more frames. No pixel and no beat still in the builder is lost, and issue resumes
       after the release.
     - ``m_desc_tvalid`` goes low, and the offered beat and the FIFO's contents are lost.

Hold each reset pin low for at least 8 ns, with both clocks running. Each side of the descriptor
FIFO takes the other domain's reset pin through a synchronizer, so that no register that keeps
running sees an asynchronous change.

Driving cells and loads
-----------------------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF, the input of a
neighboring block's register or buffer at a short distance on the west edge.
