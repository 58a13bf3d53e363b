Line budget on every content
============================

Release 1.0 held the line budget on the workload but not on every content. Two causes remained.
Rows of one-pixel runs that cycle through five or more labels of one region-table bank took two
cycles a pixel (``bank_lattice``, 7,640 cycles), and a lookup whose stored label led to a label
merged away on the row paused the labeler three cycles a step, so content with many stored labels
behind one merged label had no bound (``follow_chain``, built for this record, 24,330 cycles).

What changed
------------

* ``LIVE_REGIONS`` is 512, inside the accepted 512 to 1,024. Every case was regenerated for it.
* The labeler keeps an alias register for every label (512 x 9 bits). A merge of ``k`` into ``j``
  loads ``j`` into every register that holds ``k``, and the lookup takes the alias of the table
  value in one pipeline stage. The follow steps, the mark check and the table write-back are gone,
  and no lookup pauses the labeler (specification, Alias registers).
* The region table gives every label a slot in both banks of a pair, with a location bit. The
  write buffer drains into whichever bank of its pair the reads leave free, and register D keeps
  the entry that a forced drain gives up. An operation without a merge takes one cycle for any
  labels, a merge at most two (specification, Region-table schedule).
* The merger table and the merge stack spread over both macros of their pairs, so that neither sits
  idle with 512 labels.
* The closing scan's close needs no cancel (design review R33), and the turnover waits for its last
  close, as stated now (R31).

Line slots
----------

``make check-line-budget`` at ``W`` = 3,840 with ready sinks, on the RTL of release 1.0 (commit
b17256c, cases regenerated at 512 labels) and on the new RTL:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.0, cycles
     - new RTL, cycles
     - label-overflow pixels
   * - ``bank_lattice``
     - **7,640**
     - 4,130
     - 0
   * - ``bank_cycle``
     - 4,328
     - 3,870
     - 0
   * - ``merge_stretch``
     - 4,382
     - 4,382
     - 0
   * - ``follow_stretch``
     - 3,890
     - 3,874
     - 0
   * - ``follow_chain``
     - **24,330**
     - 4,370
     - 0
   * - ``random_two``
     - 4,352
     - 4,040
     - 36,508
   * - ``random_eight``
     - 3,886
     - 3,886
     - 53,538

``follow_chain`` stores 499 labels on one row, all leading to one label that a chain of 12 merges
retires before they are looked up: 997 lookups of merged labels, 5,999 follow steps in release 1.0.
``follow_chain_long`` has the chain of 255 merges ahead of 256 stored labels that the pool allows.
Every row of the new RTL stays within 5,140 cycles; the largest, ``merge_stretch``, is the row-end
stall of 510 merges.

Trial layouts T2 and T3
-----------------------

Two trials in worktrees tested the pieces before F15, on the flow of release 1.0 with 3 and 6
threads. T2 laid out release 1.0's RTL at ``LIVE_REGIONS`` = 512 (commit 5a49cf4): 47,613 cells,
51.9% of the frozen core at the start, +147.3 ps extracted setup and +9.0 ps hold. It also
checked the latency report's new macro count:

.. code-block:: text

   clk_pix  slow   macros         14    220.0    225.2    230.7     10.7

T3 added the alias registers with the one-slot region table (commit c91d990): 69,148 cells, 58.9%
of the core, +88.1 ps and +9.3 ps. Their router reports were not read before F15 reused the build
folder. T3 showed that the alias registers close timing in the frozen outline and that they, not
the region table, take most of the new cells.

Layouts F15 and F16
-------------------

F15 laid out commit c69da92 on the flow of release 1.0, unchanged, in the frozen outline. It
routed with no violation at +99.4 ps of extracted setup and +9.6 ps of hold, and every own check
passed but ``check-util`` (60.1% of the frozen core, listed). Its trial sign-off passed every check
that ran before it was stopped but one: the ``rtl`` check's read of the RTL was killed after 785
seconds, with an empty log:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 785 s
        error run: read_slang: yosys exited with -9: no output

The alias map was an unpacked array, and a read that maps memories takes each label's register as
a write port of one memory of 512 words. The same read run alone had taken 8 GB after two minutes
and was still growing when it was stopped. As a packed array of registers the read takes 35
seconds and 0.5 GB (commit 78f2c9e). The trial was stopped there, and F16 is the layout of that
RTL, the release layout.

