Review fixes, grid stacks and the frozen outline
================================================

Run F10 is the layout of commit 60275c5. It carries three changes after F8:

* the RTL changes for design review findings R17 and R19 (commit 45bbc57): a start-of-frame bit on
  the right stream, and each side of the descriptor FIFO taking the other domain's reset through a
  plain synchronizer, with three-stage pointer synchronizers. Synthesis gives 50,622 cells, 598
  more than at the first synthesis (S4), and 7,599.1 um2 of cells against 7,561.7,
* the macro grid of commit bc3b2bb,
* the outline of RTL freeze, now set in flow/config.tcl (commit 60275c5). Sized from the netlist,
  the core would have grown to 168.70 x 253.26 um; in the frozen 168.534 x 252.99 um the cells
  and macros fill 52.0%.

Static drop
-----------

F8's 9.67% sat at the right-window register file, whose whole current left through one
single-cut V5 in a 96 nm M4 strip. The layout showed two causes. The grid generator drops every
M4-to-M9 stack whose M8 would meet an M8 strap, and the macro grid's own M8 straps took out two
stacks in three: 6 of the register file's 18 VDD strips had a stack, and every other macro had
20% to 45% of its stacks. Each stack left had single cuts at V5, V6 and V7, the first because the
kit's V5 rule gives one cut and the others because of F8's minimum-width M7. F8's voltage file
also held a second miss behind the first: 3.20% on VDD at cells under the merger table, whose row
pieces reached one VDD strap 12 um away at the 15 um strap pitch.

The macro grid now has no M8 straps, and its stacks are rows of six of the kit's single cuts 78 nm
apart on every via layer (M5 under 480 nm, M7 under 640 nm, V6 and V7 46 nm apart). The M9 pairs
stand at a 12 um pitch, so that the straps alternate every 6 um and every row piece has one of
each net.

.. list-table::
   :header-rows: 1

   * - figure
     - F8
     - F10
   * - static drop, VDD (sign-off)
     - 9.67% at the register file
     - 1.65% at the register file
   * - static drop, VSS (sign-off)
     - 8.47%
     - 1.64%
   * - worst cell, VDD and VSS
     - 3.20%, under the merger table; 1.55%
     - 1.33%, a clock buffer under the merger table; 0.90%
   * - largest current in one resistor, VDD
     - 1.55 mA
     - 0.517 mA
   * - setup WNS: placement, tree, global route, after repair, extracted (ps)
     - -2.2, +48.0, +64.0, +54.6, +51.5
     - +27.5, +46.1, +57.2, +61.8, +67.4
   * - hold WNS, extracted
     - +9.6 ps
     - +8.3 ps
   * - global-route edges over the adjusted capacity (first, after repair)
     - 56, 56
     - 66, 52, all with free tracks
   * - router violations
     - 0
     - 0

The grid was judged on two layouts of the new RTL (commit bd6022d) before the outline was frozen,
so both have the core that the netlist gives (168.70 x 253.26 um). G0 keeps F8's grid and G1 has
the grid of commit bc3b2bb. On G1 the sign-off command passed ir (1.65% VDD, 1.64% VSS), grid
(7 of 7), routing (6 of 6) and drc (3 of 3 on 107 windows). The message of commit bc3b2bb calls
these figures "on the previous RTL"; they come from G1, on the new RTL. Setup moved from +133.2 ps
on G0 to +74.4 ps on G1 and +67.4 ps on F10, with no negative slack at any stage. The figures
swing by tens of picoseconds between placements of the same netlist (G0's placement stage read
-100.3 ps, F10's +27.5 ps), and the cause of the drop from G0 to G1 was not looked into.

Own checks on F10
-----------------

.. code-block:: text

   check-scan: PASS chains shifting exactly their length: 16 of 16
   check-reset: PASS unknown control outputs after reset: 0 of 7
   check-rdc: PASS 4 reset synchronizer registers, each cleared by its own domain's reset
   check-vt: PASS SLVT share 1.4% of 56915 cells (at most 32%)
   check-rc: PASS layers with the median estimate/extraction in 0.95 to 1.05: 6 of 6
   check-gr: PASS setup WNS at global route 61.8 ps against extracted 67.4 ps, difference -5.6 ps (at most 25 ps either way)
   check-stages: PASS stage margins covering the next loss: 4 of 4
   check-util: PASS starting utilization 52.0% (target 52% within 1 point), placed 55.3%

check-rdc is new. On the netlist of the previous RTL it failed, as it should:

.. code-block:: text

   check-rdc: u_rst_fifo_wr.stage[0]$_DFF_PP0_ (clk_pix): pin RESETN asserts with rst_fab_n, the reset of another domain
   check-rdc: u_rst_fifo_rd.stage[0]$_DFF_PP0_ (clk_fab): pin RESETN asserts with rst_pix_n, the reset of another domain
   check-rdc: FAIL 4 reset crossings assert asynchronously

Whole sign-off of F10
---------------------

The sign-off command ran whole on F10 with ``--record`` from the checkout of commit 60275c5, with
the pending rows of the drop and the record already removed as commit 82637e7 then committed them,
in 3,083 s at ``-j 6``. It passed every check, the first SIGNOFF PASS
of the block. runs/signoff.csv holds its figures.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
     note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 16 pin shapes on M9
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 2993 s
     note: the deck ran on 107 of the die's 532 windows; --seed draws others
     note: 151429 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
     note: survivor 91 (control): rtl/dru_output.sv:243: 'context_count != 2'd2' stuck at 1, in the logic of u_output.context_count
     note: survivor 105 (control): rtl/dru_bitscan.sv:136: 'phase == RUN' stuck at 1, in the logic of u_labeler.u_closing.emit
   figures: bench_line_cycles=4931 synth_cells=50611 power_mw=77.719 setup_slack_ns=0.077877 hold_slack_ns=0.007524
   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - F6
     - F10
   * - setup slack, worst over modes and corners
     - +113.0 ps
     - +77.9 ps
   * - hold slack
     - +9.5 ps
     - +7.5 ps
   * - power on the workload
     - 78.0 mW
     - 77.7 mW
   * - wire length
     - 456,031 um
     - 441,350 um
   * - cells at synthesis (sign-off's count)
     - 50,197
     - 50,611

Not checked: the deck ran on 107 of 532 windows, as the command draws them, and no other seed was
run. The drop and the power rest on the macro power of the limits and on typical-only SRAM views,
so they are estimates, and the 20 rule families that stock blocks break too (151,429 markers, up
from 122,113 on F8 with the larger stacks) are not judged. The register files and SRAMs are black
boxes taken as their LEF pins in drc and lvs.

Clean checkout
--------------

``make signoff`` ran in a clean clone of commit 5810318 with an empty build folder, at
``SIGNOFF_THREADS=6``. It rebuilt every stage to the same figures (extracted setup +67.4 ps, hold
+8.3 ps, 0 router violations), and the sign-off command gave the same verdict, with the record
compared this time:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS dru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ci: signoff passed in 51:03
   check-scan: PASS chains shifting exactly their length: 16 of 16
   check-rdc: PASS 4 reset synchronizer registers, each cleared by its own domain's reset
   ci: total 52:24

The lock check had nothing to compare there, because the clone's parent folder holds no copy of
the locked limits; in the working checkout it passed (2 of 2).
