Outline of release 1.2
======================

Release 1.1's netlist filled 60.1% of the outline frozen at RTL freeze, against the specification's
52% starting utilization. This record lays the same netlist out in the outline that 52% and 1.5:1
give it, a core of 180.47 x 270.81 um and a die of 193.43 x 290.25 um (56,142 um2 against the
limit of 56,250 um2). Synthesis gives the same netlist byte for byte (sha256 ``0e83a04f2012...``
for release 1.1's F16 and for F17 and F18): 72,698 cells, 19,148 of them registers.

Where F16 was short of room
---------------------------

``make maps`` draws the placement density, the placement of each unit and the use of the routing
tracks of a layout (``flow/layout_maps.py``). On F16:

.. image:: img/f16-units.png
   :width: 60%

.. image:: img/f16-density.png
   :width: 45%

.. image:: img/f16-routing.png
   :width: 90%

* The density peaked at 94% of the rows at the foot of the merger table, where the merger-table and
  merge-stack control had only the top of the line banks' channel, and at 80% at the mouth of the
  second region channel.
* All 23 overflowing global-route tiles were horizontal. 13 lay over region bank 0, and 24 of their
  25 nets carried region-table read data. The banks stood flipped, so their read pins were at the
  north edge, and the gates that join the four banks' read data sat behind bank 0 in the north-west
  corner. 351 nets had cells on both sides of bank 0 within the band.
* 7 tiles lay over the north end of the west line bank, 2.1 um below the band, on nets of the
  labeler's decision registers, the region queues and buffered high-fanout nets.

What changed
------------

* The outline of the limits, frozen in the flow settings. Line banks and right window stay on
  the south edge, the band and the north-east corner on the north edge, which opens a 20.0 um
  strip between them and 19.2 um of rows between the band and the merger table.
* The region-table, merger-table and merge-stack banks stand upright, with their read pins at the
  foot. A placement of the new outline with the banks flipped still had 282 nets across bank 0,
  and upright 63.
* Soft blockages 5.4 um deep keep global placement out of the channel mouths.
* Placement runs without the placer's own repair passes (below).

The specification's Floorplan section gives the reasons in full, and ``make unit-table`` the size
of each unit.

Placement as a judge
--------------------

F15 and F16 placed the same netlist, renamed, at -134.5 ps and -8.4 ps. Timing-driven global
placement sizes and buffers twice on its way, at overflows of 0.3 and 0.18, and keeps what it
changed. Which paths those passes take depends on the half-spread placement of the moment, and so
on the draw. In F15 they left the fitter's divider in RVT full adders (a ripple of 13 ``FAx1``
cells, -134.5 ps), where F16's passes had put the same cells in LVT. With ``-keep_resize_below_overflow 0``
the placer weights nets by slack but leaves the netlist alone, and the first repair is the clock
tree stage's.

Worst setup slack after placement in ps at the slow corner, three draws (``-random_seed`` 1 to 3)
each, the netlist of release 1.1:

.. list-table::
   :header-rows: 1

   * - outline and banks
     - placer's repair passes kept
     - without them
   * - F16's outline, flipped banks
     - -8.4, -51.1, -44.9 (F15: -134.5)
     - -180.6, -178.5, -175.5
   * - new outline, flipped banks
     - -74.4, -140.9, -28.9
     - -137.1, -126.9, -127.0
   * - new outline, upright banks
     -
     - -131.5 (F17), -241.4 (F18)

With the passes kept, the draws of one floorplan spread over 112 ps, more than the difference
between the floorplans. Without them they spread over 5 and 10 ps, and the new outline reads 40 to
50 ps better than F16's. F18 placed the same floorplan as F17 with only the signal-layer
capacitance of the set-up changed, and read -241.4 ps on one net: ``u_regions.f_op[25]`` to the
address pins of region bank 2, 80 um up its channel, through a chain of slew buffers of the
placement's repair. Its next path read -134.4 ps. The figure therefore judges a floorplan within
a few ps except where one long net to a macro pin dominates, which the worst path shows.