.. list-table::
   :header-rows: 1

   * - figure
     - F14 (release 1.0)
     - F15
     - F16
   * - cells at synthesis
     - 58,984
     - 72,698
     - 72,698
   * - starting utilization of the frozen core
     - 55.2%
     - 60.1%
     - 60.1%
   * - setup WNS: placement, tree, global route, after repair, extracted (ps)
     - -12.9, +26.2, +32.3, +120.2, +124.8
     - -134.5, +51.2, +38.3, +97.9, +99.4
     - -8.4, +23.6, +40.7, +92.5, +100.5
   * - hold WNS, extracted (ps)
     - +8.0
     - +9.6
     - +9.3
   * - router violations
     - 0
     - 0
     - 0
   * - clock latency, ``clk_pix`` registers at slow, mean (ps)
     - 242.6
     - 256.6
     - 246.5

Synthesis reads the clock as missed by 62 ps by its own estimate of the layout (FLOW-040), against
10 ps for release 1.0's RTL, on a path from the reset synchronizer to ``s_right_tready``. The
tree's repair and the repair at global routing recover it. F15's worst placement path, at -134.5
ps, is a ripple of full adders in the subpixel fitter's divider; F16's placement, from a netlist of
the same cells with the alias registers renamed, reads -8.4 ps. Placement runs no timing repair,
and each stage's margin covered the next stage's loss on both (``check-stages``, 4 of 4).

Worst paths of F16
------------------

From ``final/worst_paths_slow.rpt`` and ``worst_paths_fast.rpt`` (extracted parasitics):

.. code-block:: text

   setup, slow corner: slack +100.5 ps (MET)
     from  m_pix_tready, clock at 267.9 ps
     to    u_output.pix_stored[5]$_DFF_P_, clock at 223.4 ps
     data  791.9 ps in 14 steps; the largest:
            400.0 ps  input external delay
             58.4 ps  _090913_/SN (FAx1_ASAP7_75t_SL)
             53.9 ps  input5968/Y (BUFx2_ASAP7_75t_R)
   hold, fast corner: slack +9.3 ps (MET)
     from  u_labeler.u_pixel_queue.g_entry[1].data[0]$_DFF_P_, clock at 135.5 ps
     to    u_labeler.u_pixel_queue.g_entry[2].data[0]$_DFF_P_, clock at 163.2 ps
     data  37.3 ps in 2 steps; the largest:
             37.3 ps  u_labeler.u_pixel_queue.g_entry[1].data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

The setup path runs from the pixel sink's ready into the output unit's stored-pixel register, behind the
400 ps input budget. The hold path is a scan neighbour in the labeler's pixel queue.

.. image:: img/final-f16.png
   :width: 300

Sign-off of F16
---------------

