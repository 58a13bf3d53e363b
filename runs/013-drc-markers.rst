DRC markers of the stock rule families
======================================

The sign-off command's drc passes on F8 and F10, and it counts without judging the markers that fall
in rules which stock blocks break too: 122,113 on F8 (commit 57e3639) and 151,429 on F10 (commit
60275c5, with the macro stacks of commit bc3b2bb). Most of them lie in the grid's own via stacks.
Run D1 changes two connections of the grid in flow/pdn.tcl, and the count falls to 39,965 with the
drop, the grid and the routing checks passing.

Each layout ran ``signoff run signoff/dru.toml --only drc -j 4`` from the checkout that made it.
Every marker of its ``drc/violations.txt`` was then placed on the layout's DEF. A marker on the
layers of the cells (GATE, LIG, V0, V1, M1 and the deck's unnamed M1 rule) counts as the cells'. One
that touches a via stack of the grid or the stack's fill shapes, within 60 nm, counts as the stack's,
over a macro or in the core. The rest lie on the router's wires and vias. No marker touched the ring.

Markers by rule
---------------

.. list-table::
   :header-rows: 1

   * - rule
     - F8
     - F10
     - D1
     - where, on F10
   * - V2.M3.AUX.2
     - 43,040
     - 54,906
     - 5,098
     - rail stacks
   * - V4.M5.AUX.2
     - 38,016
     - 48,117
     - 0
     - rail stacks, 967 in macro stacks
   * - V5.M6.AUX.2
     - 13,098
     - 15,427
     - 11,088
     - the router's vias (11,781), rail stacks (2,652), macro stacks (994)
   * - M1.S.2
     - 6,311
     - 6,197
     - 6,272
     - cells
   * - LIG.S.4-5
     - 6,202
     - 6,126
     - 6,190
     - cells
   * - M8.W.4
     - 4,576
     - 5,783
     - 0
     - rail stacks
   * - M8.W.2
     - 0
     - 36
     - 5,190
     - rail stacks
   * - V7.M8.AUX.2
     - 2,086
     - 3,486
     - 3,476
     - rail stacks (2,519), macro stacks (967)
   * - M8.S.8
     - 2,315
     - 2,963
     - 0
     - rail stacks
   * - M4.S.5
     - 2,820
     - 2,951
     - 1,602
     - the router's wires, 84 beside rail stacks
   * - M5.W.2
     - 2,289
     - 2,893
     - 0
     - rail stacks
   * - V6.M7.AUX.2
     - 0
     - 636
     - 0
     - macro stacks
   * - M5.S.5
     - 480
     - 586
     - 300
     - the router's wires
   * - V8.M8.EN.1
     - 443
     - 555
     - 0
     - rail stacks
   * - M8.W.3
     - 0
     - 360
     - 360
     - macro stacks
   * - LIG.LISD.S.7
     - 258
     - 236
     - 236
     - cells
   * - V0.S.1
     - 135
     - 120
     - 120
     - cells
   * - M4.S.3
     - 11
     - 24
     - 20
     - beside rail stacks
   * - M4.S.4
     - 5
     - 16
     - 2
     - beside rail stacks
   * - GATE.S.1
     - 22
     - 11
     - 11
     - cells
   * - V1.S.4
     - 4
     - 0
     - 0
     - cells
   * - LIG.SDT.S.8
     - 2
     - 0
     - 0
     - cells
   * - total
     - 122,113
     - 151,429
     - 39,965
     -

The command draws its 107 windows of 532 with a weight on signal wires, so the three layouts are not
checked at quite the same places. On the 92 squares that all three runs drew, the totals are
104,116, 129,964 and 34,673, so the rise from F8 to F10 and the fall in D1 are not an effect of
the draw.

.. list-table::
   :header-rows: 1

   * - place
     - F8
     - F10
     - D1
   * - rail stacks, M2 to M9
     - 93,788
     - 119,589
     - 16,450
   * - macro stacks, M4 to M9
     - 1,310
     - 3,924
     - 2,319
   * - the router's wires and vias
     - 14,081
     - 15,226
     - 8,367
   * - cells
     - 12,934
     - 12,690
     - 12,829

Causes
------

A rail stack joins an M2 rail to each 1.6 um M9 strap of its net that crosses it. On F10 its V2,
V3 and V4 rows held 20 or 21 cuts across the strap, and the M3 and M5 of each row merged into a
bar 1.5 um long. The deck's AUX.2 rules pass a cut only where its edge meets an edge of the metal
above it, so every V2 cut and all V4 cuts but the two at the ends were marked. The M5 bar broke
M5.W.2 (480 nm at most), and the 16 V8 cuts sat on an M8 bar 1.51 um long and 40 nm wide, which
broke M8.W.4 on both sides and M8.S.8 against the next stack's bar 0.5 um away. That is about 41
markers a stack. F10 has 7,447 rail stacks under 28 M9 straps, where F8 had 4,773 under 21 at the
15 um pitch, and the rail stacks give 25,801 of the 29,316 markers that F10 added.

A macro stack joins one of a macro's M4 supply strips to the M9 strap above it. The stacks of
commit bc3b2bb have rows of six of the kit's single-cut vias, which pdngen merges into one piece of
metal on each layer. The deck marked all six cuts at V4, V5 and V7, the four inner cuts at V6, and
the 530 nm by 40 nm M8 under the V8 row (M8.W.3), 24 markers a stack.

The pictures show a macro stack of F10 and of D1, markers in red, from the deck's report over the
GDS.

.. image:: img/drc-f10-macro-stack.png
   :width: 400

.. image:: img/drc-d1-macro-stack.png
   :width: 400

V5.M6.AUX.2 and V7.M8.AUX.2 also come with the kit's own VIA56 and VIA78, whose M6 and M8 are wider
than the cut, wherever the router or the grid puts one. M4.S.5 and M5.S.5 are run-length and
tip-to-tip rules of the router's wires that the technology LEF does not give the router. The
cells' markers lie inside and between the kit's cells and do not change with the grid.

The grid in D1
--------------

D1 is the RTL, constraints and flow of F10 with two changes in flow/pdn.tcl:

* The rail stacks keep two cuts in each row (``-max_columns 2``). Both V4 cuts then end the M5
  piece, which stays 102 nm wide, and the M8 piece is 188 nm long. The two V2 cuts are still
  marked, because the M3 of the V3 row overhangs them by 5 nm, and the 40 nm M8 piece breaks
  M8.W.2. V5, V6 and V7 had one cut each before too.
* The macro stacks split their rows on M5, M6 and M7 into separate kit vias 126 nm apart
  (``-split_cuts``), so that each V4 and V6 cut has metal of its own width. Each via layer keeps
  six cuts a stack. The V5 and V7 cuts and the 684 nm M8 piece under the V8 row are still marked,
  14 markers a stack.

The split was first tried at 98 nm, the pitch of the V8 cuts (run D0). The M6 pieces of 54 nm are
wider than 33 nm, so the router's spacing table asks 72 nm between them, and D0 ended with 16,845
router violations:

.. code-block:: text

   route: detailed route done, 16845 DRC violations
   Violations left: 16845 Metal Spacing on M6.
     10 at ( 44.90 178.70 ) - ( 45.33 179.52 ): pins or wires hemmed in by obstructions or supply wires

At 126 nm the router leaves none. The sign-off command on D1:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3011 s
     note: the deck ran on 107 of the die's 532 windows; --seed draws others
     note: 39965 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 318 s
   PASS  routing      6 of 6 items passed, 2290 s
   PASS  ir           2 of 2 items passed, 1013 s
     pass drop/VDD 1.7446 % (at most 3), 12.2 mV at clkbuf_leaf_255_clk_pix (140.454, 190.89)
     pass drop/VSS 1.5841 % (at most 3), 11.1 mV at u_lrcheck.u_window.g_64x64.u_macro (72.112, 23.664)

.. list-table::
   :header-rows: 1

   * - figure
     - F10
     - D1
   * - markers in the stock rule families, rules
     - 151,429 in 20
     - 39,965 in 14
   * - markers a rail stack, a macro stack
     - 41, 24
     - 6, 14
   * - static drop, VDD (sign-off)
     - 1.65% at the 64x64 register file
     - 1.74% at a clock buffer below the merger table, 1.63% at the register file
   * - static drop, VSS (sign-off)
     - 1.64% at the register file
     - 1.58% at the register file
   * - worst cell, VDD
     - 1.33% (run record of F10)
     - 1.74%
   * - global-route edges over the adjusted capacity (first, after repair)
     - 66, 52
     - 23, 23
   * - setup WNS: global route, after repair, extracted (ps)
     - +57.2, +61.8, +67.4
     - +55.3, +110.6, +119.5
   * - hold WNS, extracted
     - +8.3 ps
     - +8.7 ps
   * - router violations
     - 0
     - 0

The cells' worst drop rose by 0.4 points, because a rail stack now takes its current through two
cuts at V2, V3, V4 and V8 in place of 16 to 21. The narrower stacks also free M3 to M8 tracks over
the rows. The first global route overflowed on 3,689 edges against F10's 13,530, and the markers
of the router's own wires fell by almost half. Placement and the clock tree are F10's to the picosecond.

On the RTL of commit 28a0612
----------------------------

The same grid was built on the RTL, constraints and flow of commit 28a0612 (run D2), which carry
the later RTL changes and placement settings. The router left no violation, and the sign-off
command gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2198 s
     note: 41953 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 138 s
   PASS  routing      6 of 6 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 1626 s
     pass drop/VDD 1.6264 % (at most 3), 11.4 mV at u_lrcheck.u_window.g_64x64.u_macro (72.112, 23.664)
     pass drop/VSS 1.5841 % (at most 3), 11.1 mV at u_lrcheck.u_window.g_64x64.u_macro (72.112, 23.664)

Its markers fall in the same 14 rules as D1's: 17,235 in rail stacks, 1,968 in macro stacks,
9,012 on the router's wires and 13,738 in the cells. Its worst cell drops 1.29% on VDD, and its
extracted setup and hold WNS are +111.6 ps and +7.4 ps.

Not checked
-----------

The deck ran on 107 of 532 windows, of which about 14 lie over macros, and no other seed was run.
The ir check of D1 ran from a checkout of commit 291f77a, because at commit 5754d00 the workload
case expects the packed merge beats that F10's RTL does not send, and the power check's workload
then fails on the final netlist. No whole sign-off run and no own check was made on D1 or D2. A
marker within 60 nm of a stack counts as the stack's, so some markers of the router's vias beside
the rail stacks are counted there. The markers that remain are in rules that the kit's own vias and
cells break, and in the two V2 cuts of each rail stack.
