Frame pairing and release 1.6
=============================

Release 1.6 mends two faults of release 1.5. The two inputs lost their frame pairing for good after
a pixel reset or one malformed frame, and ``scan_en`` was never timed. This record covers the
choice of a new run over an ECO, the layouts F26, F27 and F28, the review of the new input rule,
the timing of ``scan_en``, and the sign-off of F28.

The faults
----------

The input unit of release 1.5 tied a right start-of-frame beat to a left header by their order
alone, and the left lane never looked for a header while it was open or discarding. Any event that
cost one input a frame start, and not the other, offset the pairing by one frame for every later
frame: a ``rst_pix_n`` pulse with one source a few beats ahead of the other, a line without
``tlast``, a rejected header, a stray start-of-frame bit, or a source that gave up a frame. The
testbench hid the first case, because it refused a reset skew that reached back to a
start-of-frame beat.

The mend pairs the inputs by a frame tag. Every right beat carries bits 5:0 of its frame's number
in bits 15:10, which were reserved. The right lane starts a frame at the start-of-frame beat whose
tag matches the header, takes the header's frame as missing at a beat of a later frame, and
discards an earlier one. A left header beat inside an open frame ends it as a start-of-frame beat
ends a right frame, and every discard stops at a frame start (specification, Malformed input). The
testbench gained the cases ``pair_left``, ``pair_right``, ``pair_header``, ``pair_behind`` and
``pair_ahead``, and the ``restart`` runs at skews 256 and 300. On release 1.5's input unit every
event fails but the two that it already counted as now specified (tb/README.rst, Frame pairing).

``scan_en`` was held by case analysis in both modes, and the crossing check waived it as static
with ``test_mode``. It changes twice in every pattern, so no check covered its arrival at the scan
flops' ``SE`` pins and the clock gates' test enables. Mode ``shift`` now times it as an input of
``clk_pix`` with the budget of the chain inputs, and the static waiver names ``test_mode`` alone.

New run, not an ECO
-------------------

The tag adds registers. The right skid buffer keeps six more bits in each of its two entries, the
left lane has a flag that fills a cut frame, and the parser keeps the tag of a rejected header:
synthesis of commit cea3587 gives 19,168 registers against 19,148 in release 1.5's netlist, and
69,341 cells. The logic changes reach the next-state logic of both lanes and the parser, next to
the west-edge pins, where release 1.5 used up the NAND, AOI21, OAI21 and XNOR spares of the
north-west clusters (runs/tables/e1-spares.rst). A metal-only change would have needed 20 spare
flops and their logic 89 to 99 um away, so release 1.6 is a new run from RTL. The RTL takes
release 1.5's border rule of the speckle bit from its patch (commit 689f786), and the ECO targets
of release 1.5 leave the flow (commit e5d56ee). Release 1.5 still builds from its own commit.

F26: the first layout
---------------------

F26 is the flow of commit e5d56ee with the input unit of commit 8ac2dac, built with ``make final
THREADS=6 ROUTE_THREADS=6``:

.. code-block:: text

   place: WNS -85.1 ps, TNS -430.5 ps, stage margin 90 ps
   cts: WNS 61.2 ps, TNS 0.0 ps, hold WNS 9.9 ps, hold TNS 0.0 ps, stage margin 30 ps
   route: global route WNS -18.2 ps, TNS -18.2 ps, hold WNS -6.1 ps
   route: after repair WNS 39.8 ps, TNS 0.0 ps, hold WNS 10.0 ps
   eco: before: 7 slew, 0 capacitance and 0 fanout violations, least slew slack -33.8% of its limit
   final: extracted WNS 41.0 ps, TNS 0.0 ps, hold WNS 9.9 ps, hold TNS 0.0 ps

.. image:: img/final-f26.png
   :width: 240

A partial sign-off (``sdc``, ``constrained``, ``exceptions``, ``crossings``, ``slack``, ``clocks``,
then ``electrical``) passed with +51.1 ps of setup and +9.7 ps of hold. Two own checks failed:

