Llanes-DRU integration notes
============================

``dru`` is delivered as a flat hard block of 193.428 x 290.25 um on ASAP7. It holds 79,499
standard cells besides fill and tap cells, 1,872 of them spare cells, and 11 SRAM macros (run F34,
cell report of the final stage and ``make spare-table``). It takes its pixels on the 1.0 GHz clock
``clk_pix`` and sends its descriptors on the 800 MHz clock ``clk_fab``. The function and the port
protocols are given in the specification and the interface description. This note gives what you
need to place, connect, time and test the block in the SoC.

Every figure below names the run that it comes from. Release 1.8 is the layout F34, built with
``make final THREADS=6 ROUTE_THREADS=6`` from the RTL of commit c386174 and the flow of commit
dd676ef. Its views are committed in ``views/``. Synthesis gives 69,675 cells, 19,184 of them
registers (run F34, synthesis report). With the test controls free of their case analysis, the ECO
stage found 119 pins over their slew limit on the routed layout with its extracted parasitics, and
it repaired them with 5 buffers and 8 resized cells. Its hold repair padded the endpoints that met
hold too narrowly with 46 delay cells and made one buffer a delay cell, which left the hold slack at
the fast corner at 9.1 ps, and the 113 changed nets were routed again without a violation (run F34,
ECO report and log). The flow's own extraction gives F34 a setup slack of +131.5 ps at the slow
corner and a hold slack of +9.1 ps at the fast corner (run F34, final stage), and the sign-off's
timing gives +135.8 ps and +8.7 ps (F34 sign-off).

Release 1.8
-----------

Release 1.8 changes the input unit alone, in how it keeps the right input in step with the left
after a malformed header. The specification gives the rule (Input unit, Malformed input).

* While the parser runs, the block counts the frames that the left input discards by their lines.
  A beat with ``tuser`` opens a count, and the next discarded line, a beat with ``tlast`` and
  without ``tuser``, closes it as the frame after the last number known. No bit of a rejected beat
  is read. Release 1.7 counted a lone header beat as a frame and read a rejected header's number
  from bits 29:24 of the beat that it held as beat 0. Stray header beats, or a beat held in place
  of a beat 0, could then make the right input drop the start of a later frame that both inputs
  carried whole, and that frame left with every right pixel missing. Stray header beats now count
  nothing, wherever they come.
* While the parser runs after a count, the right input drops the start-of-frame beat of the counted
  frame and of up to 32 frames before it, with the beats behind it. A rejected frame's start thus
  waits only until the frame's first line has been discarded on the left, where release 1.7 kept it
  until the next header. A frame that the count misses, such as one without lines, or one after a
  reset before any header is accepted, keeps its start waiting until the next header, as before.
  The block holds the right input, as in release 1.7, at most while the left input carries a frame
  and a header (``W x H + 2`` beats).

Nothing else changes at the ports. Pixels, labels, descriptors, merge records, the line time, the
port budgets and the scan ports are as in release 1.7. The duties of your sources are also those of
release 1.7:

* Put the frame tag, bits 5:0 of the header's frame number, on every right beat.
* Give every frame offered on these ports a frame number one more than that of the previous frame,
  whichever camera pair it comes from.
* Restart the numbering only across a pulse of ``rst_pix_n``, and offer no beat of the old
  numbering after the release. A jump in the numbering without that reset can pair frames of
  different numbers for good.
* Drive the two inputs independently. After a malformed input or a reset the block can hold one
  input while it discards up to a frame and a header (``W x H + 2`` beats) of the other, so a
  source that offers a beat on one input only when the other is ready can deadlock. A source that
  cannot stall its cameras needs room for ``W x H + 2`` beats of each input, and after a rejected
  header that the count misses the right input can fill it. In a run of rejected headers that
  follows a header beat 1 held as a beat 0, or a frame given up, the count stays a frame behind,
  and the right input then needs room for two frames (design review, R85).