Trial T4 laid out the commit of F17 with the passes kept, to see what the change costs at the end:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - F17, passes off
     - T4, passes kept
   * - placement
     - -131.5
     - -43.1
   * - clock tree, before and after repair
     - -135.3, +75.4
     - -61.6, +61.1
   * - global route, before and after repair
     - +45.4, +109.1
     - +39.1, +123.0
   * - extracted, setup and hold
     - +119.1, +8.4
     - +137.0, +8.5
   * - global-route overflow tiles
     - 4
     - 5

T4 ran at four threads, F17 at six. T4 ended 17.9 ps ahead. That is less than the 34.6 ps by which
F18 ended behind F17 with only the set-up's layer capacitance changed, so the flow keeps the stable
placement figure.

Layouts F17 and F18
-------------------

F17 laid out commit 95e3b76 at six threads: +119.1 ps of setup and +8.4 ps of hold extracted, no
router violation, 4 overflowing tiles before repair. Two own checks missed:

* ``make check-rc`` read the fitted capacitance of M6 at 1.070 times the extraction, and the other
  layers at 1.015 to 1.046 (F16: 1.005 to 1.032). The set-up now carries the fit of F17
  (commit 8311e8d), which brings each layer's median to 1.
* ``make check-stages`` printed ``loss 30.0 ps, margin 30 ps, NOT COVERED`` for the clock tree.
  The loss was 75.4 - 45.4 ps, equal to the margin, and the check's floating-point remainder made it
  a miss. It now rounds to the 0.1 ps of the logs (commit cff45f8), and a loss of 30.1 ps on an
  edited log still fails. The loss fell on the location-bit select of the region table
  (``queue_read[4]`` to ``f_loc_k``), an inverter driving 111 loads whose global route is longer
  than its placement estimate.

F18 laid out commit 8311e8d with that fit, at ``THREADS=6 ROUTE_THREADS=6``.

.. image:: img/final-f19.png
   :width: 60%

.. image:: img/f18-routing.png
   :width: 90%

.. image:: img/f18-units.png
   :width: 60%

F18's sign-off, stopped after 19 checks, failed one: the slew of the ``test_mode`` net at the slow
corner.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 851 s
           fail slew/func/SS: 3 pins over; worst _094119_/B 0.3274 ns (at most 0.32), _091149_/A2 0.3274 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst _094119_/B 0.3274 ns (at most 0.32), _091149_/A2 0.3274 ns (at most 0.32)

The net runs from the port buffer of ``test_mode`` at the south edge to eight loads up to 173 um
north, 28.6 fF of wire, which the taller die lengthened. The flow holds ``test_mode`` and ``scan_en``
by case analysis in mode ``func``, and its timer checks no slew on a constant net, so the ECO stage
saw no violation (its worst slew was 280.1 ps). With the case analysis lifted the flow's extraction
reads 321.7 ps, and the sign-off's 327.4 ps.

The ECO stage now checks and repairs the limits with the test controls free of case analysis and
keeps 10% of every slew limit (commit 7d57944). F19 is F18's routed layout taken through the ECO and
final stages again, at the same thread counts:

.. code-block:: text

   eco: before: 2 slew, 0 capacitance and 0 fanout violations, least slew slack -0.5% of its limit
   eco: repairing slew
   eco: 43 cells added, 1 resized, 0 moved, 0 removed, 86 nets to route again
   eco: detailed route done, 0 DRC violations
   eco: after, fast: setup WNS 305.3 ps, TNS 0.0 ps, hold WNS 10.2 ps, TNS 0.0 ps
   eco: after: 0 slew, 0 capacitance and 0 fanout violations, least slew slack 12.5% of its limit
   eco: repair kept

The repair put two buffers on the ``test_mode`` net and resized its port buffer. The 41 other cells
are hold buffers that the hold repair adds on its own at endpoints that meet hold by less than its
allowance for coupling, which took the fast hold from +8.7 to +10.2 ps.

Sign-off of F19
---------------