.. code-block:: text

   check-rc: M6      1282        49%          0.944  FAIL
   check-stages: clock tree   ends at     61.2 ps, global route starts at    -18.2 ps: loss    79.4 ps, margin   30 ps, NOT COVERED

A session that built the global routes on F26's clock-tree database found one path at -18.2 ps,
from ``u_labeler.u_regions.queue_read[4]`` to ``f_loc_k``, the region table's location lookup.
The next path was at +21.9 ps. Its slack had been +63.0 ps on the placement estimate. The
difference sits on one net, a select with 128 loads driven by an ``OR2x6`` at x = 44 um whose
loads stand at x = 23 to 27 um:

.. code-block:: text

   placement estimate   wire 20.2 fF   _118590_/Y 73.9 ps, _118770_/Y 92.5 ps later
   global routes        wire 27.5 fF   slew 383.1 ps at _118770_/A2, 124.4 ps of wire, 100.9 ps in the cell

The placement estimate of a net that wide misses what its global route adds, and the clock-tree
stage had left it unbuffered because the estimate met every limit. F26's clock-tree database
held eight such selects of 128 loads and five nets of more. M6's median was a separate miss, of
the set-up's layer capacitance, fitted on F17.

The fix: the clock-tree stage now buffers every net of more than 64 loads before the tree is built
(``cts(max_fanout)`` in flow/config.tcl), and the set-up takes the layer capacitance fitted on F26
(commit 1a732ab). Two trials from F26's RTL judged it. The bound of 64 at six threads (F27) and a
bound of 32 at four threads:

.. list-table::
   :header-rows: 1

   * - trial
     - clock tree end (ps)
     - global route start (ps)
     - loss (ps)
     - extracted (ps)
     - M6 median
     - own checks
   * - F26, no bound, F17's fit
     - +61.2
     - -18.2
     - 79.4
     - +41.0
     - 0.944
     - 7 of 9
   * - F27, bound 64, F26's fit
     - +68.8
     - +50.9
     - 17.9
     - +57.0
     - 1.037
     - 9 of 9
   * - bound 32, F26's fit, four threads
     - +83.8
     - +76.4
     - 7.4
     - +85.3
     - 1.067 (M7 1.051)
     - 7 of 9 run: ``check-rc`` failed

The bound of 32 buffered more and gained slack, but moved M6 and M7 out of their band with a fit
taken on F26, so the bound of 64 went in. F27's picture is runs/img/final-f27.png. The trial with
the bound of 32 was built in a scratch folder, and its picture was not kept. A second build of F27 from the committed flow gave the
same final DEF byte for byte (sha256 ccce53d3).

Review of the rule
------------------

A reading of the written rule by a reviewer who had worked on neither the plan nor the RTL, with
the requirements and the specification alone, gave findings R72 to R79 (doc/design_review.rst).
It worked cases beat by beat and checked them on a small transcription of the rule, 220 single
events and 19,750 pixel resets at every cycle of the first 400. Three were serious. A run of 33 or
more rejected headers left the right input 64 frames behind for good, and so did a run of 32 lost
start-of-frame bits. A source that restarts its numbering could do the same. Commit cea3587 makes
the right lane drop a rejected header's frame start while the parser runs, and makes a waiting
right lane judge every beat's tag, and commit fd36719 states these and the source's duties:
number every frame on the ports in one sequence, restart the numbering only across ``rst_pix_n``,
and drive the two inputs independently. Two outcomes that cost more than the frame that the fault
cuts are stated and left: a header cut after beat 0, and a line of exactly ``W`` beats without its
``tlast``.

F28
---

F28 is the RTL of commit cea3587 with the flow of commit 1a732ab, built with ``make final
THREADS=6 ROUTE_THREADS=6``:

