Exact lookup and packed merge records
=====================================

Two function misses were fixed at their cause after the whole sign-off of F10: design review R12,
where the one-level merger-table lookup let a region leave in two parts, and the record queue's
share of the line-budget miss, where merge records came one to a beat. Both change the
architecture, so the changed sections of the specification were read by a reviewer who had only
the requirements and the specification. The review found four serious and four minor faults
(design review R21 to R28), and each was fixed before the layout run F12. The layouts of this RTL
(T1, F12, F13, F14), their pictures and sign-off excerpts are in record 015.

Lookup
------

The scheme is the first of the three that were planned, and it met its target on the first
attempt, so the other two were not tried. A label merged away on the current row is marked (the
label state waiting with the row's parity). A lookup whose value is marked reads the table again,
three cycles a step, until the value is unmarked, and then writes the value found into the stored
label's entry, so that the rest of a run of that label needs no step. Every value kept in the
lookahead window is replaced when a merge retires it. The labeler's core pauses for the steps, with
a queue of 16 entries for each stream in front of it and ``lab_hold`` at 3 entries. The review
added three fixes in the same units: write-backs to the line buffer go through a two-place buffer
per bank, because their phase moves with every pause (R21); the region table's hold pauses the core
instead of issue (R22); and the closing scan walks only labels that were not free when it started,
because a label allocated ahead of the scan could be read before its create reached the region
table (R24).

The model's probe against a flood fill, ``python3 model/probe_fields.py`` (20 frames of 3,840 x 32
of each field, median bypass):

.. list-table::
   :header-rows: 1

   * - field, seeds
     - regions
     - differing, one-level lookup
     - differing, followed lookup
     - follow pause cycles a row, mean and most
   * - two bins, 1000 to 1019
     - 24,071
     - 249 (about 1 in 97)
     - 0
     - 80.5, 276
   * - eight bins, 2000 to 2019
     - 189,962
     - 1
     - 0
     - 0.0, 4

The bench runs the review's three-row case and a label merged away twice in one row and reached
through a stale alias (case ``stale_alias``), the review's write-back case (``writeback_phase``) and a
whole row under one stored label whose target is merged away at its start (``follow_stretch``).
All pass against the model on the RTL of commit 5ca07d3.

Record packing
--------------

Merge records now share a 128-bit beat four at a time, all of one output row. The record queue
holds 16 beats, and its hold counts the beats that the reserved pixels can still make, so a ready
sink never holds issue through it for any content.

.. list-table::
   :header-rows: 1

   * - case (testbench, ready sinks unless named)
     - before (F10's RTL)
     - after (commit 5ca07d3)
   * - ``merge_stretch``: 1,022 merges on neighboring pixels of a 3,840-pixel row
     - issue held 180 cycles
     - no hold, line slot 4,894
   * - ``merge_stretch``, a sink that takes a beat in 10 cycles
     - line slot 15,168
     - 5,734
   * - ``wide_checkerboard``, a sink that takes a beat in 10 cycles
     - line slot 12,330
     - 2,918
   * - workload ``line_cycles``
     - 4,931
     - 4,952 (the lookup queues idle after each hold)
   * - ``bank_cycle``
     - 4,852
     - 4,840
   * - ``follow_stretch``
     - fails the model (one-level lookup)
     - 3,890
   * - ``bank_lattice``: one-pixel runs cycling through five labels of one region bank
     - not run
     - 7,640, the listed miss

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - F10's RTL
     - commit 5ca07d3
   * - cells at synthesis
     - 50,622
     - 58,984
   * - registers
     - 13,007
     - 15,785
   * - cells and macros in the frozen core
     - 52.0%
     - 55.2%

Most of the cells are the 1,024-way mark check, the two lookup queues, the closing scan's 1,024
registers and the 16-beat record queue. The outline of RTL freeze is fixed by the limits, so the
starting utilization now misses its target of 52% within one point (pending row
``check-util``). The mark check first ran its 1,024-way selection after the window's patch
and read +40.3 ps at placement against the stage margin of 50 ps. The check now selects the mark
of the value as read and clears it when the patch hit, which ends it at one register.

Unchecked
---------

The follows of a row have no useful upper bound: content with many stored labels reaching long
chains can pass the line slot, and none was built. The region table's cost on rows cycling through
five to eleven labels of one bank is a miss of its three entry registers, and twelve or more labels
need two cycles a pixel on any schedule (specification, Region-table schedule). Both stay in the
pending row ``check-line-budget``. The create-still-queued part of the check ``scan_not_new`` never fired
in about 6,000 generated runs on the old RTL, because the region queue stayed nearly empty whenever
the scanner had a free bank, so the serious outcome of R24 was argued, not reproduced.
