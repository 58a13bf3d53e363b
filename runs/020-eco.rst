Metal-only ECO of release 1.5
=============================

Release 1.5 changes the function of the speckle bit (bit 116 of a region descriptor) on release
1.4's routed layout F25, with spare cells and signal metal alone. A region whose bounding box
touches the frame border is never a speckle, whatever its pixel count (specification, Regions,
closing and the label pool). The layout is E1 on F25. This record covers the change, the cone and
its map onto the spares, the router session, the five maps that were laid out, the review, and the
sign-off of E1 beside that of F25 at the same commit.

The change
----------

The patched RTL gives the speckle bit as

.. code-block:: systemverilog

   on_border = x_min == 0 || x_max == W - 1 || y_min == 0 || y_max == H - 1;
   speckle   = count < S && !on_border;

with ``W``, ``H`` and ``S`` of the frame that the descriptor belongs to: from the oldest kept frame,
or from the live configuration when no frame is kept, exactly as ``S`` was selected before. Nothing
else changes. Release 1.4's RTL, scripts, testbench and limits stay as they are. The RTL, model,
testbench and case changes are one patch, ``eco/border_speckle.patch``, that ``make eco-source``
applies to a copy in ``build/dru/e1/src``, whose cases it then generates again from the patched
model. The ECO has its own sign-off configuration, ``signoff/dru_eco.toml``, which includes the
specification's limits unchanged and the settings that both configurations share
(``signoff/dru.common.toml``).

``make final THREADS=6 ROUTE_THREADS=6`` from an empty build folder rebuilt F25 byte for byte
before the change (the sums of record 019):

.. code-block:: text

   dbaedd376cc7c3b010645a1edabc0edc8f683dfb30833cb0ca8d143f21c0a3fc  build/dru/final/dru.def
   9cd4ae3780deef1926fa19274c205cf33e307a020b83524b26a033801a34344f  build/dru/final/dru.v

Bench and cases
---------------

The patch adds directed cases to the copy's bench: regions below ``S`` on each of the four borders
and in each corner (not speckles), the same regions one pixel inside each border (speckles), a
region that spans the frame, frames of other sizes with an odd width among them, two frames back
to back with other ``W``, ``H`` and ``S`` while the first frame's descriptors are queued, and
``border_context`` (design review R66), which holds an interior region of a frame of five rows in
the output unit until the next frame reaches its flush line. The patched bench passed all 12 of its
runs on the patched RTL in E1's sign-off (``bench`` 16 of 16, below), and the patched model's
self-test passed 480 of 480 (``python3 model/test_model.py`` in the copy).

Release 1.4's bench on the patched RTL (``make eco-compare``) fails 11 of its 12 runs, each at a
region that the change alters. Run 7 (``wide_checkerboard``) passes, because none of its regions
below ``S`` touches a border. ``eco/compare_cases.py`` then compares every case's descriptors
under both models and finds that they differ exactly in the speckle bit of regions below ``S``
whose box touches a border, and nowhere else:

.. code-block:: text

   locked bench: run  1 BENCH FAIL m_desc beat 0 of kind 0 (frame 0): got 0 2000000023ee00000028e28800001002, expected 0 2010000023ee00000028e28800001002
   locked bench: run  7 BENCH PASS
   locked bench: 11 of 12 runs failed, logs in build/dru/e1/locked
   compare_cases: 32 cases of tests/cases against build/dru/e1/src/tests/cases
   case                  regions  changed     left    right      top   bottom
   workload                  424      312        0        2      149      163
   all                     13363     7266       59       38     5648     1861
   compare_cases: a region on two borders counts under both
   compare_cases: not in the original set, not compared: border_context, border_queue, border_speckle
   bench log build/dru/e1/locked/run_07.log: pass, and its cases hold no changed region
   compare_cases: PASS, 7266 changed regions, every one a region below S on the border, and nothing else differs

Each failing run's first mismatch is bit 116 of a region on a border (``bench log`` lines of the
same output name the region and its border).

The cone
--------

