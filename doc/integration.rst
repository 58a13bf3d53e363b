Llanes-DRU integration notes
============================

``dru`` is delivered as a flat hard block of 193.428 x 290.25 um on ASAP7. It holds about 78,300
standard cells besides fill and tap cells, 1,876 of them spare cells (run F25, cell report of the
final stage), and 11 SRAM macros. It takes its pixels on the 1.0 GHz clock ``clk_pix`` and sends its
descriptors on the 800 MHz clock ``clk_fab``. The function and the port protocols are given in the
specification and the interface description. This note gives what you need to place, connect, time
and test the block in the SoC.

Every figure below names the run that it comes from. Release 1.5 is the layout E1 on F25: release
1.4's final layout F25, changed in its signal metal with 178 of its spare cells (see Release 1.5).
Its views are committed in ``views/``. Run F25 is the layout of release 1.4, and its views, committed
in 4d82a27, stay in ``views/f25``. F25 was built with ``make final THREADS=6 ROUTE_THREADS=6`` from the
RTL and flow of commit ce8497c. Its ECO stage found nothing to repair, so the final layout is the
routed one. Run F23 is the layout of release 1.3. The first layout with spare cells, F24, held fewer
and smaller clusters and was replaced by F25 after review. E1 keeps every cell of F25 in its place,
its clock trees, pins, outline and supply grid, so the figures of F25 below for the outline, pins,
clocks, resets, scan chain lengths and spares hold for E1 unless stated.

Release 1.5
-----------

From release 1.5 a region whose bounding box touches the frame border is never flagged as a
speckle. Bit 116 of a region descriptor is set when the pixel count is below ``S`` and the box is
clear of every border: ``x_min > 0``, ``x_max < W-1``, ``y_min > 0`` and ``y_max < H-1``, with
``W``, ``H`` and ``S`` of the frame that the descriptor belongs to (interface description,
descriptor beats). Release 1.4 and earlier set the bit for every region below ``S``. Nothing else
changes at the ports: pixels, labels, the other descriptor fields, merge records, trailers, the
line time, the port timing budgets and the scan chains. A consumer that drops speckles keeps the
regions on the border from release 1.5 on. On the testbench's workload, 312 of 424 regions change
their flag, and on all cases of release 1.4's set 7,266 of 13,363 (runs/020-eco.rst).

E1 adds no cell, removes none and moves none, and changes only signal wires and vias on M1 to M7
(sign-off frozen check: 0 changes in ports, clock tree, placement, base layers, pins, pin order,
outline, M8, V7, V8 and M9). The abstract LEF is F25's byte for byte, so your floorplan, pin
connections and supply connections need no change. The netlist, the parasitics and the timing
models change: time the block again with E1's models. E1's sign-off gives +86.6 ps of setup slack
and +9.4 ps of hold slack, as F25's, and 46.89 mW on the patched workload. The changed path, from
the output unit's registers to the speckle bit's register, has +97.9 ps of setup slack at the slow
corner and +94.2 ps of hold slack at the fast corner (run E1, sign-off and ``make eco-path``).
The logic that the scan chains capture changes in the changed cone, so test patterns made for
release 1.4 must be made again. E1's timing models were not compared arc by arc with F25's, and the
clock-tree and port figures below are F25's.

Release 1.4
-----------

Release 1.4 changes no RTL. It lays out the synthesized netlist of release 1.3 again, byte for byte,
in the same outline with the same pins and supply straps, and adds 1,876 spare cells at placement,
so that a later change of function can be made in the metal layers alone (see Spare cells).
Synthesis gives 69,113 cells, 19,148 of them registers (synthesis report of the netlist that F23 and
F25 share). Release 1.3 added 94 clock gates to the 148 of release 1.2 to cut the power. They stop
the clock of every macro clock pin and of four large groups of registers that load on few cycles
(specification, Power). The core is sized for the specification's starting utilization of 52% with
the region-table, merger-table and merge-stack banks upright and their read pins at the foot
(specification, Floorplan). The function at the ports is unchanged, and the testbench workload still
takes 4,933 cycles a line (run F25, sign-off). The flow keeps the power grid of run D1 and takes the
layer capacitance fitted on run F17. The flow's own extraction gives F25 a setup slack of +80.0 ps
and a hold slack of +9.7 ps, and the sign-off's timing gives +86.6 ps and +9.4 ps. F23 had +63.4 ps
and +8.3 ps in the flow and +72.3 ps and +8.1 ps at sign-off. The whole sign-off of F25 passed.

