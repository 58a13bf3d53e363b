Release layout
==============

Run F14 is the layout of commit d7e0b6d: the RTL with the exact lookup and packed merge records
(record 014), the flow with its ECO stage and routed wire values before routing (records 011 and
012), the grid of record 013 and the layer capacitance fitted to run F13. It took three layouts to
get there.

F12, F13 and F14
----------------

A first trial, T1, laid out commit 11935c5 (the exact lookup before the review's fixes, with packed
records) on the flow and grid of F10 in a worktree of that commit: +68.3 ps extracted setup, +9.5 ps
hold, no router violation, 54.5% of the frozen core. Its partial sign-off passed placement,
structure, grid, crossings, lvs, equiv, rtl, macros, electrical, parasitics, slack, corners and
routing, and failed ``power`` and ``ir``, because the workload run on the netlist used the
testbench of that commit, which still read one merge record a beat:

.. code-block:: text

   ERROR power        0 of 1 items passed, 943 s
        error run: the workload case=workload fails on the final netlist: BENCH FAIL case workload:
        17683 labeled pixels not covered by their region, meta.txt gives 0

It showed that the new RTL closes timing in the frozen outline, and that the sign-off needs the
testbench with packed records (commit f9efefc) beside that RTL.

F12 (commit 5ca07d3) was the new RTL on F10's grid. It routed without a violation at +112.4 ps of
extracted setup and +8.8 ps of hold, and the sign-off's checks that ran before it was stopped
passed (placement, size, structure, grid, design, crossings, lvs, equiv, rebuilt). It was stopped
when the grid of record 013 was ready.

F13 (commit 2ef5126) added that grid: +127.6 ps and +8.9 ps, no router violation, and every own
check passed but two. ``check-util`` failed as listed (55.2% of the frozen core), and ``check-rc``
failed on two layers:

.. code-block:: text

   check-rc: M5      2741        66%          1.089  FAIL
   check-rc: M7       802        59%          1.096  FAIL
   check-rc: FAIL layers with the median estimate/extraction in 0.95 to 1.05: 4 of 6 (not M5, M7)

The capacitance of the technology set-up had been fitted on run F4, whose RTL, grid and density
were older. The fit was taken again from F13's extraction (commit d7e0b6d), which moved M5 from
0.161 to 0.143 fF/um and M7 from 0.157 to 0.137 fF/um, and F14 was built with it. Its sign-off was
stopped for F14.

.. list-table::
   :header-rows: 1

   * - figure
     - F12
     - F13
     - F14
   * - setup WNS: placement, tree, global route, after repair, extracted (ps)
     - +12.6, +37.9, +31.8, +116.8, +112.4
     - +12.6, +37.9, +31.8, +122.9, +127.6
     - -12.9, +26.2, +32.3, +120.2, +124.8
   * - hold WNS, extracted (ps)
     - +8.8
     - +8.9
     - +8.0
   * - layer RC, layers within 0.95 to 1.05
     -
     - 4 of 6
     - 6 of 6
   * - router violations
     - 0
     - 0
     - 0
   * - design area (um2)
     - 25,517
     - 25,518
     - 25,644

The placement figure of F14 is negative because placement runs no timing repair. The stage margins
judge what the next stage loses before its own repair: the tree's first timing of F14 read -26.2 ps,
13.3 ps below placement, within the placement margin of 90 ps (``check-stages``, 4 of 4).

Worst paths of F14
------------------

From ``final/worst_paths_slow.rpt`` and ``worst_paths_fast.rpt`` (extracted parasitics):