.. code-block:: text

   place: WNS -75.7 ps, TNS -493.7 ps, stage margin 90 ps
   cts: WNS 52.4 ps, TNS 0.0 ps, hold WNS 10.0 ps, hold TNS 0.0 ps, stage margin 30 ps
   route: global route WNS 45.7 ps, TNS 0.0 ps, hold WNS -1.9 ps
   route: after repair WNS 45.7 ps, TNS 0.0 ps, hold WNS 10.2 ps
   eco: before: 930 slew, 0 capacitance and 0 fanout violations, least slew slack -20.2% of its limit
   final: extracted WNS 45.4 ps, TNS 0.0 ps, hold WNS 10.2 ps, hold TNS 0.0 ps

.. image:: img/final-f28.png
   :width: 240

All nine own checks passed, and the whole sign-off of F28 at commit fd36719 (``signoff run
signoff/dru.toml -j 8 --record`` in a clean worktree of that commit) gave **SIGNOFF PASS**, 29
passed, with +55.1 ps of setup, +9.3 ps of hold, 47.74 mW on the workload and a drop of 1.18%.

While the sign-off ran, the testbench of R72 found a hazard of the rule as then written. A header
whose beat 0 carries ``tlast`` was rejected alone, its correct beat 1 was read as a second header
and counted a second error, and the reserved bits 29:24 of that beat became the rejected frame's
number. With the right source ahead, the next frame's own start-of-frame beat could then be
dropped while the parser ran, for any next frame whose tag lies 32 to 63 after those bits. Commit
f71f2f9 takes such a beat as that header's beat 1, and the case ``pair_header`` holds the event
with a fast right source (R78). F28 was therefore not released.

F29: the release layout
-----------------------

F29 is the RTL of commit f71f2f9 with the flow of commit 1a732ab, built with ``make final
THREADS=6 ROUTE_THREADS=6``. No later commit changes an input of the layout.

.. code-block:: text

   place: WNS -76.7 ps, TNS -2975.2 ps, stage margin 90 ps
   cts: WNS 82.1 ps, TNS 0.0 ps, hold WNS 9.8 ps, hold TNS 0.0 ps, stage margin 30 ps
   route: global route WNS 82.0 ps, TNS 0.0 ps, hold WNS -4.0 ps
   route: after repair WNS 82.0 ps, TNS 0.0 ps, hold WNS 10.1 ps
   route: detailed route done, 0 DRC violations
   eco: before: 548 slew, 0 capacitance and 0 fanout violations, least slew slack -19.5% of its limit
   eco: 88 cells added, 24 resized, 0 moved, 0 removed, 208 nets to route again
   eco: after: 0 slew, 0 capacitance and 0 fanout violations, least slew slack 11.4% of its limit
   final: extracted WNS 85.4 ps, TNS 0.0 ps, hold WNS 9.4 ps, hold TNS 0.0 ps

.. image:: img/final-f29.png
   :width: 320

Of the 548 pins over the slew limit before the ECO stage, with the test controls free of case
analysis, 514 are scan-enable pins on the ``scan_en`` tree (up to 382.4 ps against 320 ps). All
nine own checks pass on F29:

.. code-block:: text

   check-scan: PASS chains shifting exactly their length: 16 of 16
   check-reset: PASS unknown control outputs after reset: 0 of 7
   check-rdc: PASS 4 reset synchronizer registers, each cleared by its own domain's reset
   check-vt: PASS SLVT share 1.2% of 79248 cells (at most 32%)
   check-rc: PASS layers with the median estimate/extraction in 0.95 to 1.05: 6 of 6
   check-gr: PASS setup WNS at global route 82.0 ps against extracted 85.4 ps, difference -3.4 ps (at most 25 ps either way)
   check-stages: PASS stage margins covering the next loss: 4 of 4
   check-util: PASS starting utilization 51.9% (target 52% within 1 point), placed 56.1%
   check-line-budget: PASS 8 of 8 cases within 5140 cycles

