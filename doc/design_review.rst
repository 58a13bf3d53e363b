Design review
=============

The plan was reviewed against the requirements before design work began, for ordinary operation,
for limits, errors and mode changes, and for the budgets. Each finding below is a case that was
worked through and shown to fail, and the specification carries its fix or the reason for none.

Findings R1 to R11 come from that first review. R12 to R14 were found while the specification was
written and were reviewed the same way. R15 to R20 come from a second reading of the plan against
the requirements, and each was then run as a directed test on the design as it stood. R21 to R28
come from a third reading, of the specification and the interface description after the fixes of
R12 and R16. R29 to R33 come from a fourth reading, of the labeler's function, the labeler design
and the cycle budget after the line budget was made to hold on every content (alias registers in
place of follow steps, two region-table slots a label, ``LIVE_REGIONS`` = 512). That review worked
its cases through a sequential model of the plan on 4,500 random frames with label reuse and pool
exhaustion, and found no region that differs from a flood fill. R34 to R43 come from a fifth
reading, of the Floorplan section for release 1.2's outline with the pictures of run F16 and a trial
placement of the new outline, before its first layout. R44 to R51 come from a sixth reading, of
the Power section of release 1.3 with the power table of run F19 and the planned clock gates in
front of the macro clock pins and the alias registers, before the gates landed. The reading ran
the 12 testbench runs on the changed RTL and timed the trial layouts F20 and F21. R52 to R65 come
from a seventh reading, of the Spare cells section of the specification and the flow notes on
metal-only changes, with F23's maps and final layout and the first spare layout F24, before
release 1.4 was signed off. Its delays come from the slow and fast Liberty at 40 ps of input slew,
with the placement estimate of the wires. R66 to R70 come from an eighth reading, of the border
rule of release 1.5 in the specification and the interface description, the patch, its cases, the
spare map of the changed cone and its timing, before the ECO layout E1 was signed off. The reading
proved the carry-free test of ``x_max = W - 1`` for every pair of 12-bit values, checked each way
of building a gate from other spare kinds against the cells' functions, simulated the plan of
spares against the cone on 20,000 vectors, and ran the patched bench on five changed copies of
the patched RTL. R71 to R80 come from a ninth reading, of the input unit's pairing rule of release
1.6 in the specification and the interface description, by a reader who had worked on neither,
before its layout was signed off. R71 and R80 are the faults that the rule mends. The reading worked
its cases beat by beat and checked them on a small transcription of the written rule, 220 single
events and 19,750 pixel resets at every cycle of the first 400. R81 is a fault of release 1.6's
input unit. R82 and R83 come from probes of the first forms of its mend on the testbench and in the
model, sequences of lost, stray and cut header beats ahead of a right source that runs ahead,
before the layout of release 1.7 was signed off. R84 is a fault of release 1.7's input unit, and
R85 lists the limits of its mend, found by working the count through sequences of two faults
before the layout of release 1.8.