Synthesis of the patched RTL with the release's settings (``make eco-synth``) gives 68,954 cells,
19,148 of them registers, and 25,116.5 um2 (F25's netlist: 69,113 cells). The input cone of the
speckle bit's register grows from 90 to 206 cells and reads 96 more registers: the 48 box bits of
the held descriptor and the 48 bits of ``W`` and ``H`` of the kept frame and of the configuration
(``eco/cone_count.py`` on both netlists). The patch adds no register.

The change on the layout takes the border term into the AND-OR cell ``_111247_`` (``AO222x2``)
that drives ``beat_data[116]``. Of its inputs whose fan-in holds the pixel count, the second input
of the third product (``C2``, 546.3 ps of setup slack in F25) takes it, not the compare itself
(``C1``, 296.0 ps). The selects of ``W`` and ``H`` are F25's own nets that select ``S``:
``_027369_`` (an ``OR2x6``, high when either bit of ``context_count`` is high) and ``_027370_``
(an ``INVx8``, high when neither is), which drove 41 loads each and now drive 65.

The cone alone (``eco/border_cone.sv``) was synthesized onto the spare kinds with the 24 selects
instantiated (``make eco-plan``). Against the spares that the map took:

.. list-table::
   :header-rows: 1

   * - gate of the cone
     - gates
     - built from spares
     - spares used
   * - ``AO22x1`` select
     - 24
     - 24 ``AO22x1``
     - select 24
   * - ``XNOR2x1``
     - 41
     - 24 ``XNOR2x1``; 17 as ``OAI21x1`` (a, b, ``NAND2x1`` (a, b))
     - xnor 24, oai 17, nand 17
   * - ``XOR2x1``
     - 1
     - 1 ``XOR2x1``
     - xor 1
   * - ``NAND2x1``
     - 46
     - 27 ``NAND2x1``; 17 as ``AOI21x1`` with ``B`` on the tie; 2 as ``OAI21x1`` with ``A2`` on
       the tie
     - nand 27, aoi 17, oai 2
   * - ``NOR2x1``
     - 18
     - 18 ``NOR2x1``
     - nor 18
   * - ``INVx2``
     - 25
     - 24 ``INVx2``; 1 as ``NOR2x1`` with joined inputs
     - inv 24, nor 1
   * - ``AOI21x1``
     - 3
     - 3 ``AOI21x1``
     - aoi 3
   * - ``OAI21x1``
     - 3
     - 3 ``OAI21x1``
     - oai 3
   * - total
     - 161
     -
     - 178

The 178 spares lie in 27 of the 98 clusters, those of the grid's columns 0 to 4 and rows 5 to 13
(grid points from x = 16.5 to 96.5 um and y = 119.7 to 279.7 um), around the configuration
registers (near x = 18 um, y = 124 to 158 um) and the AND-OR cell (at 17.9, 180.9 um). By cluster (``spare_COLUMN_ROW``):

.. list-table::
   :header-rows: 1

   * - clusters
     - spares used in each
   * - 1_8
     - 11
   * - 0_8, 0_9, 1_9, 1_10, 2_8
     - 10
   * - 0_7, 0_11, 1_7, 2_7
     - 9
   * - 0_6, 0_10, 2_9
     - 8
   * - 0_12, 1_6, 1_12, 3_9
     - 7
   * - 3_8
     - 6
   * - 1_11, 3_7
     - 5
   * - 1_13, 2_6
     - 4
   * - 0_5, 0_13, 1_5, 3_6, 4_9
     - 1

The map (``eco/spare_map.py``) placed the gates from the output back and then moved and swapped
them in ten sweeps, to 8,521 um of cone nets with the longest at 87 um. Its estimate for the patch
path at the slow corner before routing was +149 ps against a budget of 770 ps from the registers'
outputs to the AND-OR cell's input. Its delays only rank placements (R68): the router session gave
+35.1 ps on the global routes before detailed routing.

.. code-block:: text

   spare map: sweep 1, 54 gates moved, 10267 um of cone nets, longest 112 um, estimated worst slack 22 ps before it
   spare map: sweep 10, 0 gates moved, 8521 um of cone nets, longest 87 um, estimated worst slack 149 ps before it
   spare map: 178 spares in 27 clusters for 161 gates

Router session
--------------

``make eco-layout`` (``flow/metal_eco.tcl`` at six threads, with ``eco/border_speckle.tcl`` as the
change) read F25's final database, reconnected the spares, destroyed the wires of every touched
net, routed them globally in incremental mode and then in detail, and wrote the ECO's database,
DEF, netlist and GDS in 1 minute 10 seconds, of which the detailed route took 3.2 s:

.. code-block:: text

   metal eco: before, setup WNS 80.0 ps, hold WNS 9.7 ps
   border eco: speckle term _111247_/C1, setup slack 296.0 ps
   border eco: speckle term _111247_/C2, setup slack 546.3 ps
   border eco: _111247_/C2 takes the border gate, its net _061490_ feeds the cone
   border eco: 304 nets touched, 177 created
   border eco: before routing, setup slack 35.1 ps at _111247_/C2
   metal eco: detailed route done, 0 DRC violations
   metal eco: 0 antenna violations
   metal eco: every cell kept in place
   metal eco: after, setup WNS 78.8 ps, hold WNS 9.7 ps
   border eco: after routing, setup slack 84.8 ps and hold slack 96.7 ps at _111247_/C2
   metal eco: 0 slew and 0 capacitance violations

The DEF's sum is 447d0b1d10564b7083e223d24e9fa3f312ae113e8b1ce6e4b0b6b0ffe4f7d36c, the same as in
the earlier build of this map. The router touched 304 nets (a comparison of the nets of F25's and
E1's DEF). 178 are new: the 177 of the plan and ``border_speckle_kept``, which now joins the
cone's output to ``C2``. 126 existing nets gained or lost a pin: the outputs of the 96 registers
that the cone reads, the two selects, ``_061490_``, which left ``C2`` and now feeds the cone, and
the tie nets of the 27 clusters. The router moved the wires of ten neighbours as well, whose pins
are unchanged: ``_010932_``, ``_017252_``, ``_019909_``, ``_027843_``, ``_058166_``, ``_058208_``,
``_061300_``, ``_069161_``, ``net20832`` and ``net20839``. The sign-off's frozen check counts the 314.

.. image:: img/final-e1.png
   :width: 320

.. image:: img/e1-eco.png
   :width: 480

The second picture (``make eco-map``) marks the nets that E1 added or changed and the spares that it
uses, over F25's cells.

Five maps
---------

Each map was laid out and timed in the router session; only the last was signed off.

.. list-table::
   :header-rows: 1

   * - map
     - what it did
     - patch path before detailed routing (ps)
     - after routing (ps)
   * - 1
     - cone synthesized for area with its own select from ``context_count``, the decrement
       ``W - 1`` behind the select, gates placed from the inputs forward
     - -883
     - -705
   * - 2
     - F25's own selects, the increment ``x_max + 1`` before the compare, gates placed from the
       output back, sweeps on wire length
     - -288
     - -219
   * - 3
     - the carry-free test ``W + ~x_max = 0``, eight gates deep
     - -34.8
     - +27.4
   * - 4
     - nets weighed by the slack of their paths
     - +0.1
     - +74.8, but seven pins at 321 to 334 ps of slew against 320 ps at the slow corner
   * - 5 (E1)
     - nets over 60 um cost steeply, swaps of gates of one build between clusters, weights that
       only grow
     - +35.1
     - +84.8, no slew or load over its limit

Map 4's layout passed timing, equivalence, the frozen check and LVS in a partial sign-off, and
failed its electrical check: nets of 100 to 123 um from register outputs and spares of unit drive.
The runner now stops on any slew or load over its limit and deletes its outputs. Map 5 was judged
in a partial sign-off first (frozen 11 of 11, equiv 6 of 6, electrical 13 of 13, slack 39 of 39,
lvs 7 of 7) before the whole run below.

Review
------

A fresh reading of the change's specification text, the patch, the cases, the spare map and the
timing estimate, before E1 was signed off, gave R66 to R70 (design review). R66 added the case
``border_context``, which copies of the patched RTL that take ``W`` and ``H``, or ``S``, from the
newest kept frame fail at beat 10. R67 corrected the budget in the specification, R68 states the
map's optimism, R69 bounded ``nets_rerouted``, and R70 put the thread count into the layout's
stamp.

Sign-off
--------

The whole sign-off of E1, ``signoff run signoff/dru_eco.toml -j 8 --record`` at commit f12adb2,
took 63 minutes. The working tree held this record, ``flow/patch_path.tcl`` and its make target,
none of which the sign-off reads. Beside it, at the same commit and from the same build folder, the
base configuration ``signoff run signoff/dru.toml -j 6`` judged F25 again and gave SIGNOFF PASS
with all 24 figures of release 1.4's record matched, in 78 minutes. Excerpts of E1's run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 727 s
   PASS  slack        39 of 39 items passed, 807 s
     setup/func/SS 0.086554 ns (at least 0), u_input.iss_left[51]$_DFFE_PP_/QN to u_subpixel.s1_part0[16]$_DFF_P_/D
     hold/func/FF 0.009367 ns (at least 0), spare_1_7_pix_flop_0/QN to u_labeler.u_regions.g_loc[5].group_loc[12]$_DFFE_PP_/SI
   PASS  electrical   13 of 13 items passed, 781 s
     slew/func/SS 0 pins over; worst _083651_/Y 0.2664 ns (at most 0.32)
   PASS  frozen       11 of 11 items passed, 837 s
     ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
     layer/M8, layer/V7, layer/V8, layer/M9: 0 changes
   PASS  lvs          7 of 7 items passed, 1169 s
   PASS  bench        16 of 16 items passed, 2161 s
   PASS  rtl          6 of 6 items passed, 2166 s
   PASS  power        4 of 4 items passed, 2369 s
     total 46.89 mW on the run case=workload, mode func, corner TT
   PASS  routing      6 of 6 items passed, 2666 s
   PASS  ir           2 of 2 items passed, 2799 s
     drop/VDD 1.6763 % (at most 3), 11.7 mV at clkbuf_leaf_31_clk_pix (91.098, 26.19)
     drop/VSS 1.0461 % (at most 3), 7.32 mV at clkbuf_leaf_3_clk_pix (145.368, 85.86)
   PASS  gatesim      24 of 24 items passed, 2819 s
   PASS  drc          3 of 3 items passed, 3703 s
     note: the deck ran on 120 of the die's 600 windows; --seed draws others
     note: 53520 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3802 s
     all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        8 of 8 items passed, 0 s
     bench_line_cycles 4933 (at most 5144); die_area_um2 56142 (at most 56250); power_mw 46.89 (at most 77)
     cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each); nets_rerouted 314 (at most 314)
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dru-eco: 30 passed; not applicable: antenna, levels, faults, record

The bench and the gate-level runs are the patched bench's 12 runs, the power is that of the patched
workload, and ``rtl`` and ``equiv`` prove E1's netlist against the patched RTL and its synthesis.
The survivors of the draw are 30, 93 and 108, the same mutants as in F25's sign-off, at the
patched copy's line numbers, each argued in the testbench description. The 22 figures of E1 stand
in runs/signoff.csv under ``dru-eco``.

The own checks on E1 (``make eco-checks THREADS=4``) all passed: ``check-scan`` 16 of 16 chains
with the spare flops as they are, ``check-reset`` 0 of 7, ``check-rdc``, ``check-vt`` 1.2% of
78,327 cells, ``check-rc`` 6 of 6, ``check-gr`` 74.4 ps at global route against 78.8 ps extracted
(-4.4 ps), ``check-stages`` 4 of 4, ``check-util`` 51.8% at the start and 57.3% placed, and
``check-line-budget`` 8 of 8 on the patched RTL. ``check-stages`` and the start of ``check-util``
read the base flow's stages and synthesis, since E1 adds no stage before its router session, and
the placed figure counts every cell of the final DEF but fill and decap, as it does on F25's final
DEF. ``make eco-equiv`` proved E1's netlist equal to the patched RTL with ``scan_en`` at 0
(EQUIVALENT, 11 macros compared at their pins), and ``make eco-compare`` gave the comparison above.

Patch path and worst paths
--------------------------

``make eco-path`` times E1 and F25 with each sign-off's parasitics, one corner a session, through
``_111247_/C2`` to ``u_output.beat_data[116]/D``:

.. list-table::
   :header-rows: 1

   * - path
     - F25 (ps)
     - E1 (ps)
   * - patch path, setup at SS
     - +548.5
     - +97.9
   * - patch path, hold at SS
     - +153.5
     - +214.3
   * - patch path, setup at FF
     - +748.5
     - +539.5
   * - patch path, hold at FF
     - +64.8
     - +94.2
   * - block, setup at SS (sign-off)
     - +86.554, ``u_input.iss_left[51]`` to ``u_subpixel.s1_part0[16]``
     - the same
   * - block, hold at FF (sign-off)
     - +9.448, ``u_labeler.u_regions.g_queue[19].entry[12]`` to ``g_queue[31].entry[1]``
       (scan link)
     - +9.367, ``spare_1_7_pix_flop_0`` to ``u_labeler.u_regions.g_loc[5].group_loc[12]``
       (scan link; +9.5 in F25)

E1's patch path at SS starts at ``u_output.context_count[0]`` and runs through the two selects
(``OR2x6`` and ``INVx8``, 65 loads each, 161.9 ps and 139.0 ps of slew), the ``AO22x1`` of
cluster 2_6 (114.8 ps), seven gates of the cone and the AND-OR cell, against a required time of
1,220.6 ps. The slack is 13.1 ps above the router session's +84.8 ps on its own extraction, and
62.8 ps above its estimate on the global routes (+35.1 ps). The block's worst setup path is F25's,
and the worst hold path moved by 0.1 ps to a scan link 0.08 ps below F25's worst.

Against F25
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - F25, release 1.4
     - E1 on F25, release 1.5
   * - setup WNS (ps): router session, extracted; sign-off
     - +80.0; +86.6
     - +78.8; +86.6
   * - hold WNS (ps): extracted; sign-off
     - +9.7; +9.45
     - +9.7; +9.37
   * - setup TNS (ps), hold TNS (ps)
     - 0, 0
     - 0, 0
   * - power on the workload (TT); energy
     - 46.89 mW; 3,407.8 nJ
     - 46.89 mW; 3,408.1 nJ (the patched workload)
   * - clock and register power (TT)
     - 5.61 mW, 7.30 mW
     - 5.62 mW, 7.30 mW
   * - static drop VDD, VSS
     - 1.68%, 1.05%
     - 1.68%, 1.05%
   * - cells at synthesis (sign-off's count)
     - 69,113 (69,102)
     - 68,954 (68,943), the patched RTL
   * - cells in the layout; spares used
     - 78,327; 0 of 1,778
     - 78,327; 178 of 1,778
   * - wire length routed; vias
     - 556,266 um
     - 564,395 um (+8,129 um); 894,809 vias
   * - router violations; DRC
     - 0; 0 (53,166 stock markers, 120 of 600 windows)
     - 0; 0 (53,520 stock markers, the same 120 windows)
   * - run time: layout; sign-off
     - 2.9 min from placement; 78 min at 6 threads beside E1's (51 min alone at 8 in record 019)
     - 80 s for ``make eco-layout`` (32 s router session, 28 s GDS, 18 s picture); 63 min at 8
       threads

The markers in the rules that stock blocks break rose by 354: a comparison of the two runs' marker
lists finds 377 new ones (291 ``V5.M6.AUX.2``, 52 ``M4.S.5``, 34 ``M5.S.5``) and 23 gone (all
``V5.M6.AUX.2``), every new one at x = 15.6 to 93.6 um and y = 128.8 to 250.3 um, where E1's wires
run. No marker in a judged rule appeared. The energy and the power of E1 belong to the patched
workload, whose descriptors differ in bit 116.

The spares after the change
---------------------------

``make spare-table SPARE_DEF=build/dru/e1/layout/dru.def SPARE_DIR=build/dru/e1/spares LAYOUT="E1 on
F25"`` lists used and free spares separately (runs/tables/e1-spares.rst, generated by
``flow/spare_table.py``). A logic spare is used when its output is on a net, a flop when its ``D``
is off its tie. E1 uses 178 and leaves 1,600 free. No spare flop, clock gate, buffer, delay cell or
``TIEHIx1`` is used. The largest distance from a logic cell to a free spare of each kind:

.. list-table::
   :header-rows: 1

   * - kind
     - used, free
     - worst distance in F25 (um)
     - worst distance in E1, to a free spare (um)
   * - inverter
     - 24, 172
     - 20.5
     - 32.1
   * - NAND, NOR
     - 44, 152; 19, 177
     - 20.5, 20.0
     - 89.0, 38.9
   * - AOI21, OAI21
     - 20, 78; 22, 76
     - 20.6, 20.5
     - 89.7, 89.4
   * - select, ``AO22x1``
     - 24, 172
     - 20.1
     - 59.7
   * - XOR, XNOR
     - 1, 97; 24, 74
     - 20.8, 20.8
     - 29.9, 99.3
   * - buffer, delay, ``TIEHIx1``, clock gate, flops
     - none used
     - unchanged
     - unchanged

The worst distances now lie at the west edge between y = 169 and 200 um, where E1 took the
clusters' NAND, AOI21, OAI21, XNOR and select spares. A second change there would take spares up to
about 100 um away, or new cells in an all-layer change.

What was not run
----------------

* The deck ran on the sign-off's own draw of 120 of the die's 600 windows in each run, and on a
  second draw on E1 (below). How far the draws overlap was not worked out, so at most 240 of E1's
  600 windows were checked.
* No other mutant draw (``--seed``) was made on E1.
* Release 1.4's bench was run on the patched RTL only, not on E1's netlist. The patched bench ran on
  E1's netlist in the sign-off's gate-level check.
* E1's timing models were not compared arc by arc with F25's, and the clock-tree and port figures
  of the integration notes were not measured again on E1. The frozen check holds the clock tree,
  the pins and the abstract, and the LEF is F25's byte for byte.
* No test patterns were generated for E1, as for no earlier layout, though the change alters the
  logic that the chains capture.
* The electrical and slack checks judge the patch path with the rest. ``make eco-path`` reads it
  with the router's timer on the sign-off's parasitics, which is no sign-off check.

Release run
-----------

Release 1.5 is commit eb423d8, which adds this record and the documents to f12adb2 and changes no
input of either sign-off. ``signoff run signoff/dru_eco.toml --release -j 4`` at eb423d8, in the
project folder with the build of f12adb2 and beside the runs below, took 104 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       11 of 11 items passed, 626 s
   PASS  power        4 of 4 items passed, 2231 s
   PASS  slack        39 of 39 items passed, 2588 s
   PASS  bench        16 of 16 items passed, 2684 s
   PASS  drc          3 of 3 items passed, 5998 s
   PASS  mutants      2 of 2 items passed, 6264 s
     all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dru-eco: 31 passed; not applicable: antenna, levels, faults

Its draw left the survivors 30, 93 and 108, as the recorded run did.

A second draw of the deck's windows on E1, ``signoff run signoff/dru_eco.toml --only drc --seed 2
-j 4``, passed 3 of 3 items in 42 minutes: no marker in a judged rule, 56,186 markers in 13 rules
that stock blocks break too.

Clean clone and CI
------------------

``make signoff THREADS=6 ROUTE_THREADS=6 SIGNOFF_THREADS=6`` in a clean clone of eb423d8, outside
the project folder, with an empty build folder, exited 0 after 167 minutes, beside the release run
and CI. It rebuilt F25 and E1 byte for byte (the sums above, and 447d0b1d for E1's DEF, 16a74b3e
for the patched synthesis and 0f8007d8 for the spare plan), and both sign-offs gave SIGNOFF PASS
with all 24 items of each record matched. Every own check passed on both layouts, and the
comparison, the equivalence and the path report gave the figures above:

.. code-block:: text

   SIGNOFF PASS dru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dru-eco: 30 passed; not applicable: lock, antenna, levels, faults
   ci: summary
     signoff    passed                                   73:07
     check-scan ... check-line-budget passed (9 of 9)
     eco-signoff passed                                   71:53
     eco-check-scan ... eco-check-line-budget passed (9 of 9)
     eco-compare passed                                   0:18
     eco-equiv  passed                                   1:03
     eco-path   passed                                   0:21
   ci: total 155:06
   23 passed, 0 failed
   patch path: slow setup slack 97.9 ps through _111247_/C2 to u_output.beat_data[116]$_DFFE_PP_/D
   patch path: fast hold slack 94.2 ps through _111247_/C2 to u_output.beat_data[116]$_DFFE_PP_/D

The summary's 18 own-check lines are cut to their names here.

``bash .ci/run`` in a clean clone of eb423d8 outside the project folder, with an empty build folder
and ``env -i HOME=$(mktemp -d) PATH=$PATH``, passed 9 of 9 steps in 26 minutes beside the runs
above, among them ``eco-bench``, which applies the patch to a copy and runs the patched bench
(2 minutes 33 seconds):

.. code-block:: text

   ci: summary
     function   passed                                   9:32
     model      passed                                   0:46
     flow       passed                                   1:52
     rdc        passed                                   0:22
     equiv      passed                                   1:09
     early      passed                                   9:46
     check      passed                                   0:10
     check-util passed                                   0:03
     eco-bench  passed                                   2:33
   ci: total 26:13
   9 passed, 0 failed

Outside the project folder there is no locked copy to compare, so the clone's ``lock`` check reads
N/A. In the project folder both sign-offs passed it.