Views
-----

``make views`` writes the views of F25 into ``build/dru/views``, and ``make eco-views`` those of E1
into ``build/dru/e1/views``. ``make release-views`` copies E1's abstract and timing models into
``views/``, and F25's stay in ``views/f25``. The sign-off compares those committed copies
with the ones in the build folder, so a committed view that no longer matches its layout fails it.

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
       ``func``, from the constraints without their input driver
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
Floorplan) derives both from the netlist. Release 1.4 keeps the outline, pins and supply shapes of
releases 1.2 and 1.3, and the abstract of F25 is that of F23 and F19 byte for byte. Against release
1.1 (181.494 x 272.43 um) the block is 11.934 um wider and 17.82 um taller, and its pins and supply
shapes have moved with the edges.

Every signal pin is a 24 x 84 nm shape at the die edge. The stream pins are on the west edge in the
stereo engine's order, and the clocks, resets and test pins on the south edge. The order is that of
release 1.1, spread over the longer edges (run F25, abstract).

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
own. On the final layout they lie between 2.6 ps before and 4.0 ps after the register mean at the
slow corner, and between 0.6 ps before and 6.0 ps after it at the fast corner (run F25, extracted
parasitics, clock latency report of the final stage).

The arrivals below are midway between the early and late arrival of every rising-edge register of
the clock, with extracted parasitics and a ``BUFx2_ASAP7_75t_R`` driving the clock pin, as the
interface description assumes (run F25, headers of the hand-off constraints and clock latency
report of the final stage). The registers include the 210 spare flops, 196 on ``clk_pix`` and 14 on
``clk_fab`` (see Spare cells).

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - corner
     - mean arrival (ps)
     - earliest to latest (ps)
     - spread (ps)
   * - ``clk_pix``
     - 19,190
     - slow
     - 260.7
     - 251.7 to 271.9
     - 20.2
   * - ``clk_pix``
     - 19,190
     - fast
     - 160.8
     - 154.5 to 167.2
     - 12.6
   * - ``clk_fab``
     - 168
     - slow
     - 149.7
     - 148.6 to 151.2
     - 2.6
   * - ``clk_fab``
     - 168
     - fast
     - 95.6
     - 94.3 to 96.6
     - 2.3

The spread is taken before the arrivals are rounded, so it can differ from their difference by
0.1 ps. The mean arrival of ``clk_pix`` is 26.2 ps earlier at the slow corner and 16.5 ps earlier
at the fast corner than in release 1.3 (run F23), and that of ``clk_fab`` is 7.4 ps and 4.5 ps
later, so a tree that you balanced to release 1.3 must be balanced again. The registers behind the
ports lie near the mean. At the slow corner the farthest of them is 6.9 ps from the mean
of ``clk_pix`` and 1.6 ps from that of ``clk_fab`` (run F25, sign-off).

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

The stream ports keep their functional budgets in mode ``shift``. Each path from ``rst_pix_n`` or
``rst_fab_n`` to a register is bounded to 1,000 ps, and the reset pins have no hold check.

Timing model
~~~~~~~~~~~~