The last column names the testbench case (``+case=``) and run, or the flow run, that covers the
finding. Where a finding is not yet covered, the column says so.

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
       bank in turn, line slot asserted. Since release 1.1 every content holds the budget
       (``make check-line-budget``: eight directed and random cases, 4,382 cycles at most).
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
       two and eight bins at 3,840 x 32, and a row of two bins takes 20.1 follow steps on
       average and 69 at most, with the table write of R25. Release 1.1 replaces the follow steps
       by an alias register for each label, exact at any depth in one pipeline stage
       (``follow_chain``, ``follow_chain_long``, ``alias_sweep``). Assertions ``r3_label_live``
       and ``r12_value_own_alias``.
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
       right source behind (testbench description, Resets).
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
   * - R21
     - After an odd number of follow steps on a row, line-buffer write-backs arrive in the phase
       that reads their bank. Median bypass, ``W`` = 32, rows ``b..bbbbbbbbbbbbb``,
       ``b..bb.....bbbbbb``, ``b.bb..bbbb`` and ``bb.....bbb``: row 2 merges 2 into 1 at column 9,
       row 3 merges 1 into 0 at column 1, and the lookup of column 8 follows one step. From pixel
       4 on, each write-back of row 3 is loaded into its bank's port in the cycle that loads a
       read request of input row 4. The flush line's drop marks came from a fixed delay line, so
       after a follow they would run ahead and let the last flush write-backs through.
     - serious
     - Fixed: each write-back carries its column, and the line buffer holds it one cycle when it
       arrives in the phase that reads its bank, decided for each write-back. The drop of the
       flush line travels with the pixel through the lookup queue. The labeler's ports give the
       write-back at no fixed latency after ``med_valid``.
     - ``writeback_phase``: this image, every label and descriptor against the model. Assertion
       ``read_write_apart`` in ``dru_linebuf``. ``follow_stretch`` and ``stale_alias`` add
       follows on longer rows.
   * - R22
     - The region queue's bound on operations in flight left out the lookup queue. Follow steps
       lift the lookup queue to ``K - 1`` without raising its hold. Merging pixels whose merged
       entry lies in the bank of the kept label's read then take three cycles an operation, the
       region queue reaches 12, and the 16 slots still issued, the core's 3 pixels and the
       queued columns push one a cycle while a third drain: about 33 entries at 13 queued
       columns, so an operation is lost.
     - serious
     - Fixed: at ``32 - HOLD_SLACK`` = 26 operations the labeler's core pauses, as for a follow
       step, and takes no column from the lookup queue, whose own hold then stops issue. At most
       four operations of the core's stages arrive past the threshold.
     - Assertion ``region_queue_room`` in every run. ``bank_lattice`` keeps the region queue at
       its pause for most of a 3,840-pixel row.
   * - R23
     - The lookup queue's size N and hold threshold K were not given. With K of 13 or less the
       core runs dry after every hold and idles ``14 - K`` cycles. A lookup queue of 15 or more
       columns reserves 29 pixels and raises the record queue's ``hold_issue`` with both sinks
       ready, which the cycle budget said never happens.
     - minor
     - The specification derives K of at least 14 and N of at least ``K + 16`` pixels, with four
       more above entries, and says when the record queue's hold rises with ready sinks and why
       it costs no cycle.
     - ``follow_stretch``, ``writeback_phase`` and ``workload``: line slots asserted.
       ``wide_checkerboard`` and ``merge_stretch``: no row span above ``W`` with ready sinks.
   * - R24
     - The closing scan could close a label allocated on the row it runs in. Label ``n``, merged on
       row ``q`` and freed, keeps ``y_max`` of at most ``q`` in its entry. Row ``r+1`` allocates
       ``n`` while the region queue holds 12, and the scan of row ``r`` reaches ``n`` before
       ``n``'s first operation updates the entry. ``n`` closes, the old descriptor is sent again,
       ``n`` is freed while row ``r+1`` carries it, and two rows later two regions share one label.
     - serious
     - Fixed: at the turnover the scanner takes a copy of the live bits, so the scan of row ``r``
       reads only the labels that were live when it started.
     - Assertion ``scan_not_new``. ``directed_pool`` (1,024 closings on one row, then a
       new label on every pixel) and ``pool_sink`` with the sink ready and held, every
       descriptor against the model.
   * - R25
     - The listed miss ``follow_stretch`` can be avoided. A stored label ``s`` over columns 10 to
       3,839 points at ``v``, and ``v`` is merged away at pixel 1, so every later column follows:
       3,834 steps and a line slot of about 7,700 cycles.
     - serious
     - Fixed: after a follow, the label found is written into ``T[s]`` and the values read from
       the old ``T[s]`` are patched, so later columns of ``s`` read the kept label directly. The
       model counts follows the same way.
     - ``follow_stretch``: one follow step and one table write on row 2, line slot at most 5,140;
       no longer a listed miss. Probe: 20.1 follow steps a row on average, 69 at most, on
       random fields of two bins.
   * - R26
     - The region table's lower bound was claimed for any number of entry registers, and rows
       that cycle through five or more labels of one bank were called hard to build. Four
       registers can keep three labels of a five-label cycle and rotate the other two through
       the fourth at one cycle a pixel, and regions of different bins cross at a diagonal 2x2
       block, so such rows can be drawn.
     - minor
     - Release 1.0 gave the bound ``2(L - R)/L`` cycles a pixel for one slot a label and named
       cycles of 5 to 11 labels as a miss. Release 1.1 gives every label a slot in both banks of
       a pair, so the write-back always finds a free bank and an operation without a merge takes
       one cycle for any labels; the bound no longer binds.
     - ``bank_lattice``: a 3,840-pixel row that cycles through labels 0, 4, 8, 12 and 16 of one
       pair, line slot 4,130 cycles (7,640 in release 1.0).
   * - R27
     - A reused label's merge record can reach the consumer before the old allocation's
       descriptor. ``L`` closes at the scan of row ``y-1`` while ``m_desc_tready`` is low, row
       ``y+1`` allocates ``L`` and merges ``k`` into it, and record beats go first, so a
       consumer that takes the next descriptor of ``L`` finds the old region.
     - minor
     - No design change. The interface description gives the consumer's rule by rows: a label
       on row ``y`` belongs to the allocation that its first record or descriptor at row ``y`` or
       later ends, and a record's kept label names the allocation live on the record's row.
     - ``reuse_order`` with the sink held: labels 0 to 10 close after row 1, row 3 takes 10
       again and merges 11 into it, and the consumer places every pixel. Model self-test: the
       same regions with the record beat moved ahead of every descriptor, and a record on the
       wrong row is rejected.
   * - R28
     - The cycle budget said that a line slot is at most 5,140 cycles, which holds only for rows
       without follows and pauses, and set the follow limit against 5,144.
     - minor
     - Corrected: 5,140 is the average line slot that a frame allows,
       (11,111,040 - 3,500) / 2,161, and a row stays within it while ``F + N`` is at most
       1,271.
     - ``workload``: ``line_cycles`` at most 5,144.
   * - R29
     - A label merged away keeps its stale entry in S, V or W, and the plan did not say which copy
       an update takes when the label is allocated again. One bin, rows ``b.b``, ``bbb``, ``bbb``,
       ``bbb.c``, ``bbb.c``: row 1 merges 1 into 0 with both entries in registers, so V keeps the
       old entry of 1; row 3 allocates 1 again for column 4, and on row 4 one register holds the
       new entry of 1 and another the old one. An update that took the old copy would give region 1
       count 3 and box x 2 to 4, y 0 to 4, against count 2, x 4, y 3 to 4.
     - serious as written
     - The registers are searched in the order S, V, then W and D, and an operation that matches S
       or V takes that register even when it creates the entry, so the new entry replaces the stale
       one and the stale one leaves only through W to its bank, ahead of any later write of the
       label. The specification states the order.
     - ``stale_entry``: this image and variants that hold the stale entry in V, in W and at the
       closing scan, every descriptor against the model.
   * - R30
     - The bound of the closing scan's wait left out the descriptor rate, and the line slot was
       stated two ways that did not agree (a stall of up to 1,300 cycles plus pauses of up to 485
       would allow 5,625). A ``bank_lattice`` row with no merges that keeps the scan waiting, with
       500 labels to close, waits at least 625 cycles, not 500.
     - minor
     - The cycle budget gives one bound: ``W + N + P_MED + 23`` (``W + P_MED + 19`` without
       merges), plus at most about ``N`` cycles of pauses and the idle cycles after them, plus a
       starved scan's about ``2C`` cycles less the resolution's ``N + 4``, with ``C + N + 1`` at
       most 512. It is largest at ``N`` = 511, 4,895 cycles at ``W`` = 3,840.
     - ``make check-line-budget``: ``bank_lattice``, ``bank_cycle``, ``merge_stretch``,
       ``follow_chain`` and two random fields at ``W`` = 3,840. No case starves the scan with
       hundreds of closes.
   * - R31
     - The order of the scan's last close and the turnover's release was not stated. If the release
       were applied before the close, the label would wait two rows longer than the rule says and a
       later pool exhaustion would give overflow pixels that the model does not.
     - minor
     - The turnover waits until the scan has read every label and its last close has reached the
       label states, as the RTL did. The specification now says so.
     - ``exhaustion``, ``pool_sink`` and ``label_reuse``: overflow counts and reused labels
       against the model.
   * - R32
     - Figures left from 1,024 labels and from the follow design: the interface's
       ``LIVE_REGIONS`` range, 1,023 merges and 1,280 beats a line slot in the cycle budget, a
       resolution of 511 cycles against ``RESOLVE`` = entries + 4, and the stale ``y_max``
       "below ``r``" where it can belong to an earlier frame.
     - minor
     - Corrected in the specification and the interface description.
     - None needed.
   * - R33
     - Two pieces of logic could never act: the cancel of a close by a pixel that allocates or
       merges the closing label (a closing label was not seen on the ended row, so no value of the
       running row names it), and the patch of a table value by the table write in stages B and C
       (the alias registers take the same merge).
     - minor
     - Both removed. The close has an assertion, ``close_untaken``, in place of the cancel.
     - Every bench run, with the assertion.
   * - R34
     - The region accumulator's read-data gates still sat behind region bank 0 in a placement of
       the new outline. Flipped banks put each bank's 128 read pins at the north edge, with no
       rows near them, and 24 of the 25 nets in F16's 13 overflowing tiles over bank 0 were read
       data. Raising the band alone left 282 nets with cells on both sides of bank 0 (351 in F16).
     - serious
     - The region-table banks stand upright, read pins at the foot of the band. The address and
       control pins (11 a bank) now sit 80 um up the channels.
     - Placement counts of nets across bank 0: 63 upright. F17 and F18 routed with 4 and 3
       overflowing tiles before repair, none over the band, and no router violation. In F18 at the
       slow corner, extracted, the paths to the region banks' address pins keep 127.6 ps of setup
       slack and those from their read pins 146.5 ps (record 017).
   * - R35
     - The plan's table of regions did not say where the placer puts the units in the new room: the
       alias registers moved into the strip and the line banks' channel, and the line-buffer
       control and median west of the west line bank.
     - moderate
     - The table gives the placement of F17, which F18 repeats. The placer stays free.
     - Unit maps of F17 and F18 (``make maps``, record 017).
   * - R36
     - The trial placement changed the outline and the placement settings together, so its slack
       could not judge the outline.
     - moderate
     - F16's outline was placed with the new settings on three draws (-180.6, -178.5, -175.5 ps),
       against -137.1, -126.9 and -127.0 ps for the new outline.
     - Record 017, placement as a judge.
   * - R37
     - The plan and a comment cited run F17 and record 017 before either existed, and two figures
       were not backed: 231 nets across bank 0 counted only the wires in the overflowing rows, and
       the 7 tiles over the west line bank carried the decision registers, region queues and
       buffered high-fanout nets, not the merger-table control.
     - moderate
     - Record 017 gives F17 and F18. The plan gives the placement count (351) and the nets of the 7
       tiles.
     - Record 017.
   * - R38
     - The 225 um2 between the LEF and Liberty figures was said to belong to the cells, not the
       macros.
     - minor
     - No change. The set-up's Liberty gives 1,375.941 um2 for a 256x128 bank against 1,404.48 um2
       of LEF, and the cells come to 11,023.7 um2 in both. Synthesis reports 25,390.9 um2 by Liberty.
     - ``make unit-table`` reads both views. ``make check-util``: 52.4% at the start.
   * - R39
     - Figures that did not agree: 72,895 cells against a table total of 72,884, a growth of 46%
       stated without its basis, and no figure for the start with scan flops and taps.
     - minor
     - The plan says the 72,895 count the 11 macros, that the cell area grew from 7,561.7 to
       11,023.7 um2, and that scan flops and taps take the start to 55.6%.
     - None needed.
   * - R40
     - The channel blockages started at the band and did not cover the mouths below it, where F16
       filled 80% of the rows.
     - minor
     - Soft blockages 5.4 um deep keep global placement out of the mouths. They are soft because
       taps stand in them.
     - F18's density map: none of the eight densest bins lies in a mouth. The nearest, 68.5% of
       the rows, lies beside the second channel's mouth, over the west line bank's top (record 017).
   * - R41
     - The merger-table flips put each bank's 64 read pins at its top, away from the labeler, to
       bring four control pins down.
     - minor
     - The merger-table and merge-stack banks stand upright.
     - F18 at the slow corner, extracted: paths from the merger table's read pins keep 353.8 ps of
       setup slack and paths to its pins 309.4 ps.
   * - R42
     - Both clock pins enter at the south-west corner, and the taller die lengthens the trunk of
       ``clk_fab`` to the descriptor FIFO in the north-west.
     - minor
     - No change. The mean ``clk_fab`` latency at the slow corner is 144.6 ps in F18 against 139.1
       ps in F16, and the ``m_desc_*`` outputs keep over 360 ps of slack.
     - F18's final timing and sign-off.
   * - R43
     - The Power grid subsection quoted the static drop of run F10 in the old outline.
     - minor
     - It gives F18's sign-off.
     - Sign-off of F18.
   * - R44
     - The plan gave no power estimate against the goal of 77.0 mW. Recomputed from F19's table, the
       macro gates save 27.7 mW and the alias gates about 6.7 mW, for about 51 mW.
     - minor
     - The Power section derives the estimate, marked as resting on the typical-only macro models.
     - Sign-off power check of run F23: 46.27 mW (``make power-table``).
   * - R45
     - The plan put a register at 0.8 uW, the mean over every register including the 4,114 output
       registers behind gates. A register on the free clock draws 1.2 uW (the alias registers:
       5.54 mW for 4,608).
     - minor
     - Corrected to 1.2 uW. The conclusion that two idle registers are worth a gate stands.
     - Power table of run F19.
   * - R46
     - The Test section said that ``test_mode`` holds the clock gates transparent in shift. Every
       gate's test pin is ``scan_en``, and ``test_mode`` reaches only the reset synchronizers.
     - minor
     - The Test section says that ``scan_en`` opens every gate in shift and ``test_mode`` holds the
       resets inactive.
     - ``make check-scan`` on run F23 (shift through every chain), shift-mode timing in the
       sign-off of F23.
   * - R47
     - The plan quoted the region-table banks' 153 ps of slack at the macro pins. The gate needs
       its enable earlier: its own setup of about 55 ps, and its clock pin about 70 ps ahead of the
       macro pin, which leaves about 75 ps.
     - minor
     - The plan quotes the slack at the gates' enables from the layout: 126.4 ps for the
       region-table banks in F23 (81.7 ps in F22).
     - Extracted timing of runs F22 and F23, sign-off slack check of F23.
   * - R48
     - In trial F21 the registers of ``clk_pix`` spread over 30.1 ps at the slow corner (23.0 ps in
       F18), setup fell to 67.9 ps on a port path into an early register, and the ECO stage
       repaired 33 slew violations.
     - minor
     - None in the tree settings: every register stays within 15.6 ps of the mean, which the port
       budgets use. F22 and F23 spread them over 12.2 and 24.2 ps and needed no ECO repair. The
       latency table comes from F23.
     - Runs F21 to F23, sign-off clocks and slack checks of F23.
   * - R49
     - A gate enable forced to 1, or widened (the read gate on ``ren || wen``), passes every
       testbench run, because a clock that runs when idle changes no value.
     - minor
     - None in the testbench, which is locked for this release. Such a mutant is a power fault,
       and the sign-off's power goal is the check that covers it. Any survivor is listed with this
       reason. Removing a term from an enable is caught (``alias_merged_only``, ``alias_identity``,
       ``BENCH FAIL`` on a single-port gate on ``ce && we``).
     - Sign-off mutants check of run F23 (no gate enable drawn).
   * - R50
     - The 16 alias gates always open together, because their clear and release are copies of one
       condition and every merge opens all of them.
     - none
     - The Power section says so. The groups split the gated clock's load, and the saving is
       unchanged.
     - None needed.
   * - R51
     - More groups on the free clock load rarely: the region queue (1,504 registers, an entry on
       2.3% of the cycles), the label states (1,024), the location bits (512) and the region
       table's descriptor queue (212), about 3.6 mW together.
     - minor
     - The first three are gated (64 gates). The descriptor queue and the region table's staging
       registers save under 0.3 mW each and stay on the free clock.
     - Register table and sign-off power check of run F23.
   * - R52
     - The mix did not follow the netlist. F23 is built from non-inverting AND-OR cells (``AO32x1``
       alone 15.1% of its 77,439 cells), and 52% of its 19,148 registers load through a select ahead
       of ``D``. A cluster held two flops but one ``AO22x1``, so a second enabled bit took a select
       from the next cluster or three NAND gates. A changed net into a memory pin needs about 50 ps
       of hold, and the cluster's ``BUFx2`` gives 18 ps at the fast corner.
     - minor
     - Every cluster has a second ``AO22x1`` and an ``HB4xp67`` delay cell (run F25). The
       specification says why the inverting gates stand in for the netlist's AND-OR cells.
     - Spare table of run F25.
   * - R53
     - The specification said that every spare is RVT, but timing repair swapped a ``clk_fab``
       spare flop of F24 to LVT, which it may do because the flops carry no dont_touch. The reason
       given, that a metal-only change cannot swap a spare's threshold voltage later, argued for a
       faster flavor rather than against it.
     - minor
     - The specification gives RVT's own reasons (the netlist's flavor, the lowest leakage) and
       says that the flops stay free and may be resized (F25: one ``SDFHx2``, one SLVT flop). The
       flops keep no dont_touch after the tree, because any master serves a change and repair after
       the tree may need to resize them.
     - Spare table of run F25 (masters of each kind).
   * - R54
     - The pitch was derived from one wire. A gate put into a path adds a wire on each side and its
       own delay on a slow edge. At F24's worst distance of 24.3 um, a ``NAND2x1`` between an
       ``INVx1`` and a ``NAND2x1`` load costs about 94 ps, of which 73 ps come from the wires, more
       than the 63.4 ps that F23's flow leaves, and about 52 ps at the median distance. The worst
       cells lay at the foot of the north band, where the grid's row 9 falls on the band.
     - major
     - The specification gives both figures, about 23 ps for the net to the nearest spare and about
       50 ps (mean distance) to 85 ps (worst) for a gate put into a path. A grid point on a macro's
       edge now moves onto the rows within half a pitch, which brought the worst distance from 24.3
       to 21.0 um and the mean from 10 to 9.5 um. The settings give the same figures.
     - Spare table of runs F24 and F25. ``make metal-eco-trial`` on F25 (two inverters, 35.3 ps).
   * - R55
     - Several grid figures did not match the files. A 15 um grid gave 139 clusters by the rule of
       the time, not 145. The 20 um bound was a straight-line figure, while the spare table
       measures 24.3 um in Manhattan distance. The points stand half a pitch in from the west and
       south edges only, and the 240 um2 of rows around a point followed from nothing given.
     - minor
     - The specification gives the grid's offsets as they are, the Manhattan distances of the
       spare table, the 15 um grid with moved points (160 clusters), and F23's fullest 20 um square
       around a point (274 um2 of cells, 68.5%).
     - Grid arithmetic on the rows of F25. ``make spare-table``.
   * - R56
     - Five clusters of F24 stand where F23 placed fewer than 20 cells within 10 um of the point, in
       the south-west corner, in the line banks' channel and above the east line bank.
     - none
     - None. Those clusters serve the few cells there, and without them the farthest cell would
       lie 55.9 um from a spare. They cost 85 cells and 10 flops on the free clock.
     - Positions of F23's cells against F24's grid points.
   * - R57
     - The ``clk_fab`` group was checked against its registers, which stand in a column at x = 7.3
       to 9.4 um, y = 161 to 276 um, beside the ``m_desc_*`` pins. The seven clusters with
       ``clk_fab`` flops are column 0, rows 7 to 13.
     - none
     - None. Every ``clk_fab`` register has a spare of its clock within 20.1 um (15.0 um on the
       mean) in F25.
     - Spare table of runs F24 and F25.
   * - R58
     - The spare flops behave as the specification says (``D`` on the tie, ``SE`` on the
       ``scan_en`` tree, ``CLK`` from a leaf buffer), but they change the chains that a user of the
       block reads. The chain lengths and which chains invert were not given, nor that a used spare
       keeps its place, nor that the test patterns are made again after a change.
     - minor
     - The Test section and the integration notes give the chain lengths of F25 and the chains that
       invert, and say that a used spare keeps its place and that the patterns are made again.
     - ``check-scan`` on run F25 (16 of 16 chains).
   * - R59
     - The spare clock gate can serve only the two flops of its own cluster. A change must move its
       ``CLK`` to a leaf net, its ``SE`` to ``scan_en`` and the flops' ``CLK`` to ``GCLK``. With two
       flops the gate adds 33 ps of latency at the slow corner and 16 ps at the fast one, which the
       chain links into the flops take as hold. Moved sinks fail the clock-tree part of the
       ``[frozen]`` check.
     - minor
     - The specification says that the gate serves its cluster's flops, with the latency above,
       and that a wider register runs on the free clock with a select ahead of ``D``. The flow notes
       give the rewiring, the hold of the links and the clock-tree exception.
     - Slow and fast Liberty of ``ICGx1`` and ``SDFHx1``. No trial change uses a gate yet.
   * - R60
     - The dont_touch marks hold in the database, and the ties' marks carry weight, since each tie
       holds 35 or 37 pins that repair would otherwise buffer. The flow notes cleared dont_touch on
       the tie nets that a change takes pins off and left it off, so a later repair or a second
       change could buffer them and add cells, which the frozen base layers forbid.
     - minor
     - The metal-only runner sets dont_touch again on those tie nets. The specification says that
       repair neither resizes, buffers nor removes a spare.
     - Query of the final database of F25 (1,666 spares and 98 tie nets marked, no flop marked).
       No ECO stage of F24 or F25 had anything to repair, so no repair after routing has met the
       marks.
   * - R61
     - The ``[frozen]`` table of the flow notes could not judge what the notes said was held. Base
       layers compares cells, their places and the fill, not metal, so the grid above M7 is judged
       only if its layers are named, and the table left out the ports and the clock tree.
     - major
     - The flow notes give the table (ports, clock tree, placement, base layers, pins, pin order,
       outline, and the layers M8, V7, V8 and M9), and say that the rails and the grid's stacks
       below M8 rest on the router and the sign-off's grid and drop checks.
     - ``make metal-eco-trial`` on run F25, with that table.
   * - R62
     - The procedure left out steps. A rerouted net can break an antenna rule, and a diode is a new
       cell. The changed database had no folder of its own, so a final stage in the base's folder
       would overwrite the ``[frozen]`` start. The query offered no flop, since every spare flop
       drives a chain link, and the spare table reads no nets, so it lists used spares too.
     - minor
     - The runner checks the antennas and stops on a violation, writes into its own folder, and
       finds a flop free while its ``D`` is on the tie. The flow notes say so, and that the spare
       table lists the base set.
     - ``make metal-eco-trial`` on F25 (0 antenna violations). Query on F24 (162 and 14 flops free,
       one fewer after one was taken).
   * - R63
     - The rebuild named the thread counts of release 1.3. A byte-for-byte rebuild also needs the
       same router build and kit.
     - minor
     - The flow notes take the thread counts, the router version and the sums of the final DEF and
       netlist from the release record, which gives them. Release 1.4 is built at 6 and 6 threads,
       as release 1.3 was.
     - Clean clone of the release 1.4 commit, compared by the sums.
   * - R64
     - The specification gave area and clock power but no leakage, and its counts left out cells
       that the spares bring, the hold and buffer cells on the spare flops' chain links. The
       percentage did not say against which count it was taken.
     - minor
     - The specification gives the leakage, the clock power with the leaf buffers, the link cells,
       and the counts against the layout's logic cells and the synthesized netlist.
     - Sign-off power check and spare table of run F25.
   * - R65
     - The latency table of Clock trees and margins counted F23's sinks (18,994 registers on
       ``clk_pix`` and 154 on ``clk_fab``).
     - minor
     - The table comes from F25 and counts the spare flops among its sinks (19,190 and 168).
     - Final stage of run F25, sign-off clock checks of F25.
   * - R66
     - A copy of the patched RTL that takes ``W`` and ``H`` from the newest kept frame when two
       frames are kept passed all 12 runs of the patched bench. Two frames are kept while a region
       is sent only in ``held_trailers`` (run 6), in a frame of 32 x 2 whose regions all touch a
       border, so no flag there depends on ``W``, ``H`` or ``S``. Release 1.4's bench passes the
       same change of ``S``.
     - minor
     - The case ``border_context`` in the patch holds the last, interior region of a frame of five
       rows in the output unit until the next frame reaches its flush line, so that it is sent
       with two frames kept, and its flag differs under the next frame's ``W``, ``H`` and ``S``,
       each alone. A probe of the output unit saw it sent with two frames kept.
     - ``+case=...,border_context +desc_block=8000`` (run 6 of the patched bench). Copies of the
       patched RTL that take ``W`` and ``H``, or ``S``, from the newest kept frame fail it at beat
       10, and the patched RTL passes all 12 runs.
   * - R67
     - The budget of the border cone in the specification did not add up: 1,228 - 286 - 94 - 37
       ps is 811 ps, not the 770 ps stated.
     - minor
     - The specification gives 811 ps and says that the map budgets 770 ps of it.
     - Routed path of run E1 (required 1,218.5 ps, AND-OR cell 24.2 ps from the changed input).
   * - R68
     - The spare map's delays are optimistic. It takes the selects 130 ps after the registers'
       outputs, where the reviewed layout shows 182 ps, and about 30 ps a gate, where a select's
       ``AO22x1`` takes 181 ps behind a slew of 142 ps. It estimated +143 ps for the cone, against
       +0.1 ps on the global routes and +74.8 ps after routing.
     - minor
     - None to the map, whose figures only rank the placements. The specification states the gap,
       and the router session's extraction and the sign-off judge the path.
     - Router session and sign-off timing of run E1.
   * - R69
     - The frozen check counted 306 rerouted nets where the change touched 302, and the goal
       ``nets_rerouted`` had no bound.
     - minor
     - The four others were neighbours whose wires the router moved (``_010963_``, ``_012860_``,
       ``_017259_``, ``net20839``). E1 as signed off touches 304 nets and moves ten neighbours, which
       its run record names, and the goal takes a maximum of 314 in the ECO's configuration.
     - Comparison of the nets of F25's and E1's DEF, sign-off ``frozen`` and ``goals`` of E1.
   * - R70
     - The ECO layout on record had been routed at eight threads, while the build pins six, and
       the stage's stamp did not hold the thread count, so a change of count would not rebuild it.
     - minor
     - The stamp of ``eco-layout`` holds the thread count. The reviewed layout, routed again at six
       threads, gave the same DEF byte for byte (sha256 5c4f2fe4), and E1 is routed at six.
     - ``make eco-layout`` at six threads against the run at eight.
   * - R71
     - The input unit paired a right start-of-frame beat with a header by their order alone. With
       frame A sent whole, the left source sends frame B's header and first pixels while the right
       source holds back, and ``rst_pix_n`` pulses for 10 ns. The left lane then opens at C's header
       and the right lane at B's start-of-frame beat, and every later frame ``n`` pairs left ``n``
       with right ``n-1``. A line without ``tlast``, a rejected header, a stray start-of-frame bit
       or a source that gives up a frame did the same.
     - serious
     - Every right beat carries bits 5:0 of its frame's number. A waiting right lane starts the
       frame at the start-of-frame beat of the header's tag, takes the frame as missing at a beat
       of a later frame, and discards an earlier one. A left header inside an open frame ends it,
       and every discard stops at a frame start.
     - ``pair_left``, ``pair_right``, ``pair_header``, ``pair_behind``, ``pair_ahead``, and
       ``restart`` at ``+skew=64,256,300`` (runs 2, 5, 9 and 10), each event seen failing on release
       1.5's input unit (tb/README.rst).
   * - R72
     - 33 or more rejected headers in a row leave every later frame paired with the right view of
       the frame 64 before it, with no error. The rejected frames' start-of-frame beats wait at the
       right head, and the 6-bit difference wraps. 32 right views in a row without their
       start-of-frame bit do the same on the other side.
     - serious
     - While the parser runs after a rejected header, the right lane discards a start-of-frame beat
       of that header's frame or an earlier one, and a waiting right lane judges the tag of every
       beat, not only of start-of-frame beats.
     - ``pair_runs``: 33 and 40 rejected headers, six across the tag's wrap, 33 and 40 right views
       without the bit, each seen failing on the unit of commit 8ac2dac.
   * - R73
     - A source that offers a beat on one input only when the other input is ready deadlocks
       after a reset or a malformed frame, because the block can hold one input while it discards
       up to a frame and a header of the other.
     - serious
     - None in the design. The interface description (Ordering) now requires the two inputs to be
       driven independently.
     - None: the testbench's sources are independent, as the interface requires.
   * - R74
     - A header cut after beat 0 and followed by the next header rejects both, so the next frame,
       carried whole, is lost too (70 errors for a frame of 16 x 2).
     - moderate
     - None. The specification states the outcome (Malformed input).
     - ``pair_header``: a header cut after beat 0, then a whole header.
   * - R75
     - A source that restarts its frame numbers, which "any" allowed, can leave the pairing 64
       frames off for good, for a new number 32 or 33 after the open header's.
     - serious
     - The interface description allows any number only for the first frame after ``rst_pix_n``,
       and a source restarts its numbering across a ``rst_pix_n`` pulse.
     - None: a restart without the reset is outside the interface.
   * - R76
     - With frames numbered per camera pair, front and rear frames interleave their numbers, and a
       lost frame start costs a frame of the other pair.
     - moderate
     - The frame number counts every frame on the ports, from either camera pair.
     - The cases number every frame on the ports in one sequence.
   * - R77
     - A line of exactly ``W`` beats without its ``tlast`` makes the lane discard the whole next
       line, so the frame closes only when the next frame starts, and a controller that waits for
       the trailer before it sends the next frame hangs.
     - moderate
     - None. The specification states the outcome (Malformed input).
     - ``pair_left``: such a line on both inputs, then a pause of 3,000 cycles; the frame closes at
       the next header and start-of-frame beat.
   * - R78
     - A header whose beat 0 carries ``tlast`` and whose beat 1 is correct counts two errors, and
       the reserved bits of that beat 1 became the rejected frame number, which could drop the
       next frame's own start-of-frame beat while the parser runs.
     - minor
     - A beat with ``tuser`` and ``tlast`` right after a beat 0 with ``tlast`` is that header's
       beat 1 and is discarded with it.
     - ``pair_header``: that header with one error, and the next frame's start-of-frame beat at the
       right head while the parser runs.
   * - R79
     - Five wordings left a reader guessing: "counts 1 more", "the start of a later frame" where a
       stray start-of-frame beat also ends a frame, the reset row's wait that left out the later
       tag, "so it never starts one", and beats that wait for the parser while a discard runs.
     - minor
     - Each is reworded in the specification and the interface description.
     - None: wording.
   * - R80
     - ``scan_en`` was held by case analysis in both modes and waived by the crossing check as
       static, so no setup or hold check covered its changes between shift and capture at the scan
       flops' ``SE`` pins and the clock gates' test enables.
     - moderate
     - Mode ``shift`` times ``scan_en`` as an input of ``clk_pix`` with the budget of the chain
       inputs, and the static waiver names ``test_mode`` alone.
     - Sign-off ``slack`` in mode ``shift`` at every corner, and ``make scan-enable-timing``.
   * - R81
     - A header beat 1 that the parser met where it awaited a beat 0 gave its reserved bits 29:24
       as a rejected header's frame number. After a header cut after beat 0, or a header whose
       beat 0 was lost, the right lane then dropped the start-of-frame beat of a later frame that
       both inputs carried whole, whenever its tag lay 0 or 32 to 63 after those bits and it
       reached the head while the parser ran, and that frame lost every right pixel.
     - serious
     - A header rejected at a lone beat with ``tuser`` and ``tlast``, or at a pixel beat after
       its beat 0, counts as the frame after the last number known, and only a held beat 0 that a
       beat with ``tuser`` rejects gives its own bits (specification, Malformed input).
     - ``pair_cut`` events 0 to 3 (case a and case b, each with the bits at 0 and at the kept
       frame's tag), 4 (40 headers without beat 0) and ``pair_unnumbered`` (a lone beat 1 after
       a pixel reset), each seen failing on release 1.6's input unit (tb/README.rst).
   * - R82
     - The first two forms of the mend of R81 still dropped a good frame's own start. A stray
       pixel between beat 0 and beat 1, a beat 1 held as a beat 0 after losing its beat 0 and its
       ``tlast``, a stray beat with ``tuser`` and ``tlast`` between two frames, and a beat 0 with
       ``tlast`` followed by a beat 1 without it each gave a number one too high, or the reserved
       bits.
     - serious
     - A lone beat after a header rejected at a pixel beat counts as that header's frame
       (``reject_open``), and while the parser runs the lane drops only starts 32 to 63 frames
       before the rejected number, so one count too many costs nothing. The rejected frame's own
       start waits for the next header, which discards it.
     - ``pair_cut`` events 5 to 11, each seen failing on the input unit of commit 1d8fd87 or
       c63fa78 (tb/README.rst).
   * - R83
     - Limits of the rules of R81 and R82 that the count of R84 keeps. Before any header is
       accepted after a pixel reset no number is known, so 33 or more rejected headers in a row
       there drop nothing and leave the pairing 64 frames behind. A run of rejected headers that
       loses 32 or more left frames whole does the same, since a lost frame brings no line. A
       rejected frame that the count misses keeps its start at the right head until the next
       header, so a source that sends the next header only once the right input has taken the
       frame before it stops there.
     - moderate
     - None. Each needs a run of 33 faults, or a source that couples its inputs, which the
       interface description (Ordering) rules out.
     - None in the sign-off's runs. ``model/pairing_probes.py`` writes the probes
       ``weak_reset_run5`` and ``weak_lost_left_1``, which pass on the bench, and prints the
       model's outcome for the runs of 33 headers after a reset and of 32 lost left frames, which
       leave right beats over at the end of a case. The held right input stops only a source that
       holds the next header, which the bench does not model (Top-level testbench, section Frame
       pairing).
   * - R84
     - Release 1.7's rule still let a guessed number drop the start of a later frame that both
       inputs carried whole. A stray beat with ``tuser`` and ``tlast``, a stray pixel and another
       such beat after frame n counted n+1 and n+2, and the right lane dropped n+1's start, 63
       frames before n+2; two such beats among frame n's pixels did the same. A stray beat with
       ``tuser`` and without ``tlast`` held as a beat 0, or a header beat 1 without ``tlast`` held
       in place of its lost beat 0, was rejected by the next header's beat 0 with its bits 29:24
       as the number, so frames n+2 and n+3 lost every right pixel.
     - serious
     - The input unit counts the frames that the left side discards by their lines and reads no
       bit of a rejected beat. A beat with ``tuser`` opens a count and the next discarded line
       closes it. The lines of a frame that a header ended are that frame's. While the parser
       runs the right lane drops the start of a counted frame and of up to 32 frames before it
       (specification, Malformed input).
     - ``pair_stray`` events 0 to 3 (case B, case C, case A between frames and inside a frame),
       each with a fast right source and each seen failing on release 1.7's bench and input unit,
       and the probes ``weak_overcount2`` and ``weak_overcount2_row``, which failed on release
       1.7 and pass (tb/README.rst).
   * - R85
     - Limits of the count of R84. A count closes at a discarded line, so it misses a frame that
       brings no line: a header beat 1 held as a beat 0 and rejected by the next header's beat 0
       counts one frame with the next, and a frame cut by a header gives its next frame's first
       lines to the cut frame when that frame was given up. Inside a run of rejected headers the
       count then stays a frame behind, and so does the right input, so a source that cannot
       stall needs room for two frames of its right input. A count closes too
       early when a stray beat with ``tuser`` is followed by a line of pixel beats that belong to
       no frame, or when a frame cut by a header sends more lines than its header gives; the next
       frame then loses its start if it arrives while the parser runs.
     - moderate
     - None. The miss needs a lost header beat or a given-up frame ahead of a run of rejected
       headers, and the early close needs a second fault that adds pixel beats or lines. The
       pairing stays right while the count is fewer than 32 frames behind.
     - ``pair_stray`` event 1 (case C) runs the miss by one frame on the bench, where the next
       header discards the start that waits. No run of rejected headers follows a miss in the
       cases. The probe ``weak_junk_line`` of ``model/pairing_probes.py``, a stray beat and a line
       of 20 pixel beats between two frames, shows the early close and fails on the bench, and
       stands in tb/pending. Release 1.7, which kept a counted frame's own start, passed it.