``signoff run signoff/dru.toml -j 8 --record`` on F19, from the working checkout at commit 425092c
(F19's views committed), took 51 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 625 s
   PASS  rtl          6 of 6 items passed, 1094 s
   PASS  electrical   13 of 13 items passed, 722 s
     slew/func/SS pass 0 pins over; worst _097128_/A2 0.2748 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 734 s
     setup/func/SS pass 0.094338 ns (at least 0), u_labeler.u_regions.queue_read[4]$_DFFE_PP_/QN to u_labeler.u_regions.f_loc_l$_DFFE_PP_/D
     hold/func/FF pass 0.00933 ns (at least 0), u_labeler.g_turn_free[8].bits[12]$_DFF_P_/QN to u_labeler.parity[266]$_DFFE_PP_/SI
     setup/shift/SS pass 0.65197 ns (at least 0), u_desc_cdc.g_entry[3].word[78]$_DFF_P_/QN to u_desc_cdc.out_word[78]$_DFFE_PP_/D
   PASS  power        4 of 4 items passed, 1608 s
     total pass 85.55 mW on the run case=workload, mode func, corner TT
   PASS  clocks       16 of 16 items passed, 1809 s
     port_skew/func/SS/clk_pix pass 0.007469 ns (at most 0.05); 0 of 234 port registers over
   PASS  ir           2 of 2 items passed, 1898 s
     drop/VDD pass 1.6264 % (at most 3), 11.4 mV at u_lrcheck.u_window.g_64x64.u_macro (84.046, 23.664)
     drop/VSS pass 2.1129 % (at most 3), 14.8 mV at clkbuf_leaf_124_clk_pix (149.094, 278.64)
   PASS  drc          3 of 3 items passed, 2971 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 52090 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3062 s
     all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
     bench_line_cycles pass 4933 (at most 5144)
     die_area_um2 pass 56142 (at most 56250)
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The equivalence check proves the final netlist equal to the RTL with ``scan_en`` at 0, and the RTL
check pairs the registers of synthesis with the RTL, so the netlist is release 1.1's in function as
well as byte for byte at synthesis. The record (runs/signoff.csv) was renewed with 22 figures. The
survivors of the mutant draw are 31, 92 and 105, each argued in tb/README.rst, and survivor 20 of
F16's draw is caught by ``alias_sweep``. The worst VSS drop moved from the right-window register
file (1.58% in F16) to a clock leaf buffer in the new rows between the band and the merger table, at
the north edge.

All nine own checks pass on F19:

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
     - pass, SLVT 1.4% of 79,222 cells
   * - ``check-rc``
     - pass, 6 of 6 layers, medians 0.984 to 1.011
   * - ``check-gr``
     - pass, 67.2 ps at global route against 84.5 ps extracted
   * - ``check-stages``
     - pass, 4 of 4
   * - ``check-util``
     - pass, 52.4% at the start, 56.0% placed
   * - ``check-line-budget``
     - pass, 8 of 8 cases within 5,140 cycles

Worst paths
-----------

From ``final/worst_paths_slow.rpt`` and ``worst_paths_fast.rpt`` of F19 (extracted parasitics):

.. code-block:: text

   setup, slow corner: slack +84.5 ps (MET)
     from  u_labeler.u_regions.queue_read[4]$_DFFE_PP_, clock at 272.1 ps
     to    u_labeler.u_regions.f_loc_l$_DFFE_PP_, clock at 231.8 ps
     data  850.7 ps in 24 steps; the largest:
             86.5 ps  load_slew22546/Y (BUFx5_ASAP7_75t_R)
             75.5 ps  _104142_/Y (OA222x2_ASAP7_75t_L)
   hold, fast corner: slack +10.2 ps (MET)
     from  u_output.g_pixel[43].word[14]$_DFF_P_, clock at 143.9 ps
     to    u_output.g_pixel[45].word[14]$_DFF_P_, clock at 171.7 ps
     data  37.0 ps in 2 steps

The setup path is the location-bit select of the region table: the queue head's label picks one of
512 location bits. Its launch register sits 40 ps later on the tree than its capture register, and
the sign-off reads the same path at +94.3 ps. The hold path is a scan shift between two words of the
pixel FIFO.

Against F16
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - F16, release 1.1
     - F19, release 1.2
   * - setup WNS (ps): placement
     - -8.4
     - -241.4 (placer's repair passes off)
   * - clock tree, before and after repair
     - -51.0, +23.6
     - -252.5, +48.7
   * - global route, before and after repair
     - +40.7, +92.5
     - +23.7, +67.2
   * - extracted, flow; sign-off
     - +100.5; +101.6
     - +84.5; +94.3
   * - hold WNS (ps): clock tree, global route, extracted, sign-off
     - +10.0, +10.1, +9.3, +9.3
     - +10.0, +10.3, +10.2, +9.3
   * - TNS (ps): placement, clock tree start; after
     - -13.6, -198.3; 0
     - -5,581.6, -11,112.5; 0
   * - power on the workload (TT)
     - 85.46 mW
     - 85.55 mW
   * - static drop VDD, VSS
     - 1.63%, 1.58%
     - 1.63%, 2.11%
   * - wire length: global route, routed
     - 780,274 um, 597,406 um
     - 728,603 um, 555,479 um
   * - ``clk_pix`` latency at SS: least, mean, most (skew)
     - 239.1, 246.5, 255.0 ps (15.9)
     - 242.4, 254.3, 265.4 ps (23.0)
   * - ``clk_fab`` latency at SS: least, mean, most (skew)
     - 137.9, 139.1, 140.3 ps (2.4)
     - 143.0, 144.6, 145.7 ps (2.7)
   * - global-route overflow before repair
     - 23 tiles
     - 3 tiles
   * - router violations; DRC
     - 0; 0 (44,667 stock markers, 107 of 532 windows)
     - 0; 0 (52,090 stock markers, 120 of 600 windows)
   * - run time at 6 threads: synthesis to GDS; sign-off
     - 7.8 min; 55 min
     - 3.8 min for F18 and 1.2 min for F19's ECO and final stages; 51 min

The run times were taken from the stage outputs' times on a machine that ran other work at the
same time, so they compare only roughly. The latencies are the flow's, at the registers.

Timing in shift mode
--------------------

In release 1.1 two timers read F16's shift mode 175 ps apart at the slow corner (about 638 against
813 ps). The cause is the kit's clock-gate model, not the constraints: the flow notes (Timing in
shift mode) give it. The flow's timer, the sign-off and OpenROAD with libraries without the
clock gates' conditional arc agree within 1 ps on the flow's and the sign-off's extraction.