.. code-block:: text

   setup, slow corner: slack +124.8 ps (MET)
     from  u_labeler.g_table[0].u_table.g_128x64.u_macro, clock at 269.9 ps
     to    u_labeler.c_value[2]$_DFFE_PP_, clock at 220.8 ps
     data  791.0 ps in 13 steps; the largest:
            239.8 ps  u_labeler.g_table[0].u_table.g_128x64.u_macro/rdata_out[21] (fakeregfile_128x64)
             79.6 ps  _093524_/Y (AO222x2_ASAP7_75t_R)
             76.9 ps  _071003_/Y (AO32x1_ASAP7_75t_R)
   hold, fast corner: slack +8.0 ps (MET)
     from  u_labeler.g_turn_free[27].bits[0]$_DFF_P_, clock at 134.5 ps
     to    u_labeler.parity[883]$_DFFE_PP_, clock at 162.9 ps
     data  36.9 ps in 2 steps; the largest:
             36.8 ps  u_labeler.g_turn_free[27].bits[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

The setup path is the merger-table read into the lookup's lane select, whose macro view is
typical-only, so its slack is an estimate. The hold path is a scan neighbour: the closing scan's copy
of the free bits shifts into a label state.

.. image:: img/final-f14.png
   :width: 300

Sign-off of F14
---------------

``signoff run signoff/dru.toml -j 8 --record`` on F14, from a checkout of commit d7e0b6d with the
views of ``make release-views``, took 52 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed
     setup/func/SS pass 0.1245 ns (at least 0), u_labeler.g_table[0].u_table.g_128x64.u_macro/rdata_out[21] to u_labeler.c_value[2]$_DFFE_PP_/D
     hold: worst 0.008293 ns at FF
   PASS  ir           2 of 2 items passed
     drop/VDD pass 1.6264 % (at most 3), 11.4 mV at u_lrcheck.u_window.g_64x64.u_macro (72.112, 23.664)
     drop/VSS pass 1.5841 % (at most 3), 11.1 mV at u_lrcheck.u_window.g_64x64.u_macro (72.112, 23.664)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 43390 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
     all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  power        4 of 4 items passed
     total pass 78.99 mW on the run case=workload, mode func, corner TT
   PASS  rebuilt      3 of 3 items passed
   PASS  goals        2 of 2 items passed
     bench_line_cycles pass 4952 (at most 5144)
     die_area_um2 pass 49444 (at most 49445)
   SIGNOFF PASS dru: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare in that checkout, which has no locked limits beside it; in the
working checkout it passes. The own checks on F14:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan``
     - pass, 16 of 16 chains shift exactly their length
   * - ``check-reset``
     - pass, 0 of 7 control outputs unknown after reset
   * - ``check-rdc``
     - pass, 4 reset synchronizer registers, each cleared by its own domain's reset
   * - ``check-vt``
     - pass, SLVT 2.1% of 67,905 cells
   * - ``check-rc``
     - pass, 6 of 6 layers, medians 0.968 to 1.005
   * - ``check-gr``
     - pass, 120.2 ps at global route against 124.8 ps extracted
   * - ``check-stages``
     - pass, 4 of 4
   * - ``check-util``
     - **fail** (listed), 55.2% of the frozen core against 52% within one point
   * - ``check-line-budget``
     - **fail** (listed), ``bank_lattice`` 7,640 cycles; the other three cases within 5,140

Further draws of the deck
-------------------------

The deck runs on 107 of the die's 532 windows of 10 um, drawn by the sign-off command. F14's drc
was run twice more with the command's own option for another draw, each with
``signoff run signoff/dru.toml --only drc --seed N -j 3`` from the same checkout:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - result
     - markers in rule families that stock blocks break (not judged)
   * - default (whole sign-off)
     - 107 of 532
     - drc 3 of 3, no marker beyond a stock block's
     - 43,390 in 17 rules
   * - ``--seed 2``
     - 107 of 532
     - drc 3 of 3, no marker beyond a stock block's
     - 44,813 in 15 rules
   * - ``--seed 3``
     - 107 of 532
     - drc 3 of 3, no marker beyond a stock block's
     - 44,883 in 15 rules

How far the three draws overlap was not worked out, so together they cover at most 321 of the 532
windows, and the rest of the die has not been checked by the deck.

make signoff from a clean clone
-------------------------------

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_THREADS=8`` ran in a clean clone of the release
commit, b17256c, with an empty build folder. It rebuilt every stage from the
set-up to the GDS and the views, ran the sign-off command and then every own check, and took 51.9
minutes (the sign-off command 45.9 of them). The layout came out the same as F14: the views
rebuilt equal to those in views/, and every figure of the record matched.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        39 of 39 items passed, 717 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ci: summary
     signoff    passed                                   45:52
     check-scan passed                                   0:03
     check-reset passed                                   0:01
     check-rdc  passed                                   0:19
     check-vt   passed                                   0:01
     check-rc   passed                                   0:35
     check-gr   passed                                   0:11
     check-stages passed                                   0:00
     check-util failed (listed in signoff/pending)       0:02
     check-line-budget failed (listed in signoff/pending)       0:25
   8 passed, 0 failed, 2 listed in signoff/pending

``lock`` had nothing to compare, because the clone has no locked limits beside it. The two own
checks that fail are the listed misses ``check-util`` (55.2%) and ``check-line-budget``
(``bank_lattice``, 7,640 cycles).

Mutants
-------

Three mutants of the sign-off's draw survive. ``u_labeler.u_closing.emit`` without ``phase == RUN``
is the survivor that tb/README.rst argues unreachable. The two others are in the new lookup logic
and are open:

.. code-block:: text

   survivor 25 (all): rtl/dru_labeler.sv:324: u_labeler.r_compress inverted in 'merge_valid || r_compress', in the logic of u_labeler.patch_valid
   survivor 27 (all): rtl/dru_labeler.sv:314: u_labeler.window_left_value[7] inverted in 'value == merged', in the logic of u_labeler.window_left_value