F34 is a new layout of a new netlist, with its own placement, clock trees, scan chains and spare
cells. Its abstract is that of release 1.7 byte for byte, with the same outline, signal pins and
supply pins, so your floorplan, pin connections and supply connections need no change. The timing
models, the hand-off constraints and the parasitics are new, so time the block again with those of
release 1.8. The mean clock arrival of ``clk_pix`` at its registers is 14.9 ps later at the slow
corner and 11.6 ps later at the fast corner than in release 1.7 (run F33), and that of ``clk_fab``
is 1.8 ps and 0.2 ps earlier (run F34, clock latency report of the final stage), so a tree that
you balanced to release 1.7 must be balanced again.

The scan chains were stitched again on the new placement, so their lengths and the chains that
invert have changed (see Scan), and the logic that they capture has changed too. Make the test
patterns again from the netlist of release 1.8. Every spare cell of F34 is free, and a metal-only
change made for release 1.7 or earlier does not apply to it.

Views
-----

``make views`` writes the views of the final layout into ``build/dru/views``, and
``make release-views`` copies its abstract and timing models into ``views/``, where they are
committed. The sign-off compares those committed copies with the ones in the build folder, so a
committed view that no longer matches its layout fails it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``dru.gds``
     - the final DEF with the kit's cell layouts merged in by KLayout
   * - netlist
     - ``dru.v``
     - the final netlist, without fill and tap cells, which carry supplies only
   * - abstract
     - ``dru.lef``, committed in ``views/``
     - written from the final layout, with every layer that the block uses obstructed over the
       whole outline
   * - timing model
     - ``dru.slow.lib``, ``dru.fast.lib``, committed in ``views/``
     - written from the final layout with its extracted parasitics, one corner a session, in mode
       ``func`` with ``scan_en`` free, from the constraints without their input driver
   * - parasitics
     - ``dru.slow.spef``, ``dru.fast.spef``
     - extracted from the final layout with the kit's extraction rules, one set for both corners
   * - constraints
     - ``dru.func.slow.sdc``, ``dru.func.fast.sdc``, ``dru.shift.slow.sdc``, ``dru.shift.fast.sdc``
     - plain constraints of each mode at each corner, written from the final layout (see Hand-off
       constraints)

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF at 0.77 V and 0 C. The timing
model is written in a session that has only its own corner loaded. With both corners loaded, the
fast model would take the slow clock-to-output delays and hide hold misses at your level. The input
driver is left out, because a driving cell on the clock pin would be counted into every arc of the
model.

The kit's SRAM and register-file macros have no layout of their own, so their cells in the GDS are
empty. Their LEF views stand for them in the abstract.

Outline and pins
----------------

The outline is a 193.428 x 290.25 um rectangle (56,142 um2) with its origin at the lower left
corner. The core of 180.468 x 270.81 um sits inside a margin of 6.48 um at the west and east edges
and 9.72 um at the north and south edges, which holds the supply ring. The specification (section
Floorplan) derives both from the netlist.

Every signal pin is a 24 x 84 nm shape at the die edge. The stream pins are on the west edge in the
stereo engine's order, and the clocks, resets and test pins on the south edge (run F34, abstract).

.. list-table::
   :header-rows: 1

   * - edge and layer
     - pins, in order from south to north or from west to east
     - span of the pin centres (um)
     - pitch (um)
   * - west, M4, south half
     - ``s_right_tvalid``, ``s_right_tready``, ``s_right_tlast``, ``s_right_tdata[0]`` to
       ``[15]``, ``s_left_tvalid``, ``s_left_tready``, ``s_left_tlast``, ``s_left_tuser``,
       ``s_left_tdata[0]`` to ``[63]`` (87 pins)
     - y = 12.492 to 142.38
     - 1.488 to 1.536
   * - west, M4, north half
     - ``m_pix_tdata[0]`` to ``[31]``, ``m_pix_tvalid``, ``m_pix_tready``, ``m_pix_tlast``,
       ``m_pix_tuser``, ``m_desc_tdata[0]`` to ``[127]``, ``m_desc_tvalid``, ``m_desc_tready``,
       ``m_desc_tlast`` (167 pins)
     - y = 147.516 to 278.124
     - 0.768 to 0.816
   * - south, M5
     - ``clk_fab``, ``rst_fab_n``, ``scan_in[15]``, ``scan_out[15]``, ``test_mode``, ``scan_en``,
       ``rst_pix_n``, ``clk_pix``, ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
       (38 pins)
     - x = 11.34 to 74.988
     - 1.68 to 1.728

