Rejected-header numbers and release 1.7
=======================================

Release 1.7 mends one fault of release 1.6 in the input unit. A header beat 1 that the parser met
where it awaited a beat 0 gave its reserved bits 29:24 as a rejected header's frame number, and
while the parser ran, the right lane dropped every start-of-frame beat that the number made look
like an earlier frame's. A later, well-formed frame could so lose its own start and leave with
every right pixel missing. This record covers the rule that replaced it in three steps, the
layouts F30 to F33, the clock-gate placement that F30 asked for, and the sign-off of F33.

The fault
---------

A tuser beat with tlast met while no beat 0 is held was rejected with ``reject_tag`` taken from
its bits 29:24. Such a beat is a header cut to a beat 0 with tlast, or a beat 1 whose beat 0 was
lost or taken as a cut header's beat 1, and the bits of a beat 1 are reserved. Two sequences show
it on release 1.6's input unit with every reserved bit zero:

* a header cut after beat 0, then frame n+1 whole: the parser takes n+1's beat 0 as n's beat 1,
  rejects n, discards up to n+1's beat 1 and rejects that as number 0. While it discards n+1's
  pixels the lane drops tags 0 and 32 to 63, and with n = 0a66 that includes 0a68's start, so frame
  n+2, which both inputs carry whole, loses its right view;
* a header whose beat 0 is lost: beat 1 alone is rejected as number 0, and frame n+1 loses its
  start whenever its tag lies 0 or 32 to 63 after those bits.

The mend
--------

Commit 1d8fd87 numbered a header rejected at a lone beat one after the last number known, which is
the last rejected header's since the last accepted header, or the accepted header's, and none
after a reset until a header is accepted. Probes of that unit on the bench found two sequences
that still went wrong: a stray pixel between beat 0 and beat 1 rejects the header at the pixel, and
the beat 1 that follows alone was counted as the next frame; a beat 1 that has lost both its beat 0
and its tlast is held as a beat 0, and the pixel after it rejected the header with the reserved
bits. Commit c63fa78 numbers a header rejected at a pixel beat by counting too, and a new flag,
``reject_open``, makes a lone beat after such a header count as the same frame, since it can be its
beat 1. Only a held beat 0 that a beat with tuser rejects still gives its own bits.

Two more probes then showed a count one too high: a single stray beat with tuser and tlast between
two good frames, and a header whose beat 0 has tlast and whose beat 1 has lost it. The right lane
dropped the start of the rejected number itself, so an overcount by one dropped the next good
frame's start whenever it reached the head while the parser ran. Commit 2ed17b7 drops only starts
32 to 63 frames before the rejected number. The rejected frame's own start waits at the head, and
the next header discards it, and the beats behind it, as an earlier frame's, with the same errors
in the same trailer. The specification states the rule once (Malformed input, commits 0ed2eb5 and
cbc1f82).

The mend adds one register, ``reject_open``. Yosys's generic gate map of the input unit alone
(``synth -flatten``, then ``abc -g`` to simple gates) gives 2,083 cells for release 1.6 and 2,150
for commit 2ed17b7, and synthesis counts 19,169 and 19,170 registers for the whole block.

New run, not an ECO
-------------------

The change is small, but it reaches the parser's next-state logic, the right lane's drop condition
and one new flop at the west-edge pins, in three steps whose last form was known only after the
probes. A new run from RTL takes about four minutes of flow on this machine and keeps the release
the product of its RTL and flow alone, which ``make signoff`` rebuilds from a clean clone, so
release 1.7 is a new run like release 1.6.

F30 and the clock gates
-----------------------

F30 is the RTL of commit 1d8fd87 with the flow of release 1.6, built with ``make final THREADS=6
ROUTE_THREADS=6``:

.. code-block:: text

   place: WNS -141.7 ps, TNS -5911.6 ps, stage margin 90 ps
   cts: WNS 43.4 ps, TNS 0.0 ps, hold WNS 10.0 ps, hold TNS 0.0 ps, stage margin 30 ps
   route: global route WNS 75.5 ps, TNS 0.0 ps, hold WNS 5.0 ps
   route: after repair WNS 76.9 ps, TNS 0.0 ps, hold WNS 10.0 ps
   final: extracted WNS 80.7 ps, TNS 0.0 ps, hold WNS 9.6 ps, hold TNS 0.0 ps

.. image:: img/final-f30.png
   :width: 240

``check-stages`` failed, and the other seven own checks that do not need the testbench passed:

.. code-block:: text

   check-stages: placement    ends at   -141.7 ps, clock tree starts at   -267.0 ps: loss   125.3 ps, margin   90 ps, NOT COVERED

The clock-tree stage started at -267.0 ps on the path from ``u_labeler.u_closing.fifo_label`` to
the ``ce_in`` pin of region-table bank 3. The placer had left the bank's clock gate at (78.1, 193.9)
um, beside the logic that drives its enable, and the tree builder moved it 102 um to the bank, at
(135.4, 278.9) um. The enable's driver, an ``OAI21x1``, then drove 24.4 fF in place of 4.9 fF, with
383 ps of slew. The tree builder moves every clock gate to the middle of the pins that it drives,
in F29 and F30 up to about 50 um for the register groups' gates.

Commit dd676ef moves each clock gate to the middle of its sinks after the spare cells are placed,
so that placement's repair and timing see the enable wire that the gate will have. 242 gates move,
and the 98 spare gates, which drive nothing, stay. F31, the same netlist with that flow, lost 31.5
ps from placement to the clock tree and passed ``check-stages`` 4 of 4, at +67.2 ps extracted.

.. image:: img/final-f31.png
   :width: 240

F32
---

F32 is the RTL of commit c63fa78 with the flow of dd676ef. Its extracted slack was +102.2 ps, and
``check-gr`` failed:

.. code-block:: text

   route: after repair WNS 76.4 ps, TNS 0.0 ps, hold WNS 10.1 ps
   final: extracted WNS 102.2 ps, TNS 0.0 ps, hold WNS 10.1 ps, hold TNS 0.0 ps
   check-gr: FAIL setup WNS at global route 76.4 ps against extracted 102.3 ps, difference -25.9 ps (at most 25 ps either way)

The worst path on the global routes ran from ``m_pix_tready`` to ``u_output.pix_stored[6]``, where
the estimate put 55.8 ps of wire delay on a 39-load ``OR2x6`` net. Extracted, the same path met with
102.3 ps, its data arriving 48 ps earlier against a capture clock 22 ps earlier. The difference
lies on the safe side and 0.9 ps over the bound. F32 was superseded by commit 2ed17b7
before the cause was traced further. A partial sign-off of F32 passed 13 groups, among them
``slack``, ``electrical``, ``equiv`` and ``power``, before it was stopped for F33.

.. image:: img/final-f32.png
   :width: 240

F33: the release layout
-----------------------

F33 is the RTL of commit 2ed17b7 with the flow of commit dd676ef, built with ``make final
THREADS=6 ROUTE_THREADS=6`` (final DEF sha256 3e9078fd, synthesis netlist 935ac4b0, final netlist 51b137e4):

.. code-block:: text

   place: 242 clock gates moved to the middle of their sinks
   place: WNS -197.3 ps, TNS -29191.8 ps, stage margin 90 ps
   cts: WNS 52.6 ps, TNS 0.0 ps, hold WNS 10.0 ps, hold TNS 0.0 ps, stage margin 30 ps
   route: global route WNS 42.5 ps, TNS 0.0 ps, hold WNS -2.6 ps
   route: after repair WNS 63.9 ps, TNS 0.0 ps, hold WNS 10.1 ps
   route: detailed route done, 0 DRC violations
   eco: before: 495 slew, 0 capacitance and 0 fanout violations, least slew slack -14.0% of its limit
   eco: 89 cells added, 23 resized, 0 moved, 0 removed, 212 nets to route again
   eco: after: 0 slew, 0 capacitance and 0 fanout violations, least slew slack 11.7% of its limit
   final: extracted WNS 63.1 ps, TNS 0.0 ps, hold WNS 9.8 ps, hold TNS 0.0 ps