The whole sign-off, ``signoff run signoff/dru.toml -j 8 --record`` in a clean worktree of commit
46d438f with F29's build and views, took about 32 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed      drop/VDD 1.2827 % (at most 3), 8.98 mV at clkbuf_2_0__f_clk_fab
   PASS  power        4 of 4 items passed      46.93 mW on the run case=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed      54638 markers lie in 15 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed      0 shorts, 0 of 78956 nets open
   PASS  mutants      2 of 2 items passed      30 of 30 caught, 18 of 20 caught
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make scan-enable-timing`` with the sign-off's parasitics:

.. code-block:: text

   scan enable: slow: scan_en reaches 19375 scan flops and 242 clock gates
   scan enable: slow: shift constraints, setup slack 4289.4 ps at u_desc_cdc.out_word[35]$_DFFE_PP_/SE, hold slack 50.0 ps at u_output.g_pixel[32].word[22]$_DFF_P_
   scan enable: slow: scan_en must settle 1424.5 ps before the next clock edge at the pins
   scan enable: slow: scan_en may change from 190.0 ps after a clock edge at the pins
   scan enable: fast: shift constraints, setup slack 5139.3 ps, hold slack 20.2 ps at u_output.g_pixel[32].word[22]$_DFF_P_
   scan enable: fast: scan_en must settle 683.4 ps before the next clock edge at the pins
   scan enable: fast: scan_en may change from 132.1 ps after a clock edge at the pins

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - F25 (releases 1.4 and 1.5)
     - F26
     - F28
     - F29 (release 1.6)
   * - synthesis cells, registers
     - 69,113, 19,148
     - 69,404, 19,161
     - 69,341, 19,168
     - 69,372, 19,169
   * - clock tree end to global route start (ps)
     - 51.9 to 45.9
     - 61.2 to -18.2
     - 52.4 to 45.7
     - 82.1 to 82.0
   * - setup, flow extraction and sign-off (ps)
     - +80.0, +86.6
     - +41.0, +51.1
     - +45.4, +55.1
     - +85.4, +91.2
   * - hold at sign-off (ps)
     - +9.4
     - +9.7
     - +9.3
     - +9.2
   * - power on the workload (mW)
     - 46.89
     - not run
     - 47.74
     - 46.93
   * - own checks
     - 9 of 9
     - 7 of 9
     - 9 of 9
     - 9 of 9

Not run or not checked
----------------------

* The deck ran on two draws of 120 of the die's 600 windows, the sign-off's own and ``--seed 2``
  (``signoff run signoff/dru.toml --only drc --seed 2`` on F29: pass, 56,388 stock markers in 15
  rules). Their overlap was not worked out, so at most 240 windows were checked.
* No metal-only trial was made on F29, and its spare table was read by ``make spare-table`` only.
* The coupled sources of R73 and the restarted numbering of R75 are outside the interface, and no
  test drives them.
* F27 and the trial with a bound of 32 were judged by the own checks alone, without a sign-off.

Release runs
------------

The whole sign-off with ``--release`` at commit 17bd9cb, in a clean worktree with F29's build, gave
**SIGNOFF PASS**, 30 passed, with all 24 items of the record matched. ``make signoff THREADS=6
ROUTE_THREADS=6 SIGNOFF_THREADS=8`` from a clean clone of commit 8b4040a, whose build inputs are
those of 17bd9cb, with an empty build folder, rebuilt F29 byte for byte and passed 11 of 11 steps
in 34 minutes:

.. code-block:: text

   b3bafa538aec482169d5f889...  build/dru/final/dru.def (F29's)
   bb031fd61038ad67e8d18025...  build/dru/synth/dru.v (F29's)
   PASS  record       24 of 24 items passed
   SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults
   ci: total 31:05
   11 passed, 0 failed

``bash .ci/run`` from a clean clone of commit d40297a with an empty ``HOME`` passed 8 of 8 steps in
9.5 minutes (function, model, flow, rdc, equiv, early, check, check-util).
