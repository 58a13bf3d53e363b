Placement slack against the routed result
=========================================

The placement stage read -100.3 ps on run G0, which ended at +133.2 ps after extraction, and
+27.5 ps on F10, which ended at +67.4 ps. Both runs were rebuilt for this record and gave the
same figures to the picosecond: G0 from commit bd6022d in a build folder of its own, and F10 from
the current checkout, whose RTL and flow are those of F10. Slack is setup slack at the slow corner.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - run, stage
     - start, end
     - slack
     - largest delays
   * - G0, placement
     - ``u_labeler.u_regions.g_bank[2]`` SRAM (``rd_out[69]``) to
       ``u_labeler.u_regions.desc_fifo_count[1]``
     - -100.3 ps
     - SRAM clock to output 239.8 ps into 34.6 fF, wire to the first gate 96.8 ps, AO32x1 83.9 ps
       at 136 ps of input slew
   * - G0, extracted
     - ``m_pix_tready`` to ``u_output.pix_stored[5]``
     - +133.2 ps
     - input delay 400 ps, input buffer 62.7 ps, FAx1 52.7 ps; budget counted from 233.6 ps,
       capture clock at 196.3 ps
   * - F10, placement
     - ``u_input.iss_left[36]`` to ``u_subpixel.s1_sum[13]``
     - +27.5 ps
     - a carry chain of FAx1 and MAJx2 cells of up to 62 ps each, wires under 0.3 ps
   * - F10, extracted
     - ``u_labeler.u_regions.u_op[35]`` to ``u_labeler.u_regions.s_data[37]``
     - +67.4 ps
     - clock to output 72.7 ps, OA331x1 70.8 ps, AO332x1 68.1 ps; launch clock at 259.5 ps,
       capture at 223.3 ps with 26.6 ps of common-path credit

Each worst path was also timed at the other stage. G0's SRAM path read +255.5 ps after extraction
and its port path +106.0 ps at placement. F10's carry chain read +208.1 ps after extraction and
its labeler path +102.3 ps at placement.

Cause
-----

The placement stage estimated every signal wire with the kit's single value, 32.3 ohm/um and
0.173 fF/um, which is a mean over all layers. The router takes long nets to M5, M6 and M7, at 12
to 19 ohm/um. On G0's placement the global routes of the same cells read +26.4 ps, against
-100.3 ps by the estimate, and the whole miss sat in the SRAM output net. The clock tree stage then
repaired that phantom miss with its own estimate, and the path reached extraction rebuilt from
SLVT and remapped cells. The routed layers of F10, with each net weighted by the square of its
length (the weight of a wire's delay), give 20.4 ohm/um and 0.163 fF/um.

.. list-table:: Routed signal nets of F10, by length
   :header-rows: 1

   * - length
     - nets
     - ohm/um
     - fF/um
     - on M5 to M7
   * - under 10 um
     - 48,596
     - 36.3
     - 0.181
     - 4%
   * - 10 to 25 um
     - 4,285
     - 27.9
     - 0.171
     - 32%
   * - 25 to 50 um
     - 2,814
     - 23.9
     - 0.167
     - 48%
   * - 50 to 100 um
     - 1,826
     - 20.4
     - 0.163
     - 63%
   * - 100 um and over
     - 353
     - 16.1
     - 0.158
     - 80%

F10's labeler path lost 34.9 ps from placement to extraction. Of that, 17.4 ps was clock to
output, because the ideal clocks had no slew while the tree gives about 40 ps at the register
clock pins. The logic took 23.2 ps more after later repairs moved cells from LVT to RVT, and the
tree cost 9.6 ps after common-path credit, against 15.3 ps less setup time.

With the wires fitted and the clock slew below, a third loss showed on G0's netlist (run G2). Its
placement read +46.9 ps, and before repair at the tree -15.0 ps, on ``m_pix_tready`` to
``u_output.pix_stored[6]``, which lost 75.4 ps. Behind
the tree the port budget counts from the late arrival at the reference register (264.6 ps) and
the capture uses an early arrival (222.7 ps), with no common-path credit between them. The tree
stage also buffers the port (32.7 ps), and setup time grew by 5.5 ps. On F11 the largest loss at
the tree was 24.8 ps, on an inner path into a region-table SRAM.

Fix
---

The estimates before routing (placement and clock tree) now use 20.4 ohm/um and 0.163 fF/um for
signal wires, and the ideal clocks of the placement stage carry 40 ps of slew. The placement margin
is 90 ps, to cover the port paths: 10% of the mean latency (25 ps), up to the 30 ps skew bound
between the reference and capturing registers, and the port buffer (about 33 ps). flow/config.tcl
gives the values with their derivation.

A trial that also repaired setup to the margin at placement read +138.3 ps on F10 there, and the
port paths then lost 68.3 ps at the tree. The placement stage therefore keeps no setup repair,
and its figure stays one before repair.

.. list-table:: Setup WNS by stage (ps, slow corner)
   :header-rows: 1

   * - stage
     - G0
     - G0, fitted wires only
     - G2 (G0 fixed)
     - F10
     - F10, fitted wires only
     - F11 (F10 fixed)
   * - placement
     - -100.3
     - -101.9
     - +46.9
     - +27.5
     - +25.2
     - +52.4
   * - clock tree, before and after repair
     - -111.2, +25.9
     - -124.4, +16.5
     - -15.0, +14.5
     - +17.7, +46.1
     - +14.6, +24.2
     - +27.6, +14.0
   * - global route, before and after repair
     - +32.2, +121.5
     - +8.8, +112.2
     - +19.9, +97.9
     - +57.2, +61.8
     - +26.6, +99.4
     - +31.9, +127.9
   * - extracted
     - +133.2
     - +132.1
     - +105.5
     - +67.4
     - +113.2
     - +131.9
   * - hold, extracted
     - +7.7
     - +9.3
     - +9.4
     - +8.3
     - +7.5
     - +9.7
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

With the wires fitted alone, G0's placement still read -101.9 ps, on an INVx1 driving 14 fF at
177 ps of slew, which the tree stage's repair sized up. With the clock slew added as well, global
placement did not leave that path, and every stage of G2 and F11 covers the next stage's loss with
the new margins. F11:

.. code-block:: text

   check-stages: placement    ends at     52.4 ps, clock tree starts at     27.6 ps: loss    24.8 ps, margin   90 ps, covered
   check-stages: clock tree   ends at     14.0 ps, global route starts at     31.9 ps: loss   -17.9 ps, margin   30 ps, covered
   check-stages: global route ends at    127.9 ps, ECO, extracted starts at    131.9 ps: loss    -4.0 ps, margin   25 ps, covered
   check-stages: PASS stage margins covering the next loss: 4 of 4

G2, which has no ECO stage, gives the same result from its logs: it lost 61.9 ps at the tree,
within the 90 ps, and gained at every later stage.

Not checked
-----------

The sign-off command ran its slack and electrical checks on F11, and both passed (setup
+146.3 ps and hold +9.3 ps, worst over both modes and all corners, 13 of 13 electrical items). Its
other checks were not run on F11, and none on G2. G2 was built with the flow of commit bd6022d plus
these changes, without the ECO stage. The placement figure remains a figure before timing repair,
and the repair on the global routes adds what no earlier stage foresees (4.6 ps on F10, 96.0 ps
on F11). The port loss is covered by the margin, not modelled at placement.

The picture is F11's routed block, the RTL of F10 with the flow of this record.

.. image:: img/final-f11.png
   :width: 300