The timing models describe mode ``func``, with ``test_mode`` low and ``scan_en`` free. They hold
setup and hold checks at the inputs, clock-to-output arcs at the outputs and the clock-tree path of
each clock, all from an ideal clock edge at the pin, with the extracted parasitics of the layout.
Your clock driver and its slew come on top. The figures below are those of a sharp clock edge (run
F25, ``dru.slow.lib`` and ``dru.fast.lib``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - clock-tree path, shortest to longest (ps)
     - latest input hold check after the edge (ps)
   * - ``clk_pix``
     - slow
     - 227.4 to 261.7
     - 149.8
   * - ``clk_pix``
     - fast
     - 142.3 to 163.2
     - 112.4
   * - ``clk_fab``
     - slow
     - 125.3 to 135.2
     - 69.2
   * - ``clk_fab``
     - fast
     - 83.7 to 90.2
     - 60.2

The hold checks lie that long after the edge because the registers behind the inputs are clocked
through the block's tree. Balance your tree to the clock-tree path of the models, or your short
paths into the block will miss hold.

The setup and hold checks carry the 5% derates of the block's constraints, but the clock-to-output
arcs do not. At the slow corner, ``m_pix_tdata[0]`` into 5 fF takes 463.6 ps in the model. The
layout timed in OpenROAD with the flow's constraints, whose driver on the clock pin adds 11.6 ps,
gives 483.6 ps without the derates and 507.7 ps with them (run F25). Derate the block's output arcs
as you derate your own cells.

``test_mode``, ``m_pix_tdata[31:26]`` and ``s_right_tdata[15:10]`` have no arc, and the reset pins
have setup checks only. The models that ``make views`` writes from commit 6acaabe on give
``scan_en`` setup and hold checks against both clocks, and the hand-off constraints of mode
``shift`` give it the budget of the chain inputs (see Scan). The models of release 1.5 in
``views/`` have no arc for it. The bounds inside the descriptor FIFO do not appear in the models,
because those paths do not reach a port.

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

Use the file of the corner that you time. Timed in OpenROAD on the final netlist of run F25 with the
parasitics of its views, the hand-off constraints gave the same slack as the flow's constraints,
port by port, within 1.5 ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup slack, flow's and hand-off constraints (ps)
     - worst hold slack, flow's and hand-off constraints (ps)
     - largest difference at a port (ps)
   * - ``func``, slow
     - 80.70, 80.70
     - 28.06, 28.06
     - 1.42
   * - ``func``, fast
     - 310.57, 311.04
     - 9.65, 9.65
     - 0.55
   * - ``shift``, slow
     - 828.75, 828.75
     - 28.06, 28.06
     - 0.11
   * - ``shift``, fast
     - 919.47, 919.47
     - 10.86, 10.86
     - 0.41

The differences come from the choice of the reference register alone. Several registers lie within
a fraction of a picosecond of the mean arrival, and OpenROAD's run of that procedure picks another
of them than the one named in the file, so the ports of each clock all move by about the same
amount. In mode ``shift`` OpenROAD sees no clock edge at the registers behind clock gates (flow
notes, Timing in shift mode) and takes the mean of ``clk_pix`` over the other 4,893 registers,
the 196 spare flops among them. In mode ``func`` the worst setup slack at the slow corner lies
inside the subpixel fitter under both files. At the fast corner it is on the path from
``m_pix_tready``, which the hand-off file gives 0.48 ps more. Paths that do not reach a port have
the same slack under both files.

The flow's own timer applies the reference register differently at the outputs. It takes the
register's early arrival with common-path credit, which leaves the outputs less setup and hold
slack than the hand-off files give. The layout was therefore closed against output budgets that
are tighter than those in the files. At the inputs the two agree exactly. On run F16 the outputs
had up to 27.8 ps less on ``clk_pix`` and 6.8 ps less on ``clk_fab`` at the slow corner, and up to
16.0 ps and 3.9 ps less at the fast corner. That comparison was repeated on none of F19, F23 and
F25, so these figures are F16's.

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
skew between the sources. Number the frames in sequence and put bits 5:0 of the frame number on
bits 15:10 of every right beat of the frame (interface description, Input pixels and Ordering).

An edge that meets the falling pin inside its setup window can still move one beat, because the
ready and valid outputs fall through logic alone.

Scan
----

The block has 16 scan chains of the kit's scan flops, stitched after placement by location. Each
flop's scan input takes the previous flop's inverted output, so a chain with an odd number of flops
delivers its pattern inverted (run F25, chain list of the clock-tree stage). The chains take in the
210 spare flops, so each is 12 to 14 flops longer than in release 1.3.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0, 1, 3 to 6, 8 to 11, 13 and 14
     - ``clk_pix``
     - 1,279
     - ``scan_in[N]``, ``scan_out[N]``
   * - 2, 7 and 12
     - ``clk_pix``
     - 1,280
     - ``scan_in[N]``, ``scan_out[N]``
   * - 15
     - ``clk_fab``
     - 166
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
change must reach the ``SE`` pins of the 19,365 scan flops and the test enables of the 242 clock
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
     - 103.1 to 1,461.2
     - 180.1 to 1,467.7
     - 225.0
     - 1,369.4
     - 4,323.7 and 34.2
   * - fast
     - 52.9 to 723.4
     - 93.3 to 729.7
     - 153.1
     - 671.8
     - 5,137.2 and 11.3

At 100 MHz a pattern can therefore change ``scan_en`` from 225.0 ps to 8,630.6 ps after a clock
edge at the pins, a window that holds the shift budget at both corners. The latest arrivals are at
the record registers of the output unit and their clock gates, at the end of a chain of 14 buffers.
The earliest are at the output unit's pixel registers, two buffers from the pin, which also keep
the least hold slack. The figures come from the development layout of release 1.6, built with
``make final THREADS=6 ROUTE_THREADS=6`` from commit e5d56ee while the input unit was being
changed, and timed by ``make scan-enable-timing`` at commit 6acaabe with the parasitics of a sign-off
run on that layout.

Shifting through all 16 chains of the final netlist of run F25 passed, with each chain shifting
exactly its length (own check ``check-scan`` on F25). The 12 chains of odd length, all but 2, 7, 12
and 15, invert, where only chains 3 and 11 did in release 1.3. Patterns made for release 1.3 must
therefore be made again.

Power
-----

On the testbench workload the block draws 46.89 mW at the typical corner (run F25, sign-off),
against 46.27 mW in release 1.3 (run F23) and the goal of at most 77.0 mW. The spare flops take
about 0.3 mW of it (see Spare cells). The sign-off's power check splits it by group as follows
(run F25, ``make power-table``):

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - clock network (buffers and clock gates)
     - 5.61
     - 12.0%
   * - registers
     - 7.30
     - 15.6%
   * - logic
     - 1.51
     - 3.2%
   * - macros, from their Liberty models
     - 11.46
     - 24.4%
   * - macros, fixed by the specification's limits
     - 21.00
     - 44.8%
   * - total
     - 46.89
     - 100.0%

The macros' figures are estimates (see Estimates and open items). The clock gates of release 1.3,
their enables and what each one stops are listed in the specification's Power section. The
sign-off's own synthesis of the RTL gives 69,102 cells and 19,148 registers (run F25).

The supply pins are 17 M9 shapes of each net, 1.6 um wide and running north to south over the core
(run F25, abstract):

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

With ideal supplies at those pins, the static drop is 1.68% on ``VDD``, at the ``clk_pix`` leaf
buffer ``clkbuf_leaf_31_clk_pix`` (91.098, 26.19 um), and 1.05% on ``VSS``, at the ``clk_pix`` leaf
buffer ``clkbuf_leaf_3_clk_pix`` (145.368, 85.86 um). The specification's limit is 3% for each rail
(run F25, sign-off). In F23 the drops were 1.36% and 1.06%. The drops of the SoC grid and of the
block add up. The block's 3% is its share of your drop budget, so your grid from the bumps to the
block's pins may drop your budget less 3%. If you take the measured figures instead, your grid may
drop your budget less 1.68% on ``VDD`` and less 1.05% on ``VSS``.

Spare cells
-----------

The layout carries 1,876 spare cells, 1,778 spares and 98 tie cells, in 98 clusters near the clear
points of a 20 um grid over the standard-cell rows (run F25, final netlist). A cluster holds small
logic gates, a buffer, a delay cell, a clock gate and two scan flops on ``clk_pix``, and the seven
clusters nearest the ``clk_fab`` registers hold two more flops on that clock. The spares take
256.6 um2, 0.5% of the core, and raise the placed utilization from 55.5% in release 1.3 (run F23) to
56.0% (run F25, ``make check-util``). The specification's Spare cells section, under Floorplan,
gives the mix, the grid and their reasons.

The spares have no function. Their inputs are held low by the cluster's tie cell and their outputs
are open, which a netlist check at your level will report (their names begin with ``spare_``). The
210 spare flops, 196 on ``clk_pix`` and 14 on ``clk_fab``, are sinks of the free clock trees and are
stitched into the scan chains, so they are counted among the registers under Clocks and in the chain
lengths under Scan. In function they draw about 0.3 mW of clock power with the leaf buffers that
reach them (specification, Spare cells), 0.25 mW of it in the flops alone (run F25, the sign-off's
power of each instance). The other spares only leak, about 0.2 uW at the typical corner in the same
run, which is negligible.

A later change of function can be made in the metal layers alone, with the spares (flow notes,
Metal-only changes). Such a change keeps every cell in its place, the power grid, the pins and the
outline, and so the grid of spares too. Your floorplan, pin connections and supply connections need
no change. The netlist, the parasitics and the timing do change, so each change comes with new
views, and you must time the block again with its timing models and hand-off constraints. A spare
flop that a change uses keeps its place on its chain, so the chain lengths stay, but it then
captures logic, so the test patterns must be made again after each change.

In E1 (release 1.5) 178 of the logic spares in 27 clusters of the north-west of the core form the
border rule, and their outputs are on nets. The other 1,600 spares, every spare flop and every
spare clock gate among them, are as in F25 (runs/tables/e1-spares.rst, ``make spare-table``). The
nearest free NAND, AOI21, OAI21 and XNOR spares now lie up to 89 to 99 um from the logic at the west
edge.

Estimates and open items
------------------------

These figures rest on estimates:

* The SRAM and register-file macros have typical timing views only. Each stands in for both
  corners with a 10% derate, so every slack on a path through a macro, and every arc of the timing
  model that passes one, is an estimate.
* The power and the drop take the macros' power from their typical-only Liberty models and add the
  specification's limits (3 mW for each 2048x39 macro, 2 mW for each 256-word macro, 1 mW for each
  register file).