The pitch steps between two values because every pin sits on a routing track of its layer.

The abstract obstructs M1 to M9 and the threshold-voltage implant layers over the whole outline.
You cannot route over the block on any metal layer, and you reach its supply only through the M9
pin shapes (see Power).

Clocks
------

Both clocks enter at the south edge and drive one balanced tree each. The tree of ``clk_pix`` also
clocks the 14 clock pins of the 11 SRAM and register-file macros, each through a clock gate of its
own. On the final layout they lie between 6.9 ps before and 8.1 ps after the register mean at the
slow corner, and between 3.7 ps before and 6.4 ps after it at the fast corner (run F34, extracted
parasitics, clock latency report of the final stage).

The arrivals below are midway between the early and late arrival of every rising-edge register of
the clock, with extracted parasitics and a ``BUFx2_ASAP7_75t_R`` driving the clock pin, as the
interface description assumes (run F34, headers of the hand-off constraints and clock latency
report of the final stage). The registers include the 206 spare flops, 196 on ``clk_pix`` and 10 on
``clk_fab`` (see Spare cells), and the two reset synchronizer flops of each clock.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - corner
     - mean arrival (ps)
     - earliest to latest (ps)
     - spread (ps)
   * - ``clk_pix``
     - 19,226
     - slow
     - 270.3
     - 257.1 to 282.3
     - 25.2
   * - ``clk_pix``
     - 19,226
     - fast
     - 169.5
     - 161.5 to 180.5
     - 19.1
   * - ``clk_fab``
     - 164
     - slow
     - 143.4
     - 142.4 to 144.2
     - 1.8
   * - ``clk_fab``
     - 164
     - fast
     - 92.2
     - 91.3 to 92.8
     - 1.6

The spread is taken before the arrivals are rounded, so it can differ from their difference by
0.1 ps. The registers behind the ports lie near the mean. At the slow corner the farthest of them is
7.5 ps from the mean of ``clk_pix`` and 0.9 ps from that of ``clk_fab`` (F34 sign-off, which
extracts its own parasitics and finds means of 274.4 ps and 151.1 ps).

The clocks are asynchronous to each other. Inside the block they meet only in the descriptor FIFO
and its reset synchronizers, which carry their own bounds, so you need no relation between them.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers, not from the clock pin.
An input delay is the most that your side of an input path may take after that edge, and an output
delay is the time that your side of an output path needs before the next one. Each input is driven by
``BUFx2_ASAP7_75t_R`` and each output sees 5 fF. Uncertainty is 30 ps for setup and 8 ps for hold
on both clocks, and every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``s_left_tdata``, ``s_left_tvalid``, ``s_left_tlast``, ``s_left_tuser``,
       ``s_right_tdata``, ``s_right_tvalid``, ``s_right_tlast``, ``m_pix_tready``
     - ``clk_pix``
     - 400
     -
   * - ``s_left_tready``, ``s_right_tready``, ``m_pix_tdata``, ``m_pix_tvalid``, ``m_pix_tlast``,
       ``m_pix_tuser``
     - ``clk_pix``
     -
     - 450
   * - ``m_desc_tready``
     - ``clk_fab``
     - 400
     -
   * - ``m_desc_tdata``, ``m_desc_tvalid``, ``m_desc_tlast``
     - ``clk_fab``
     -
     - 625
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_pix``
     - 500 in ``func``, 4,000 in ``shift``
     - 500 in ``func``, 4,000 in ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fab``
     - 625 in ``func``, 4,000 in ``shift``
     - 625 in ``func``, 4,000 in ``shift``
   * - ``scan_en``
     - ``clk_pix``
     - held low in ``func``, 4,000 in ``shift``
     -