Clean clone of release 1.2
--------------------------

``make signoff THREADS=6 ROUTE_THREADS=6 SIGNOFF_THREADS=8`` in a clean clone of the release
commit b4bf859, outside the project folder, with an empty build folder, exited 0 after 58.9
minutes. It built F19 in one go: the synthesized netlist and the final DEF equal F19's byte for
byte, with the same ECO repair (2 slew violations before, 0 after, least slew slack 12.5%). The lock check
does not apply in a clone outside the project folder, which has no locked limits beside it.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 676 s
   PASS  ir           2 of 2 items passed, 2243 s
   PASS  drc          3 of 3 items passed, 2858 s
   PASS  mutants      2 of 2 items passed, 2971 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ci: summary
     signoff    passed                                   49:41
     check-scan passed                                   0:03
     check-reset passed                                   0:01
     check-rdc  passed                                   0:12
     check-vt   passed                                   0:01
     check-rc   passed                                   0:31
     check-gr   passed                                   0:10
     check-stages passed                                   0:00
     check-util passed                                   0:01
     check-line-budget passed                                   2:18
   10 passed, 0 failed

``bash .ci/run`` in another clean clone of b4bf859 with an empty ``HOME``: 8 passed, 0 failed
(``check-util`` among them, now off the pending list), 18:44.

After the release, the unit table's synthesis was merged into the main synthesis script (commits
eb20349 and 609cf8f). ``make final THREADS=6 ROUTE_THREADS=6`` at 609cf8f gave the same synthesized
netlist and final DEF as F19, byte for byte, and the nine own checks passed on it.

What was not done
-----------------

* F19 was first built in two parts, F18's stages up to routing and F19's ECO and final stages, at
  the same thread counts. Only the clean clone built it in one go.
* The mutants, the DRC windows and the SRAM views are as in release 1.1: typical-only SRAM timing,
  120 of 600 windows checked by the sign-off's draw.
* T4 ran once. Whether the placer's passes help or hurt on average was not measured over draws.
