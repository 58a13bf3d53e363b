Design review
=============

The plan was reviewed against the requirements before design work began, for ordinary operation,
for limits, errors and mode changes, and for the budgets. Each finding below is a case that was
worked through and shown to fail. The specification (doc/plan.rst) carries the fixes. Findings
R12 to R14 were found while the specification was written and were reviewed the same way. Findings
R15 to R20 come from a second reading of the plan against the requirements; each was then run as a
directed test on the design as it stood.

The test or run column names the testbench case (``+case=``) and run, or the flow run, that
covers the finding. Where a finding is not yet covered, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - R1
     - A difference threshold is not transitive. With left 84, above-left and above 116,
       above-right 84 and the pixel at 100 (threshold 16), one pixel joins three labels and
       would need two merges in one cycle, so one region leaves as two descriptors.
     - serious
     - Pixels connect when both are valid and their disparities fall in the same bin. The bin
       is an equivalence, so a pixel joins at most two labels and makes at most one merge.
     - ``directed_bins``: that neighborhood, and U and W shapes in one bin and across bins,
       every label and descriptor against the model. Assertion ``r1_one_merge``.
   * - R2
     - A closed label returned to the pool at the end of its row, before the closing scan had
       read its entry. With 1,024 one-pixel regions closing on one row and a new label taken on
       every pixel of the next, new regions overwrite unread entries.
     - serious
     - A closed label returns to the pool only at the turnover after the next row, and that
       turnover waits for the closing scan.
     - ``directed_pool``: that pattern, and again with both sinks stalled (run with
       ``+stall=1 +seed=5``).
   * - R3
     - A merger-table read on the edge of a write returns the old word. A merge by pixel
       ``x-2`` is missed by the lookup for pixel ``x``, so a label is merged twice or a pixel
       takes a merged-away label.
     - serious
     - The merger-table wrapper passes a write to a read of the same word on the same edge,
       and every merge between a lookup and its decision is applied to the registered result.
     - ``directed_bins``: U joins with right arms of 1 to 4 pixels at both column parities,
       every label against the model, which reads ``T[s]`` as it stands at the decision.
   * - R4
     - One 256x64 stack cannot hold a line's merges with their targets, and without targets a
       picket fence of 1,023 merges takes over 6,000 cycles to resolve.
     - serious
     - Both 256x64 macros form one stack of 1,536 entries, three to a word. Labels waiting for
       release are marked by row parity (two state bits a label).
     - ``directed_merges``: picket fence with 1,023 and 1,022 merges on one row, line slot
       asserted. Assertion ``r4_stack_room``.
   * - R5
     - A pixel keeps the label it was given, and a later merge retires that label, so a
       consumer cannot find the region of a U speckle's pixels.
     - serious
     - Every merge sends a merge record (merged label, kept label, row). Records and
       descriptors name their row.
     - Every run: the testbench maps each pixel's label through the records and checks its
       region and speckle flag.
   * - R6
     - A reset of one domain alone reset one FIFO pointer, so old descriptors were resent or
       the fabric side saw more entries than the FIFO holds.
     - serious
     - Either reset pin holds both FIFO sides in reset, through a reset synchronizer in each
       domain. An offered beat is held until accepted unless ``rst_fab_n`` is asserted.
     - ``small`` with ``+reset=pix`` and with ``+reset=fab``: each reset alone in mid-traffic,
       a beat offered from the first cycle after release.
   * - R7
     - Some content could take more than 5,144 cycles a line.
     - serious
     - The join stalls only for back-pressure or reset. The region table's schedule is proved
       in the specification for its worst row.
     - ``directed_merges`` and ``directed_pool``: most merges, most closings and one-pixel runs,
       each line slot asserted. ``bank_cycle``: 1,024 one-pixel runs through the labels of each
       bank in turn, line slot asserted. The content that the region table cannot hold to the
       budget is named in the specification and stays a listed miss.
   * - R8
     - With an odd drain, the line slot was 5,142 cycles and a worst frame 822 cycles over.
     - minor
     - The stall between lines, pad slots included, is even and at most 1,300 cycles.
     - ``directed_merges``: the worst-merge row asserts the line slot.
   * - R9
     - The join could issue the next line while the labeler still resolved the previous one.
     - minor
     - Issue of a row takes a credit that the labeler returns only after resolution and
       turnover.
     - Assertion ``r9_lookup_after_resolution``.
   * - R10
     - Labels merged away stay allocated for one more row, so ``LIVE_REGIONS`` did not count
       live regions.
     - minor
     - ``LIVE_REGIONS`` counts label entries: live regions plus labels waiting for release.
     - ``exhaustion``: staircase, overflow count in the trailer against the model.
   * - R11
     - At disparity 0 the fit can give -0.5, which wraps to 255.5 in an unsigned 8.4 field.
     - minor
     - The fitted value is limited to 0 to 255.9375.
     - ``directed_bins``: fitter at disparities 0 and 255 with every cost ordering; model
       self-test.
   * - R12
     - The one-level lookup goes stale inside a row. Rows ``b.......bb``, ``b.bbbbbbbb`` and
       ``bb.bb`` of one bin: the second row merges its run 2 into 1 at the right, and the third
       row merges 1 into 0 at its second pixel. Its fourth pixel then looks up the stored 2,
       which still points at 1, a merged-away label, so two of the region's 16 pixels are
       counted apart.
     - serious
     - Fixed: labels merged away on the current row are marked, and a lookup whose value is
       marked reads the table again, one read-port cycle a step, until the value is unmarked.
       Kept values in the lookahead window are replaced when a merge writes their label. The
       labeler core pauses for each extra read behind a lookup queue that holds issue through
       ``lab_hold``. Every pixel then takes the label of the sequential union-find, at one
       cycle of stall a follow step.
     - ``stale_alias``: this case, a two-bin case and a label merged away twice on one row
       (2 into 1, then 1 into 0) and reached through a stored label that points at 2, every
       label against the model. The one-level lookup fails it at row 2, column 3. Probe
       (``model/probe_fields.py``): no region differs from a flood fill on 20 frames each of
       two and eight bins at 3,840 x 32, and a row of two bins takes up to 578 follow steps.
       ``follow_stretch``: 3,834 follow steps in one row, line slot above 5,144 (listed miss).
       Assertions ``r3_label_live`` and ``follow_unmarked``.
   * - R13
     - The median needs column ``x+1`` to filter column ``x``, so the last column of a row
       had no slot, or the datapath latency depended on stalls.
     - minor
     - Each row is issued with two pad slots after its last pixel, inside the 1,300-cycle
       stall.
     - ``workload``: line slot and ``line_cycles``.
   * - R14
     - Bailey and Johnston stack only merges whose smaller label lies to the right, which
       relies on labels being given in order. With reused labels, a chain formed by a merge
       with the smaller label on the left is not resolved at the end of the row.
     - serious
     - Every merge is pushed and resolved in reverse order. The bound stays
       ``LIVE_REGIONS - 1`` merges and 1,023 cycles.
     - ``directed_bins``: W shapes, and ``directed_bins`` frame 0305 with a merged label reused
       two rows on, every descriptor against the model.
   * - R15
     - Reused labels break the rule that the enclosing region has the smaller label. Row
       ``r-1`` holds 7 at columns 0 and 8, 5 at column 4 and 3 at column 12, and row ``r`` is
       valid at column 0 and columns 4 to 12. Column 7 merges 7 into 5 and column 11 merges 5
       into 3. If only the second merge were stacked, ``T[7]`` would stay 5, and row ``r+1``
       would look up a retired label at column 0.
     - serious
     - Already handled by R14: every merge is stacked, so the resolution sets ``T[5] = 3`` and
       then ``T[7] = 3``. Labels merged away on row ``r`` return only at the turnover after row
       ``r+1``, so none is handed out while that row still looks it up.
     - ``label_reuse``: those labels and merges, built through pool reuse; column 0 of row
       ``r+1`` takes 3, and row ``r+1`` allocates 8 and 9, not 5 or 7.
   * - R16
     - With bins, merges can come on every pixel. Median bypass, ``W`` = 1,024, row 0
       ``ABAB...`` with a label a pixel, row 1 ``BABA...``: 1,022 merges in 1,022 cycles, against
       about 818 beats that ``clk_fab`` drains in that time. A record queue that only reserves
       room for pixels would lose records.
     - serious
     - Fixed: merge records are packed four to a beat, so a row's records need at most a
       quarter beat a pixel cycle and one beat more, against the 0.8 beats that ``clk_fab``
       drains. The 1,022 records leave as 256 beats and a ready sink never holds issue. The
       record queue still raises ``hold_issue`` for a slower sink, so no record is lost.
     - ``wide_checkerboard`` with a ready sink and with ``+desc_every=10``: every record
       arrives and the consumer maps all 5,120 pixels. ``merge_stretch``: 1,022 merges on
       neighboring pixels of a 3,840-pixel row, 256 record beats, line slot asserted.
   * - R17
     - The right stream has no frame marker. After ``rst_pix_n`` alone at line 1,000, with the
       stereo engine still running and the left skid buffer one beat ahead of the right one, the
       right view stays a beat or a line behind the left for every later frame, and no error is
       raised.
     - serious
     - Fixed: bit 9 of ``s_right_tdata`` marks the first right beat of a frame. The right lane
       discards the beats ahead of it, and a start-of-frame beat inside a frame ends that
       frame's right pixels.
     - Model self-test (``test_parser``); the testbench's reset with running sources and the
       right source behind (see tb/README.rst).
   * - R18
     - A slow descriptor sink and the label pool. Row ``y-1`` holds 800 one-pixel regions, row
       ``y`` none, row ``y+1`` starts 800 new ones while ``m_desc_tready`` is low. If labels
       returned as their descriptors left, the overflow count and the label numbers would
       depend on the sink's timing.
     - serious
     - Already handled: labels return only at line turnovers, and the turnover waits for the
       closing scan, so the result does not depend on the sink. The 800 closed labels still
       wait for release during row ``y+1``, so 576 of its pixels overflow with a ready sink as
       well: ``LIVE_REGIONS`` counts live and waiting labels.
     - ``pool_sink`` with a ready sink and with ``+desc_block=8000``: identical outputs, equal
       to the model's, 576 overflow pixels.
   * - R19
     - Each reset asserted asynchronously into the other domain's running side of the
       descriptor FIFO. ``rst_pix_n`` falling just before a ``clk_fab`` edge changes the read
       side's empty and load terms inside the setup window, so the ``m_desc_*`` register can
       load part of a beat with ``tvalid`` set. ``rst_fab_n`` likewise changes the descriptor
       builder's wait at any ``clk_pix`` phase.
     - serious
     - Fixed: each side takes the other pin through a two-stage ``dru_sync``, both edges, and
       the pointers cross through three stages, so a side stops before it can see a pointer
       that the other reset moved. Reset pins are held for 8 ns.
     - ``make check-rdc``: no register with an asynchronous clear is cleared by another
       domain's reset (it failed on the previous netlist at ``u_rst_fifo_wr`` and
       ``u_rst_fifo_rd``). Testbench runs with either reset at the minimum pulse.
   * - R20
     - Merge records of the next frame in the previous frame's packet. With 1,000 live regions at
       the end of frame ``N`` and a sink taking one beat in ten cycles, frame ``N+1`` makes
       merges while frame ``N``'s descriptors and trailer wait. Records take precedence, so
       they would leave before frame ``N``'s ``tlast`` and be applied to the wrong frame.
     - serious
     - Already handled: the labeler gives the credit for frame ``N+1``'s first output row only
       after frame ``N``'s end has been passed, and the record queue holds the frame-end marker
       in order, so a later record waits behind the trailer.
     - ``trailer_order`` with ``+desc_every=50``: 30 records of the next frame are made while
       the trailer waits, and every record lands in its own frame.