The stream ports keep their functional budgets in mode ``shift``. Each path from ``rst_pix_n`` or
``rst_fab_n`` to a register is bounded to 1,000 ps, and the reset pins have no hold check.

Timing model
~~~~~~~~~~~~

The timing models describe mode ``func``, with ``test_mode`` low and ``scan_en`` free. They hold
setup and hold checks at the inputs, clock-to-output arcs at the outputs and the clock-tree path of
each clock, all from an ideal clock edge at the pin, with the extracted parasitics of the layout.
Your clock driver and its slew come on top. The figures below are those of a sharp clock edge (run
F34, ``dru.slow.lib`` and ``dru.fast.lib``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - clock-tree path, shortest to longest (ps)
     - latest input hold check after the edge, ``scan_en`` aside (ps)
   * - ``clk_pix``
     - slow
     - 230.4 to 273.1
     - 169.9
   * - ``clk_pix``
     - fast
     - 148.1 to 177.4
     - 125.3
   * - ``clk_fab``
     - slow
     - 121.7 to 130.2
     - 59.2
   * - ``clk_fab``
     - fast
     - 81.5 to 87.0
     - 52.4

The hold checks lie that long after the edge because the registers behind the inputs are clocked
through the block's tree. Balance your tree to the clock-tree path of the models, or your short
paths into the block will miss hold. The hold check of ``scan_en`` against ``clk_pix`` lies 162.8 ps
after the edge at the slow corner and 114.8 ps at the fast corner (see Scan).

The setup and hold checks carry the 5% derates of the block's constraints, but the clock-to-output
arcs do not. At the slow corner, ``m_pix_tdata[0]`` into 5 fF takes 454.9 ps in the model. The
layout timed in OpenROAD with the flow's constraints, whose driver on the clock pin adds 11.6 ps,
gives 474.7 ps without the derates and 498.4 ps with them (run F34, final DEF with the parasitics of
its views). Derate the block's output arcs as you derate your own cells.

``test_mode`` and ``m_pix_tdata[31:26]`` have no arc, and the reset pins have setup checks only.
``scan_en`` has setup and hold checks against both clocks, and the hand-off constraints of mode
``shift`` give it the budget of the chain inputs (see Scan). The bounds inside the descriptor FIFO
do not appear in the models, because those paths do not reach a port.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The flow's constraints of each mode compute the reference of their port budgets while they are
read, with a procedure of the sign-off installation that finds the register nearest the mean arrival.
The hand-off constraints are those constraints written out again by ``flow/handoff_sdc.tcl``
during ``make views``, one file for each mode and corner, with nothing sourced and no Tcl variable.
Each port delay is the budget plus or minus that register's clock arrival at the file's corner:
the late arrival for ``-max`` and the early one for ``-min``, added at inputs and taken off at
outputs, as the timer applies a reference pin. The header of each file names the register and its
arrivals. Clocks, case analysis, drivers, loads, derates and exceptions are copied unchanged.

Use the file of the corner that you time. The files leave both clocks ideal, so propagate them when
you time the block's netlist with its parasitics. Timed in that way in OpenROAD, on the final DEF of
run F34 with the parasitics of its views, the hand-off constraints gave the same slack as the flow's
constraints, port by port, within 1.52 ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup slack, flow's and hand-off constraints (ps)
     - worst hold slack, flow's and hand-off constraints (ps)
     - largest difference at a port (ps)
   * - ``func``, slow
     - 132.83, 132.83
     - 29.22, 29.22
     - 0.13
   * - ``func``, fast
     - 321.16, 322.68
     - 9.12, 9.12
     - 1.52
   * - ``shift``, slow
     - 654.90, 654.90
     - 29.22, 29.22
     - 0.13
   * - ``shift``, fast
     - 834.14, 834.14
     - 9.12, 9.12
     - 1.52

The differences come from the choice of the reference register alone. Several registers lie within a
fraction of a picosecond of the mean arrival. For ``clk_pix`` OpenROAD's run of that procedure picks
another of them than the one named in the file, so the ports of that clock all move by about the
same amount. The hand-off files give the inputs of ``clk_pix`` up to 1.52 ps more slack and its
outputs up to 1.52 ps less, most at the fast corner. For ``clk_fab`` both pick the same register,
and its ports differ by 0.04 ps at most. In mode ``func`` the worst setup slack lies inside the
block at the slow corner and on the path from ``scan_in[14]`` at the fast corner, which the
hand-off file gives 1.52 ps more. In mode ``shift`` it lies on a bounded path inside the descriptor
FIFO. The worst hold slack lies inside the block in both modes at both corners. Paths that do not
reach a port have the same slack under both files.

The flow's own timer applies the reference register differently at the outputs. It takes the
register's early arrival with common-path credit, which leaves the outputs less setup and hold slack
than the hand-off files give. The layout was therefore closed against output budgets that are
tighter than those in the files. Timed one corner a session with the flow's constraints and the
parasitics of the views, the outputs of F33 had up to 29.3 ps less slack on ``clk_pix`` and 6.8 ps
less on ``clk_fab`` at the slow corner, and up to 18.7 ps and 4.1 ps less at the fast corner, than
under the hand-off files in OpenROAD. At the inputs the two agree within 1.1 ps, except at
``s_left_tvalid`` and ``m_desc_tready``. At ``s_left_tvalid`` the flow's timer gives 14.7 ps less
hold slack at the slow corner and 7.2 ps less at the fast corner. Its shortest path there ends in
an AND-OR gate before the write pointer of the left skid buffer, which takes 15.3 ps in the flow's
timer and 29.1 ps in OpenROAD at the slow corner. At ``m_desc_tready`` the flow's timer gives 4.9 ps
and 1.9 ps less setup slack. At the slow corner its longest path there, into the read pointer of the
descriptor FIFO, runs through a gate of the same kind, which takes 50.9 ps in the flow's timer and
46.1 ps in OpenROAD. These figures are those of F33. The comparison was not repeated on F34,
because the flow's timer was not run on its views.

Resets
------

Each clock domain has its own active-low reset pin. Its assertion is asynchronous, and its release
is synchronized by two flops in its own domain, after which the logic behind it leaves reset
synchronously. Hold a reset pin low for at least 8 ns with both clocks running. The domains can be
reset together or alone, in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what you see at the ports
   * - ``rst_pix_n``
     - input, datapath, labeler and output units, and the write side of the descriptor FIFO
     - ``s_left_tready``, ``s_right_tready`` and ``m_pix_tvalid`` fall with the pin. The frame in
       flight is dropped without a trailer. A beat already on offer on ``m_desc_*`` is held until
       it is accepted, and up to three more beats of the FIFO, all from before the reset, can be
       offered in the three ``clk_fab`` cycles after the pin falls, each held until it is accepted.
   * - ``rst_fab_n``
     - read side of the descriptor FIFO and the ``m_desc_*`` register
     - ``m_desc_tvalid`` falls with the pin, and the beat on offer and the FIFO's contents are lost.
       Pixels go on until the output unit's record queue is nearly full, the descriptor builder
       holds the contexts of two frames, or the turnover waits for a closing scan whose descriptor
       the builder cannot take, and then the inputs stall. When the frames hold regions, this
       happens within the frame in flight or at its end, and when they hold none, after two or
       three more frames. Nothing else is lost, and the block resumes at the release.

Each side of the descriptor FIFO sees the other domain's reset pin through a two-stage synchronizer
on its own clock. Both FIFO sides therefore stay in reset until both pins are released and
synchronized, however the two resets overlap, and no sequencing is needed between them.

You can drive the ports from the first cycle after a release. ``s_left_tready`` and
``s_right_tready`` rise after the third ``clk_pix`` edge that follows the release of
``rst_pix_n``, two edges for the synchronizer and one for the ready register, so a beat that you
offer earlier waits and is taken then. The testbench raises ``s_left_tvalid`` in the first cycle
after the release in every run. After ``rst_pix_n`` the block waits for a header on ``s_left_*``,
and the right input for the start-of-frame beat whose frame tag matches that header, whatever the
skew between the sources (see Release 1.8).

An edge that meets the falling pin inside its setup window can still move one beat, because the
ready and valid outputs fall through logic alone.

Scan
----

The block has 16 scan chains of the kit's scan flops, stitched after placement by location. Each
flop's scan input takes the previous flop's inverted output, so a chain with an odd number of flops
delivers its pattern inverted (run F34, chain list of the clock-tree stage). The chains take in the
206 spare flops.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0, 2, 4, 5, 7, 9, 10, 12 and 14
     - ``clk_pix``
     - 1,282
     - ``scan_in[N]``, ``scan_out[N]``
   * - 1, 3, 6, 8, 11 and 13
     - ``clk_pix``
     - 1,281
     - ``scan_in[N]``, ``scan_out[N]``
   * - 15
     - ``clk_fab``
     - 162
     - ``scan_in[15]``, ``scan_out[15]``

To shift, hold ``test_mode`` and ``scan_en`` high, and run both clocks at up to 100 MHz, rising
together at the block's pins. The shift constraints give the tester 4,000 ps, 40% of the shift
period, on each side of a scan port.
``scan_en`` is the test enable of every clock gate, so in shift every gated register and macro
clock pin sees each clock edge. In a capture cycle, with ``scan_en`` low, the gates follow their
enables as in function. ``test_mode`` holds both reset synchronizers and the cross-domain copies
released, and it must be set before the clocks start and held for the whole test. The four reset
synchronizer flops are not scan flops. In mode ``func``, hold both pins low.

``scan_en`` changes twice in every pattern, low for the capture cycle and high again to shift. Each
change must reach the ``SE`` pins of the 19,386 scan flops and the test enables of the 242 clock
gates before the next clock edge, on which the flops and the gates' latches take it. The shift
constraints time it as an input of ``clk_pix``, like ``scan_in[14:0]``. It may change from the
``clk_pix`` edge at the block's registers (the mean arrival that every port budget counts from) up
to 4,000 ps after it. Counted from a rising edge at the clock pins, it reaches those pins at the
times below. Change it no earlier than the first figure after one edge, and early enough that it
settles the spacing before the next. Every figure carries the constraints' 5% derates, and the
earliest change and the spacing also carry the uncertainty of 8 ps for hold and 30 ps for setup.

.. list-table::
   :header-rows: 1

   * - corner
     - arrival at the scan flops (ps)
     - arrival at the clock gates (ps)
     - earliest change after an edge (ps)
     - spacing before the next edge (ps)
     - setup and hold slack under the shift constraints (ps)
   * - slow
     - 120.0 to 2,276.1
     - 204.5 to 2,272.1
     - 189.0
     - 2,143.6
     - 3,560.0 and 63.5
   * - fast
     - 60.7 to 1,083.2
     - 105.5 to 1,079.1
     - 132.1
     - 1,002.7
     - 4,811.0 and 27.2

At 100 MHz a pattern can therefore change ``scan_en`` from 189.0 ps to 7,856.4 ps after a clock edge
at the pins, a window that holds the shift budget at both corners. The latest arrivals are at the
labeler's group-state registers and at a clock gate of those groups. The spacing is set by clock
gates of the labeler at the end of a chain of 18 buffers, because a clock gate takes its edge ahead
of the registers that it clocks. The earliest arrivals are at the output unit's pixel registers, two
buffers from the pin, and at their clock gates. The least hold slack is at pixel registers behind
the same two buffers at both corners. The figures come from run F34, timed as
``make scan-enable-timing`` times it, with the parasitics of the F34 sign-off.

Shifting through all 16 chains of the final netlist of run F34 passed, with each chain shifting
exactly its length (own check ``check-scan`` on F34). The six chains of 1,281 flops have an odd
length, so they are the chains that invert.

Power
-----

The supply pins are 17 M9 shapes of each net, 1.6 um wide and running north to south over the core
(run F34, abstract):

.. list-table::
   :header-rows: 1

   * - net
     - straps in the core
     - ring
   * - ``VDD``
     - 15 straps at x = 14.248 um and every 12 um up to 182.248 um (left edges), y = 3.52 to 286.73 um
     - x = 0.28 and 191.548 um, y = 3.52 to 286.73 um
   * - ``VSS``
     - 15 straps at x = 8.248 um and every 12 um up to 176.248 um, y = 3.52 to 286.73 um
     - x = 2.88 and 188.948 um, y = 6.12 to 284.13 um

Connect every shape from above, through V9 to your power distribution, because M9 is obstructed
around them.

The block's goals are at most 77.0 mW on the testbench workload at the typical corner and at most 3%
static drop on each rail with ideal supplies at those pins. On that workload the block draws
46.15 mW (F34 sign-off), against 46.03 mW in release 1.7 (F33 sign-off) and 46.93 mW in release 1.6
(F29 sign-off). The spare flops take about 0.3 mW of it (see Spare cells). The sign-off's power
check splits it by group as follows (F34 sign-off, ``make power-table``):

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - clock network (buffers and clock gates)
     - 4.89
     - 10.6%
   * - registers
     - 7.32
     - 15.9%
   * - logic
     - 1.48
     - 3.2%
   * - macros, from their Liberty models
     - 11.46
     - 24.8%
   * - macros, fixed by the specification's limits
     - 21.00
     - 45.5%
   * - total
     - 46.15
     - 100.0%

The macros' figures are estimates (see Estimates and open items). The clock gates, their enables
and what each one stops are listed in the specification's Power section.

With ideal supplies at the pins, the static drop is 0.98% on ``VDD``, at the right-window register
file ``u_lrcheck.u_window.g_64x64.u_macro`` (84.046, 23.664 um), and 1.05% on ``VSS``, at the
``clk_pix`` leaf buffer ``clkbuf_leaf_7_clk_pix`` (145.368, 132.3 um) (F34 sign-off). In release 1.7
(F33 sign-off) the drops were 1.01% and 1.08%, and in release 1.6 (F29 sign-off) 1.28% and 1.03%.
The drops of the SoC grid and of the block add up. The block's 3% is its share of your drop budget,
so your grid from the bumps to the block's pins may drop your budget less 3%. If you take the
measured figures instead, your grid may drop your budget less 0.98% on ``VDD`` and less 1.05% on
``VSS``.

Spare cells
-----------

The layout carries 1,872 spare cells, 1,774 spares and 98 tie cells, in 98 clusters near the clear
points of a 20 um grid over the standard-cell rows. A cluster holds small logic gates, a buffer, a
delay cell, a clock gate and two scan flops on ``clk_pix``, and the five clusters nearest the
``clk_fab`` registers hold two more flops on that clock. Every logic cell lies within 21.2 um of a
spare of each kind (run F34, ``make spare-table``). The spares take 255.1 um2, 0.5% of the core (run
F34, ``make check-util``). The specification's Spare cells section, under Floorplan, gives the mix,
the grid and their reasons.

The spares have no function. Their inputs are held low by the cluster's tie cell and their outputs
are open, which a netlist check at your level will report (their names begin with ``spare_``). The
206 spare flops, 196 on ``clk_pix`` and 10 on ``clk_fab``, are sinks of the free clock trees and are
stitched into the scan chains, so they are counted among the registers under Clocks and in the chain
lengths under Scan. In function they draw about 0.3 mW of clock power with the leaf buffers that
reach them (specification, Spare cells). The other spares only leak, 0.2 uW by the leakage of the
typical Liberty (run F34, ``make spare-table``), which is negligible.

A later change of function can be made in the metal layers alone, with the spares (flow notes,
Metal-only changes). Such a change keeps every cell in its place, the power grid, the pins and the
outline, and so the grid of spares too. Your floorplan, pin connections and supply connections need
no change. The netlist, the parasitics and the timing do change, so each change comes with new
views, and you must time the block again with its timing models and hand-off constraints. A spare
flop that a change uses keeps its place on its chain, so the chain lengths stay, but it then
captures logic, so the test patterns must be made again after each change.

Estimates and open items
------------------------

These figures rest on estimates:

* The SRAM and register-file macros have typical timing views only. Each stands in for both
  corners with a 10% derate, so every slack on a path through a macro, and every arc of the timing
  model that passes one, is an estimate.
* The sign-off's power and drop take the macros' power from their typical-only Liberty models and
  add the specification's limits (3 mW for each 2048x39 macro, 2 mW for each 256-word macro, 1 mW
  for each register file).
