Llanes-DRU flow
===============

The flow takes the RTL of ``dru`` to a routed and extracted layout on ASAP7, and from it to the
hand-off views. Each stage is a make target that reads the database of the stage before it, so you
can rerun any stage alone. A stage reruns only when the content of its inputs changes, which
includes the settings of its own group in ``flow/config.tcl``. The tools description (section
Steps) names the tool that runs each step.

.. list-table::
   :header-rows: 1

   * - target
     - scripts
     - what it does
   * - ``setup``
     - ``flow/setup.py``
     - writes the technology set-up from the installed kit
   * - ``synth``
     - synthesis script in ``tools/``
     - maps the RTL to LVT and RVT cells at the slow corner
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl``
     - outline, macros, pins, taps, power grid, and scan flops in place of the plain flops
   * - ``place``
     - ``flow/place.tcl``, ``flow/spares.tcl``
     - timing-driven placement, spare cells, repair of slew and load, legalization
   * - ``cts``
     - ``flow/scan_stitch.tcl``, ``flow/cts.tcl``
     - scan chains, port buffers, clock trees, setup and hold repair
   * - ``route``
     - ``flow/route.tcl``
     - global routing, repair on the global routes, antennas, fill, detailed routing
   * - ``eco``
     - ``flow/eco.tcl``
     - extraction, and repair of what misses the stage's margins, or the routed layout kept as it is
   * - ``final``
     - ``flow/final.tcl``
     - final DEF, netlist and GDS, extraction and timing at both corners, worst paths and clock
       latencies
   * - ``views``
     - ``flow/views.tcl``, ``flow/handoff_sdc.tcl``
     - hand-off views (see the integration notes)
   * - ``scan-enable-timing``
     - ``flow/scan_enable_timing.tcl``
     - arrival and slack of ``scan_en`` at the scan flops and clock gates in mode ``shift``, at both
       corners (see Timing in shift mode)

The settings are in ``flow/config.tcl``, grouped by stage, each unusual value with its reason. The
constraints of the two modes are in ``constraints/``.

Technology set-up
-----------------

``make setup`` runs ``flow/setup.py``, which reads the ASAP7 platform of the installed flow and
writes run-time copies of the views it needs, with the lists below, into ``build/dru/setup``
(``setup.tcl`` for the stages, ``setup.json`` for the checks). It never edits the kit, and its
lists only narrow what the kit offers. Its copies differ from the kit's files in three places, each
with its reason in the script. M8 and M9 get the resistance of the extraction rules, which the
kit's wire values leave out. The signal layers get the fitted capacitance below. The copy of the
128x64 register-file LEF has narrower supply strips, because the kit's strips stand in line with
the signal pins and left 552 router violations on the first full route (run R1).