``signoff run signoff/dru.toml -j 8 --record`` on F16, from the working checkout at commit 4dd25d2
(F16's views committed), took 55 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 1086 s
   PASS  slack        39 of 39 items passed, 791 s
     setup/func/SS pass 0.10163 ns (at least 0), m_pix_tready to u_output.pix_stored[5]$_DFF_P_/D
     hold: worst 0.009275 ns at FF
   PASS  clocks       16 of 16 items passed, 1959 s
     port_skew/func/SS/clk_pix pass 0.0066405 ns (at most 0.05); 0 of 234 port registers over
   PASS  ir           2 of 2 items passed, 2867 s
     drop/VDD pass 1.6264 % (at most 3), 11.4 mV at u_lrcheck.u_window.g_64x64.u_macro (72.112, 23.664)
     drop/VSS pass 1.5841 % (at most 3), 11.1 mV at u_lrcheck.u_window.g_64x64.u_macro (72.112, 23.664)
   PASS  power        4 of 4 items passed, 2573 s
     total pass 85.46 mW on the run case=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed, 3121 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 44667 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3298 s
     all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
     control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
     bench_line_cycles pass 4933 (at most 5144)
     die_area_um2 pass 49444 (at most 49445)
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The drop is the same as F14's to the last digit: it sits at the right-window register file, whose
power the limits fix, on the same grid. The own checks on F16:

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
     - pass, SLVT 2.1% of 81,642 cells
   * - ``check-rc``
     - pass, 6 of 6 layers, medians 1.005 to 1.032
   * - ``check-gr``
     - pass, 92.5 ps at global route against 100.5 ps extracted
   * - ``check-stages``
     - pass, 4 of 4
   * - ``check-util``
     - **fail** (listed), 60.1% of the frozen core against 52% within one point
   * - ``check-line-budget``
     - pass, 8 of 8 cases within 5,140 cycles (on the RTL of 78f2c9e)

Survivors of the mutant draw
----------------------------

Four mutants survived F16's draw, two in each draw, within the bars:

* 92 and 105 (control): ``context_count != 2'd2`` stuck at 1 in ``dru_output`` and
  ``phase == RUN`` stuck at 1 in the closing scan's ``dru_bitscan``, the two that no input after
  reset can show (tb/README.rst, Mutants that no input can show).
* 31 (all): ``patch_above_left`` stuck at 0 as the select of the above-left value's compare with
  the above-right value in ``dru_label_decide``. The patch of the above-left value never changes an
  output: it fires only when that value names the label that the previous pixel merged away, whose
  region lies in the previous pixel's bin and covers the previous pixel's above, which would then
  be connected, so the previous pixel could not have merged (tb/README.rst).
* 20 (all): the alias update's compare stuck at 0 for one label's register, so that register never
  follows a merge. No case merged away every label and then looked it up on the same row. The case
  ``alias_sweep``, added after this sign-off, merges away every label from 1 to 511 and looks each
  up through its register on the same row; copies of the RTL with the mutation on one of ten labels
  from 1 to 511, without assertions, fail it (tb/README.rst). Label 0 is never merged away, so its
  register's compare cannot matter.

Cases added
-----------

.. list-table::
   :header-rows: 1

   * - case
     - shows
   * - ``follow_chain``, ``follow_chain_long``
     - every stored label that the pool allows, behind a chain of 12 and of 255 merges
   * - ``random_two``, ``random_eight``
     - random fields of two and eight bins at full width, line slot and label-overflow pixels
       (``make check-line-budget`` only)
   * - ``gap_patch``
     - release 1.0's survivor 27: a wrong above-left patch across a gap in the decisions
   * - ``stale_entry``
     - design review R29: a reused label whose stale entry a region-table register still holds
   * - ``wait_patch``
     - a merge that reaches a lookup waiting in its last stage while the region table pauses
   * - ``alias_sweep``
     - F16's survivor 20: every label merged away and looked up through its alias register

``bank_lattice`` and ``follow_chain_long`` run only in ``make check-line-budget``, with the random
fields, so that the sign-off's runs stay near 40 seconds. They took 43 s together in F16's
sign-off, which notes that more than 40 s slows its netlist and mutant runs.

The sign-off of F16 ran without ``alias_sweep`` in the bench; the clean-clone run below repeats the
whole sign-off with it.

Further draws of the deck
-------------------------

F16's drc was run twice more with the command's own option for another draw, each with
``signoff run signoff/dru.toml --only drc --seed N -j 4`` from the working checkout:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - result
     - markers in rule families that stock blocks break (not judged)
   * - default (whole sign-off)
     - 107 of 532
     - drc 3 of 3, no marker beyond a stock block's
     - 44,667 in 15 rules
   * - ``--seed 2``
     - 107 of 532
     - drc 3 of 3, no marker beyond a stock block's
     - 44,007 in 13 rules
   * - ``--seed 3``
     - 107 of 532
     - drc 3 of 3, no marker beyond a stock block's
     - 45,252 in 13 rules

How far the three draws overlap was not worked out, so together they cover at most 321 of the 532
windows, and the rest of the die has not been checked by the deck.

make signoff from a clean clone
-------------------------------

``make signoff THREADS=6 ROUTE_THREADS=6 SIGNOFF_THREADS=8`` ran in a clean clone of the release
commit, 1e5dfb9, with an empty build folder, and exited 0 after 65.3 minutes (the sign-off command
55.7 of them). It rebuilt every stage from the set-up to the GDS and the views, and the layout came
out the same as F16: the views rebuilt equal to those in views/, and every figure of the record
matched.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 3327 s
     all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
           note: survivor 31 (all): rtl/dru_label_decide.sv:71: u_labeler.u_decide.patch_above_left stuck at 0 ...
           note: survivor 92 (control): rtl/dru_output.sv:246: 'context_count != 2'd2' stuck at 1 ...
           note: survivor 105 (control): rtl/dru_bitscan.sv:146: 'phase == RUN' stuck at 1 ...
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ci: total 59:11
   9 passed, 0 failed, 1 listed in signoff/pending

``alias_sweep`` in the bench catches survivor 20 of F16's draw, which is the same draw. ``lock`` had
nothing to compare in the clone, which has no locked limits beside it; in the working checkout it
passed in F16's sign-off. The own checks passed as on F16, and ``check-util`` failed as listed.
CI (``bash .ci/run`` with an empty HOME in a fresh clone of 1e5dfb9) passed 7 steps with
``check-util`` listed, in 23:08.