* The sign-off's design-rule deck runs on 120 of the die's 600 windows, and it does not judge the
  markers in the rule families that stock ASAP7 blocks break too. On F34 it ran 258 rules on the
  sign-off's own draw and found no violation, with 52,270 such markers in 16 rules (F34 sign-off).
  A second draw (``signoff run signoff/dru.toml --only drc --seed 2``) on F34 found no violation
  either, with 54,890 such markers in 16 rules. The overlap of the two draws was not worked out, so
  at most 240 of the 600 windows were checked. The two draws on F33 found 52,796 and 56,576 such
  markers, each in 13 rules.

Every own check of the flow passes on F34: ``check-scan`` (16 of 16 chains), ``check-reset`` (0 of 7
control outputs unknown), ``check-rdc``, ``check-vt`` (2.3% SLVT of 79,499 cells), ``check-rc`` (6
of 6 layers), ``check-gr`` (126.1 ps at global routing against 131.5 ps extracted), ``check-stages``
(every loss within its stage margin), ``check-util`` and ``check-line-budget`` (8 of 8 cases). The
whole sign-off of F34 passed all 28 checks that applied to its run (F34 sign-off).

The line budget holds on every content. With two slots a label in the region table, rows of
one-pixel runs through the labels of one bank pair take one cycle a pixel, and with the alias
registers no lookup pauses the core. The directed worst rows give these line slots at ``W`` = 3,840
on the RTL of F34 (``make check-line-budget``), the same as in releases 1.6 and 1.7, each within the
5,140 cycles that a frame allows a line slot on average:

.. list-table::
   :header-rows: 1

   * - case
     - line slot (cycles)
   * - ``bank_lattice``
     - 4,130
   * - ``bank_cycle``
     - 3,870
   * - ``merge_stretch``
     - 4,382
   * - ``follow_stretch``
     - 3,874
   * - ``follow_chain``
     - 4,370
   * - ``follow_chain_long``
     - 4,128
   * - ``random_two``
     - 4,040
   * - ``random_eight``
     - 3,886

The starting utilization meets its target. The 69,675 cells of synthesis fill 52.0% of the core at
the start of placement, against a target of 52% within one point, and 56.1% after placement with
the spare cells (run F34, ``make check-util``).

Two mutants of the sign-off's draw in the control logic survive the testbench (F34 sign-off: 18 of
20 caught in the control logic, and 30 of 30 in the whole design with one more proved equivalent).
They are the closing scan's emit without its ``phase == RUN`` term (``rtl/dru_bitscan.sv``) and the
count of held contexts of the output unit without its ``context_count != 2'd2`` term
(``rtl/dru_output.sv``). Neither changes an output for any input after reset (testbench description,
Mutants that no input can show), so no test can catch them.