* The sign-off's deck runs on 120 of the die's 600 windows, and it does not judge the markers in
  the rule families that stock ASAP7 blocks break too. On F25 it passed on the sign-off's own draw
  with no other marker and 53,166 such markers in 16 rules (51,281 in 15 rules on F23). No further
  draw was made on F25, so the other 480 windows were not checked.

The line budget, which was open in release 1.0, now holds on every content. With two slots a label
in the region table, rows of one-pixel runs through the labels of one bank pair take one cycle a
pixel, and with the alias registers no lookup pauses the core. The directed worst rows give these
line slots at ``W`` = 3,840 on the RTL of releases 1.1 to 1.4 (``make check-line-budget``, run again
beside F25), each within the 5,140 cycles that a frame allows a line slot on average:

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

The starting utilization, which was open in release 1.1, meets its target. The 69,113 cells of
synthesis fill 51.8% of the core at the start of placement, against a target of 52% within one
point, and 56.0% after placement with the spare cells (run F25, ``make check-util``).

Three mutants of the sign-off's draw survive the testbench (run F25, 29 of 30 caught in the whole
design and 18 of 20 in the control logic). They are the closing scan's emit, the above-left patch
of ``rtl/dru_label_decide.sv`` (``patch_above_left`` held at 0) and the count of held contexts of
the output unit, which the sign-off of F23 had set aside by its own rule. None of the three changes
an output for any input after reset (testbench description, Mutants that no input can show), so no
test can catch them. Every own check passed on F25 as well, and no item is open in its views beyond
the estimates above.