.. image:: img/final-f33.png
   :width: 320

Of the 495 pins over the slew limit before the ECO stage, with the test controls free of case
analysis, none was left after it. All nine own checks pass on F33, run at commit 6deb0fc on its
build:

.. code-block:: text

   check-scan: PASS chains shifting exactly their length: 16 of 16
   check-reset: PASS unknown control outputs after reset: 0 of 7
   check-rdc: PASS 4 reset synchronizer registers, each cleared by its own domain's reset
   check-vt: PASS SLVT share 2.5% of 79013 cells (at most 32%)
   check-rc: PASS layers with the median estimate/extraction in 0.95 to 1.05: 6 of 6
   check-gr: PASS setup WNS at global route 63.9 ps against extracted 63.1 ps, difference +0.8 ps (at most 25 ps either way)
   check-stages: PASS stage margins covering the next loss: 4 of 4
   check-util: PASS starting utilization 51.9% (target 52% within 1 point), placed 56.1%
   check-line-budget: PASS 8 of 8 cases within 5140 cycles

The placement stage ended at -197.3 ps on the path from ``u_labeler.u_closing.fifo_label`` to
region-table bank 2, before any setup repair, and lost 15.4 ps to the start of the clock tree,
whose repair took the design to +52.6 ps.

The whole sign-off, ``signoff run signoff/dru.toml -j 8 --record`` in a clean worktree of commit
9452466 with F33's build and views, took 32 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed      drop/VDD 1.0111 % (at most 3), drop/VSS 1.075 %
   PASS  power        4 of 4 items passed      46.03 mW on the run case=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed      52796 markers lie in 13 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed      0 shorts, 0 of 78732 nets open
   PASS  mutants      2 of 2 items passed      30 of 30 caught, 18 of 20 caught
   PASS  coverage     3 of 3 items passed      98.96 % of lines, 98.238 % of branches
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS dru: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The worst setup path runs from ``u_labeler.u_regions.f_op[26]`` to the address of region-table bank
2 (+71.6 ps), and the worst hold path into a scan input of the labeler at the fast corner (+9.4 ps).
The lock is not applicable in a worktree outside the project's root. The sign-off at the project's
root compared it (``--only lock,design,bench,mutants,coverage``, PASS), and the ``--release`` run
below compares it too. The mutant survivors are 93 and 109 of ``control``, as in release 1.6.

``make scan-enable-timing`` with the sign-off's parasitics:

.. code-block:: text

   scan enable: slow: scan_en reaches 19374 scan flops and 242 clock gates
   scan enable: slow: shift constraints, setup slack 3972.9 ps at u_labeler.g_turn_free[1].u_gate.u_icg/SE, hold slack 51.6 ps at spare_0_0_pix_flop_0/SE
   scan enable: slow: scan_en must settle 1748.5 ps before the next clock edge at the pins, for u_labeler.g_turn_free[1].u_gate.u_icg/SE
   scan enable: slow: scan_en may change from 184.3 ps after a clock edge at the pins, for spare_0_0_pix_flop_0/SE
   scan enable: fast: shift constraints, setup slack 5010.4 ps at u_labeler.g_state[1].u_gate.u_icg/SE, hold slack 18.8 ps at u_output.g_pixel[58].word[15]$_DFF_P_/SE
   scan enable: fast: scan_en must settle 817.7 ps before the next clock edge at the pins, for u_labeler.g_state[1].u_gate.u_icg/SE
   scan enable: fast: scan_en may change from 128.0 ps after a clock edge at the pins, for u_output.g_pixel[58].word[15]$_DFF_P_/SE

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - F29 (release 1.6)
     - F30
     - F31
     - F32
     - F33 (release 1.7)
   * - RTL, flow
     - f71f2f9, 1a732ab
     - 1d8fd87, 1a732ab
     - 1d8fd87, dd676ef
     - c63fa78, dd676ef
     - 2ed17b7, dd676ef
   * - synthesis cells, registers
     - 69,372, 19,169
     - 69,617, 19,169
     - 69,617, 19,169
     - 69,035, 19,170
     - 69,699, 19,170
   * - placement end to clock-tree start (ps)
     - -76.7 to -137.8
     - -141.7 to -267.0
     - -140.6 to -172.1
     - -121.0 to -192.2
     - -197.3 to -212.7
   * - setup, flow extraction and sign-off (ps)
     - +85.4, +91.2
     - +80.7, not run
     - +67.2, not run
     - +102.2, not run
     - +63.1, +71.6
   * - hold at sign-off (ps)
     - +9.2
     - not run
     - not run
     - not run
     - +9.4
   * - power on the workload (mW)
     - 46.93
     - not run
     - not run
     - not run
     - 46.03
   * - own checks
     - 9 of 9
     - 7 of 8 run
     - 8 of 8 run
     - 7 of 8 run
     - 9 of 9

Setup slack at sign-off fell from +91.2 ps to +71.6 ps. The placement of each netlist differs from
draw to draw (F30 and F31 place the same netlist with a different step and end 1 ps apart, then
differ by 13.5 ps extracted), and F33's worst path is a region-table address, not a path of the
input unit.

Not run or not checked
----------------------

* The deck ran on two draws of 120 of the die's 600 windows, the sign-off's own and ``--seed 2``
  (``signoff run signoff/dru.toml --only drc --seed 2`` on F33: pass, 56,576 stock markers in 13
  rules). Their overlap was not worked out, so at most 240 windows were checked.
* F30, F31 and F32 were judged by the own checks and partial sign-offs, without a whole sign-off.
  F32's build was overwritten by F33's, so its area and congestion reports were not kept.
* F32's failed ``check-gr`` was not traced beyond its worst path.
* The probes of R83 that fail on the bench (``weak_overcount2`` and ``weak_overcount2_row`` from
  ``model/pairing_probes.py``) are outside the sign-off's runs, and the runs of 33 headers after a
  reset and of 32 lost left frames are seen in the model only.
* No metal-only trial was made on F33, and its spare table was read by ``make spare-table`` only:
  98 clusters, 1,776 spares and 98 ties, every logic cell within 21.2 um of a spare of each kind.
* No test patterns were made.

Release runs
------------

The whole sign-off with ``--release`` at commit d0f0469, in a worktree beside the project's root
with F33's build, gave **SIGNOFF PASS**, 30 passed, with the lock compared and all 24 items of the
record matched, in 35 minutes. ``make signoff THREADS=6 ROUTE_THREADS=6 SIGNOFF_THREADS=8`` from a
clean clone of commit dc285e1, whose build inputs are those of d0f0469, with an empty build folder,
rebuilt F33 byte for byte and passed 11 of 11 steps:

.. code-block:: text

   3e9078fd6db9ce5f...  build/dru/final/dru.def (F33's)
   935ac4b0a63ff07b...  build/dru/synth/dru.v (F33's)
   PASS  record       24 of 24 items passed
   SIGNOFF PASS dru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ci: total 35:37
   11 passed, 0 failed

With the two failing probes listed in tb/pending under a key of the project's own (commit b5f29b5),
the whole sign-off with ``--release`` at b5f29b5 gave **SIGNOFF PASS** again, 30 passed, record 24 of
24, in 40 minutes.

``bash .ci/run`` from a clean clone of commit 3a1a41c with an empty ``HOME`` passed 8 of 8 steps in
10 minutes 49 seconds (function, model, flow, rdc, equiv, early, check, check-util). The commits
after it change documents, records and results, not the RTL, testbench, cases or flow.