.. list-table::
   :header-rows: 1

   * - item
     - what the set-up gives
     - reason
   * - corner libraries
     - slow SS 0.63 V 100 C, fast FF 0.77 V 0 C, and typical TT 0.70 V 25 C, each as 15 Liberty files
       (five families in LVT, RVT and SLVT)
     - synthesis and setup repair run at the slow corner, hold repair at the fast one. No stage
       reads the typical corner
   * - macro libraries
     - the typical view of each of the five SRAM and register-file masters, read at every corner
     - the kit has no other. The constraints derate them by 10% instead of the cells' 5%
   * - don't-use, every stage
     - ``DFFHQx4_*`` and ``DFFLQx4_*``, ``DFFLQN*``, and the kit's smallest drives ``*x1p*``
       and ``*xp*``, except the four ``HB*xp67`` delay cells
     - the first two have no scan twin, the design has no falling-edge flop, and the kit bars the
       smallest drives for congestion
   * - don't-use, synthesis
     - also ``SDF*``, ``ICG*``, ``DHL*``, ``DLL*``, ``HB*``
     - scan flops, clock gates and delay cells come from later steps or from the RTL's wrappers
   * - clock-tree cells
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` in LVT, with ``BUFx16f`` at the root
     - the clock-tree stage gives the tree builder these alone (``-buf_list``)
   * - hold cells
     - ``BUFx2`` and ``HB1xp67`` to ``HB4xp67`` in RVT
     - the delay cells are barred until hold repair, after the clock tree and on the global routes
   * - scan flops
     - ``DFFHQNx1``, ``x2`` and ``x3`` are swapped for ``SDFHx1``, ``x2`` and ``x3``
     - each plain flop has a scan twin of the same drive
   * - routing layers
     - signals on M2 to M7, clock nets on M4 to M7, the supply grid on M8 and M9, pins on M4 at the
       west edge and M5 at the south edge
     - the specification reserves M8 and M9 for the grid
   * - threshold voltage
     - synthesis maps to LVT and RVT only. SLVT is barred through placement and can be taken by
       timing repair from the clock-tree stage on
     - the specification allows at most 32% SLVT cells. Run F16 used 2.1% of 81,642 cells
       (``make check-vt``)

In run F16 the kit offered 606 cells, of which the set-up barred 192 in every stage and 184 in
synthesis.

Fitted layer RC
---------------

On the global routes, the flow estimates each wire's capacitance from its length on each layer.
The set-up carries a capacitance for each signal layer, fitted so that the median of the estimate
over OpenRCX's extraction is 1 on that layer, and the fit in ``flow/setup.py`` is the one taken on
the routed layout of run F26. Resistance stays the kit's.
``flow/check_rc.py`` (``make check-rc``) compares the two layer by layer on the nets of 10 um or
more, by the layer that carries most of each net, and holds each median to the specification's 0.95
to 1.05. When a layer misses, it prints and writes a new fit.

.. list-table::
   :header-rows: 1

   * - layer
     - kit value (fF/um)
     - fit of F17 (fF/um)
     - fit of F26 (fF/um)
     - median estimate / extracted, fit of F17 on F26
     - fit of F26 on F34
   * - M2
     - 0.1845
     - 0.1937
     - 0.1926
     - 1.000
     - 0.964
   * - M3
     - 0.1540
     - 0.1482
     - 0.1489
     - 0.994
     - 0.988
   * - M4
     - 0.1894
     - 0.1713
     - 0.1726
     - 0.990
     - 0.990
   * - M5
     - 0.1716
     - 0.1362
     - 0.1419
     - 0.969
     - 1.007
   * - M6
     - 0.1761
     - 0.1374
     - 0.1539
     - **0.944**
     - 1.046
   * - M7
     - 0.1470
     - 0.1339
     - 0.1315
     - 1.018
     - 1.041

The first fit was made on run F4, where the kit's values put the estimate of M6 wires at 1.20 times
their extracted capacitance. After the RTL with the exact lookup and the grid of run D1, F13 read
1.089 on M5 and 1.096 on M7, and its fit served F14 and F16 within 3.2% of 1. In the outline of
release 1.2, F17 read M6 at 1.070 with that fit, and the fit of F17 went into the set-up. It held
every layer within 0.95 to 1.05 up to F25 (0.968 to 1.022 on F25). On F26, the first layout of release 1.6, it read M6 at 0.944, and the
fit of F26 went into the set-up. On F34, the layout of release 1.8, the check compared 9,793 signal
nets, left out 1,121 clock nets and passed on all six layers, within 4.6% of 1 (F33, the layout of
release 1.7: within 2.0%, and F29 of release 1.6: within 3.2%). M6 read 1.046, 0.004 inside the
bound.

Placement and the clock-tree stage have no layers to go by, so they give every signal wire one
value. It is 20.4 ohm/um and 0.163 fF/um, read off the routed layout of F10 with each net weighted
by the square of its length, and kept since. The kit's single value (32.3 ohm/um, 0.1733 fF/um) is
a mean over all layers, and it put up to 100 ps too much on the long nets, which route on M5 to
M7. Over the nets of F18 the kit's value reads 1.132 times the extracted capacitance, and the
placement value 1.062 times (F16: 1.093 and 1.026).

The second correlation target is the setup slack at global routing against extraction, within
25 ps (``make check-gr``). F18 read 67.2 ps after the repair on the global routes and 84.5 ps
extracted, 17.3 ps apart (F16: 8.0 ps). F34 read 126.1 ps and 131.5 ps, and F33 63.9 ps and
63.1 ps. F32 read 76.4 ps and 102.3 ps, 25.9 ps apart, and failed the check on its worst path, from
``m_pix_tready`` to ``u_output.pix_stored``, where the global routes put 55.8 ps of wire delay on a
39-load net that extraction gave much less. That difference was not traced further, because F32 was
superseded.

Stage margins
-------------

Each stage keeps a setup margin that covers what the next stage loses. The margins are set in
``flow/config.tcl``, each with its reason, and ``flow/check_stages.py`` (``make check-stages``)
holds each margin against the loss. A stage starts before its own repair and ends after it. The
loss is how far the next stage starts below the end of this one, so a negative loss is a gain.

The flow as it stands was run as F34, from the RTL of commit c386174 and the flow of commit
dd676ef, with six threads in every stage (``THREADS=6 ROUTE_THREADS=6``). The table gives its worst
setup slack in ps at the slow corner. The placement stage has no setup repair, so its figure is one
before repair.

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - start
     - end
     - loss to the next stage
   * - synthesis
     - 80
     - -857.1
     - -857.1
     - -799.0
   * - placement
     - 90
     - -58.1
     - -58.1
     - 9.5
   * - clock tree
     - 30, and 10 of hold
     - -67.6
     - 59.1
     - 18.9
   * - global route
     - 25
     - 40.2
     - 126.1
     - -5.4
   * - ECO, extracted
     - 5, and 2 of hold
     - 131.5
     - 131.5
     -

The synthesis figure is the synthesis tool's own estimate with ideal clocks and fan-out wires,
before any repair. The tool reports -937.1 ps with the 80 ps margin counted into the
uncertainty, and the table takes the margin back out. Hold after extraction was +9.1 ps.
Synthesis gives 69,675 cells, 19,184 of them registers.

After the spare cells, the placement stage moves each clock gate to the middle of the clock pins
that it drives, where the tree builder would move it, so that the enable wire that the gate will
have is timed and repaired in placement. The 98 spare gates drive nothing and stay. On F30, before
this step, the placer had left the clock gate of region-table bank 3 beside the logic that drives
its enable, and the tree builder moved it 102 um to the bank. The enable's ``OAI21x1`` then drove
24.4 fF in place of 4.9 fF, and the path to the bank's ``ce_in`` started the clock-tree stage at
-267.0 ps, a loss of 125.3 ps against the placement margin of 90 ps. With the step, the same
netlist (F31) lost 31.5 ps there, F33 15.4 ps and F34 9.5 ps.

Before the clock tree is built, the clock-tree stage buffers every net of more than 64 loads
(``cts(max_fanout)``). Without that bound, on F26, a select of the region table's location lookup
with 128 loads, driven from 20 um east of them, was estimated at 20.2 fF of wire in placement and
27.5 fF on the global routes, where its far pin saw a slew of 383 ps. The path through it fell
from +63.0 ps at the end of the clock-tree stage to -18.2 ps on the global routes, a loss of
79.4 ps against the stage's 30 ps. With the bound, F28 lost 6.7 ps there and F29 0.1 ps.

On F18 the worst paths of synthesis with ideal clocks ended in the bypass of the merger table
(``u_labeler.g_table[0].u_table.g_bypass.pass_mask``), behind nets of more than 20 loads that are
buffered only in layout. With the wires, clock tree and port buffers of a layout estimated,
synthesis missed the 1,000 ps clock by 62 ps.

Timing-driven placement weights the nets by slack but leaves the netlist to the clock-tree stage
(``-keep_resize_below_overflow 0``). The placer's own passes of sizing and buffering, at overflows of
0.3 and 0.18, mended different paths on every draw: one netlist placed at -8.4 ps in F16 and at
-134.5 ps in F15, and three draws of one floorplan spread over 112 ps. Without them three draws
spread over 5 to 10 ps, so the placement figure judges a floorplan (record 017). Placement of F18
ended at -241.4 ps on one net, from ``u_labeler.u_regions.f_op[25]`` to the address pins of region
bank 2 at the top of the band, through a chain of slew buffers. The next path read -134.4 ps. The
clock-tree stage's repair took the design to +48.7 ps, and the margins covered every loss
(``make check-stages``, 4 of 4 stages). The clock-tree loss of F17 equalled its margin, 30.0 ps,
on the location-bit select of the region table, whose 111 loads route longer than placement
estimates them.

The placement margin is sized for the port paths, which can lose the most at the clock tree. In
F13 the worst endpoint at the start of the clock-tree stage was ``u_output.pix_stored[6]``, which
``m_pix_tready`` reaches. In F14 it was ``u_subpixel.s2_product[22]``, inside the block, 13.3 ps
below the end of placement. In F16 it was ``u_output.out_marks[0]``, the register that drives
``m_pix_tuser`` and the endpoint of the worst path of placement, 42.6 ps below the end of placement.
In F18 the clock-tree stage started 11.1 ps below the end of placement.
Behind the tree a port's budget counts from the late arrival at the reference register and is
captured at an early arrival with no common-path credit. That costs 10% of the mean latency (26 ps
of the 260.2 ps that the tree of F16 had when it was built) and up to the 30 ps skew bound, and the
port buffer that the tree stage adds takes more (about 33 ps in run F11, which was not measured
again on F16).

Run F10 is the last layout of the earlier flow, with 50 ps at placement, the kit's wire values
before routing, ideal clocks without slew at placement and no ECO stage. Its table stays here for
comparison, because no later run used that flow:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - start
     - end
     - loss to the next stage
   * - synthesis
     - 80
     - -1,022.0
     - -1,022.0
     - -1,049.5
   * - placement
     - 50
     - 27.5
     - 27.5
     - 9.8
   * - clock tree
     - 30, and 10 of hold
     - 17.7
     - 46.1
     - -11.1
   * - global route
     - 25
     - 57.2
     - 61.8
     - -5.6
   * - extracted
     -
     - 67.4
     - 67.4
     -

In F10 the synthesis figure was kept as the synthesis tool reported it, and the first figure to
judge is the one at placement. Hold after extraction was +8.3 ps.

ECO stage
~~~~~~~~~

The ECO stage runs between detailed routing and the final stage. It extracts the routed layout,
times each corner on its own parasitics, and repairs what misses 5 ps of setup, 2 ps of hold, or
any slew, capacitance or fan-out limit. The changed cells are legalized with every other cell
locked, the nets whose pins changed are routed again, and the layout is extracted once more. The
repair is kept only if the router left no violation and no unrouted net, and no slack fell below
the lower of its old value and the margin. Otherwise the routed layout goes on unchanged.
``eco/eco.rpt`` gives the decision and the slack before and after at both corners.

On F34 the ECO stage found 119 pins over the slew limit with the test controls free of case
analysis, the worst 8.2% over its limit. It resized 9 cells, added 5 buffers and 46 hold cells and
routed 113 nets again with no router violation, so the repair was kept. No pin was over its limit
after it. One of the resized cells is a buffer that the hold repair made a delay cell, on the path
from ``scan_in[14]`` that then sets the setup slack at the fast corner. Its report:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS before and after (ps)
     - hold WNS before and after (ps)
   * - slow
     - 131.5, 131.5
     - 29.2, 29.2
   * - fast
     - 334.4, 324.6
     - 9.1, 9.1

F16, F18 and F25 had nothing to repair, F26 had 7 pins over the slew limit, F28 930, F29 548, 514
of them scan-enable pins on the ``scan_en`` tree, and F33 495. A trial on the
routed layout of F10, with the margins raised to 90 ps of setup and 12 ps of hold, added 2,557 hold
cells and one buffer and resized 26 cells, with no router violation.

Metal-only changes
------------------

From release 1.4 a change of function is made in the metal layers of a released layout, with the
spare cells that the plan's Spare cells section describes. Such a change starts from the release's
final database, which you rebuild rather than copy. Clone the release commit and run ``make final``
at the thread counts that the release record gives (``THREADS=6 ROUTE_THREADS=6`` for release
1.4), with the router version that the tools description names. The stages repeat exactly at fixed
thread counts, and the synthesized netlist and the final DEF then equal the release's byte for
byte. The final stage's log prints the sha256 of each file it writes, and the release record gives
the sums of the release.

The change holds the base layers and the grid:

* every cell and its place, fill and decap cells included, so no cell is added, removed, moved,
  resized or given another threshold voltage;
* the rails on M1 and M2, the M8 and M9 straps and ring, and the via stacks of the grid;
* the pins, the outline and the rows.

It may change signal wires and vias on M1 to M7. No signal layer is held, because the router
moves the wires of neighbouring nets, clock nets included, when it routes the changed nets again.
Nothing else of the layout changes, so the clock trees keep their cells and places.

Find the spares by name and state. A logic spare or spare clock gate is free while its output is
on no net, and a spare flop while its ``D`` is on its cluster's tie net (``spare_3_5_low``), since
its output always drives the next link of its chain. Take the free spare of each kind nearest to
the cells of the change. Once used, a spare's output carries a net, or its flop's ``D`` leaves the
tie net, so the same query no longer offers it, and no list has to be kept. ``make spare-table``
lists used and free spares apart on any layout (``SPARE_DEF=``), and gives the distance from the
logic to the nearest free spare of each kind. It stops on a spare that is neither, such as a flop
whose ``D`` is on no net. The change clears
dont_touch on each spare that it uses and on the tie nets that it takes pins off, and sets it again
on those tie nets afterwards, so that a later repair cannot buffer them.

A spare clock gate serves the two flops of its own cluster. Its ``CLK`` moves from the tie to the
leaf net of the clock tree that feeds those flops, its ``SE`` to ``scan_en`` (else the flops stop in
shift and break their chain), and the flops' ``CLK`` to its ``GCLK``. The gate adds about 33 ps of
latency at the slow corner and 16 ps at the fast one, which the chain links into the flops must
take as hold, with the cluster's delay cell where they fall short. Sinks that move behind the gate
change the clock tree, so the change's ``[frozen]`` table lists the gate and its flops under
``except`` for ``clock_tree``. A wider new register runs on the free clock with a select ahead of
each ``D``.

``flow/metal_eco.tcl`` runs a change on a copy of the final database. It reads the database,
extracts and times it, and starts an incremental global route. The change script (``ECO_CHANGE``)
then takes its spares with ``free_spares`` and ``take_spare``, connects them, and names every net
whose pins it changed with ``touch``. The runner destroys the wires of those nets, ends the
incremental route, runs the detailed router and checks the antennas, and writes the database and
DEF into its own folder. It stops on any router or antenna violation and on any cell that was
added, removed, moved or resized, and the fill stays as it is. A net that breaks an antenna rule
can only be routed again, because a diode is a new cell. Run the final stage on the changed
database in a folder of its own, never in the base's final folder, whose DEF is the start of the
``[frozen]`` check. An RTL or test change is applied to a copy of the sources as a patch, and the
change's sign-off configuration holds the same limits, its own targets and a ``[frozen]`` table
against the base DEF:

.. code-block:: toml

   [frozen]
   start = "build/dru/final/dru.def"
   keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
   layers = ["M8", "V7", "V8", "M9"]

The base layers check compares the cells, their places and the fill, not the metal, so the grid
above M7 is held by naming its layers, which carry no signal wire. The rails on M1 and M2 and the
grid's via stacks below M8 share their layers with signal wires and cannot be named. They rest on
the router leaving the supply nets alone and on the sign-off's grid and drop checks.

``make metal-eco-trial`` tries the procedure on the final layout with ``flow/eco_trial.tcl``,
which puts a pair of spare inverters ahead of a register with room in both checks, and then runs
the sign-off's frozen check with the table above on the result. On F25, the layout of release 1.4,
the two inverters of cluster (0, 8) went ahead of ``u_output.beat_valid``, about 9 um away, and four
nets were routed again with no router or antenna violation in 28 s. The frozen check passed all 11
items, with no change in the ports, clock tree, placement, base layers, pins, pin order, outline or
the layers M8, V7, V8 and M9. The register's setup slack fell from 432.2 ps to 396.9 ps, and the
router moved no other wire. The same trial on F24 gave the same result.

Timing in shift mode
--------------------

In mode ``shift`` both clocks run at 100 MHz and ``test_mode`` is held at 1. ``scan_en`` is an
input of ``clk_pix`` with the budget of the chain inputs, at most 4,000 ps and at least 0 after the
edge at the register nearest the mean arrival. Each change of it, to capture and back to shift, is
then timed at the ``SE`` pins of the 19,386 scan flops and the 242 clock gates that it reaches
(F34), and the functional paths are timed at 100 MHz too. Earlier releases held ``scan_en`` at 1 in
this mode, so no check covered a change of it.

``make scan-enable-timing`` reports those changes with ``flow/scan_enable_timing.tcl``, one corner a
session. It reads the final database with the final stage's parasitics, or with a sign-off run's
when ``SCAN_ENABLE_RUN`` names the run's folder, as ``make signoff`` does. Under the shift
constraints it gives the worst setup and hold slack at those pins and the worst slack of the mode,
and it fails on a negative slack at a ``scan_en`` pin. It then times ``scan_en`` from a clock edge at
the block's pins with no delay outside, as a tester places it, and gives the earliest and latest
arrival at the scan flops and at the clock gates, the time before the next edge by which
``scan_en`` must settle (the period less the worst setup slack), and the time after an edge from
which it may change (the worst hold slack). Its log lines begin with ``scan enable:``, and
``build/dru/scan_enable`` holds the path behind each figure. The integration notes (section Scan)
give the figures.

No stage of the flow repairs a ``scan_en`` path, because the stages read the functional
constraints, which hold ``scan_en`` at 0. The ECO stage frees it for the slew, capacitance and
fan-out checks alone. The hold slack at the scan flops therefore rests on the depth of the
``scan_en`` tree. On F34, with the sign-off's parasitics, the least hold slack at the fast corner
is 27.2 ps, at a pixel register of the output unit two buffers from the pin
(``u_output.g_pixel[61].word[5]``). On F33 the nearest flop, also in the output unit, kept 18.8 ps.
On the development layout of release 1.6 (``make final THREADS=6 ROUTE_THREADS=6`` from commit
e5d56ee, with the change of the input unit then in progress) the nearest flop, behind a clock gate
of the output unit, was two buffers from the pin and kept 11.3 ps.

On that layout, with the sign-off's parasitics, the flow's timer gives 618.9 ps of setup slack in
mode ``shift`` at the slow corner, OpenROAD 619.6 ps and the sign-off 619.6 ps, all on the
descriptor FIFO path into ``u_desc_cdc.out_word[105]`` under its 1,000 ps bound. With ``scan_en``
held at 1, as before, OpenROAD read 814.9 ps on the same layout, because it dropped that path. The
kit's clock gates give the clock pin two arcs to ``GCLK``, one for both edges and one for the
falling edge under the condition ``ENA + !ENA * SE``. With ``SE`` held at 1 the condition is true,
OpenROAD then takes the conditional arc alone, and no rising edge reaches the registers behind the
gates. A free ``scan_en`` leaves the condition open, and both arcs count. The flow's timer sees the
gated registers either way, and read 618.9 ps with ``scan_en`` held too. If you cross-check a mode
in OpenROAD, hold no clock gate's ``SE`` at 1.

Taking the flow to another block
--------------------------------

Most of the set-up, the stage scripts and the checks hold nothing of this design. What does is in
a few places, which you change for the next block:

* The design name in the Makefile.
* In ``flow/setup.py``, the list of macros, and the narrowing of the 128x64 register-file view,
  which you drop or repeat for the masters that the new block uses.
* In ``flow/config.tcl``, the design and top module names, the utilization and aspect of the
  outline (and the frozen core size once its RTL is frozen), the strips, channels and halo of the
  floorplan, the strap pitch and pairing of the grid, and the split of the scan chains between the
  clocks.
* ``flow/floorplan.tcl`` places this block's macros and pins from its data flow, by macro master
  and port name. The new block needs its own placement there. The grid script takes its pitches
  from the settings.
* The constraints of each mode, and the sign-off configuration with its limits.

Keep the rest, and judge it on the first routed run of the new block:

* the corners, the don't-use lists, the clock-tree and hold cells, the routing layers and the
  threshold-voltage rule,
* the fitted layer capacitance, until ``make check-rc`` shows a layer outside 0.95 to 1.05 on the
  new block's wiring. It then writes the new fit for the set-up,
* the stage margins, until ``make check-stages`` shows a loss that a margin does not cover. Note
  that the 80 ps of synthesis was sized for a 250 um die and the scan multiplexer of every flop,
* the wire values and the 40 ps clock slew of placement, which were read off this block's routed
  layout (run F10), until ``make check-stages`` shows a placement loss above its margin,
* the skew bound of 30 ps and the clock wires estimated on M5, which follow from the port
  registers' limit of the sign-off and the routed tree of this block,
* the views and the hand-off constraints. The generator of the hand-off constraints stops on a
  port budget that gives neither ``-max`` nor ``-min``, so write each budget as two commands, as
  the constraints of this block do.
