Post-route ECO, worst paths and clock latencies
===============================================

The flow now has an ECO stage between detailed routing and the final layout. It extracts the
routed layout with the kit's rules, reads the parasitics into each corner separately, and repairs
what misses the stage's margins (5 ps of setup, 2 ps of hold, any slew, capacitance or fanout
violation) with the tool's repair commands. The changed cells are legalized with every other
cell locked, the wires of each net whose pins changed are removed, and the router routes them
again from an incremental global route. The stage then extracts again and keeps the repair only
if the router left no violation or unrouted net and no slack fell below the lower of its old value
and the margin. Otherwise the routed layout goes on unchanged. ``eco/eco.rpt`` lists the decision,
the slack before and after at both corners, and the cells added and resized.

F10 and F11
-----------

Neither layout had anything to repair, so the final layout is the routed one.

.. code-block:: text

   verdict: nothing to repair
   corner check    WNS before    WNS after   TNS before    TNS after
   slow   setup          67.4         67.4          0.0          0.0
   slow   hold           29.3         29.3          0.0          0.0
   fast   setup         304.8        304.8          0.0          0.0
   fast   hold            8.3          8.3          0.0          0.0

Two trials on F10's routed layout exercised the repair. With a temporary configuration asking for
90 ps of setup and 12 ps of hold, the stage added 2,557 hold cells and one buffer, resized 26
cells and routed 5,194 nets again in 43 s, with no router violation:

.. code-block:: text

   eco: 2558 cells added, 26 resized, 0 moved, 0 removed, 5194 nets to route again
   eco: detailed route done, 0 DRC violations
   eco: after, slow: setup WNS 90.8 ps, TNS 0.0 ps, hold WNS 33.0 ps, TNS 0.0 ps
   eco: after, fast: setup WNS 312.2 ps, TNS 0.0 ps, hold WNS 13.8 ps, TNS 0.0 ps
   eco: repair kept

In the second trial a test script, kept outside the repository, slowed two cells of the worst path
after the repair. The stage dropped the repair and wrote the routed database unchanged, byte for
byte:

.. code-block:: text

   eco: repair dropped, routed layout kept: slow setup WNS -184.8 ps against 67.4 ps, slow setup TNS -9389.2 ps against 0.0 ps

Worst paths at sign-off extraction
----------------------------------

The final stage writes ``worst_paths_slow.rpt`` and ``worst_paths_fast.rpt`` from the flow's
extraction. Clock times are those of the path, before common-path credit. F10:

.. code-block:: text

   setup, slow corner: slack +67.4 ps (MET)
     from  u_labeler.u_regions.u_op[35]$_DFF_P_, clock at 259.5 ps
     to    u_labeler.u_regions.s_data[37]$_DFFE_PP_, clock at 223.3 ps
     data  874.7 ps in 22 steps; the largest:
             72.7 ps  u_labeler.u_regions.u_op[35]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
             70.8 ps  _064576_/Y (OA331x1_ASAP7_75t_R)
             68.1 ps  _064510_/Y (AO332x1_ASAP7_75t_R)
             59.6 ps  _064515_/Y (AO331x1_ASAP7_75t_R)
   hold, fast corner: slack +8.3 ps (MET)
     from  u_output.g_record[2].word[22]$_DFF_P_, clock at 132.8 ps
     to    u_output.g_record[14].word[1]$_DFF_P_, clock at 163.5 ps
     data  39.3 ps in 2 steps; the largest:
             39.2 ps  u_output.g_record[2].word[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
              0.1 ps  u_output.g_record[14].word[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

The worst hold path is a scan link between two output records, whose capture register is
clocked 30.7 ps after the launching one. F11, the layout of the flow of record 011:

.. code-block:: text

   setup, slow corner: slack +131.9 ps (MET)
     from  u_labeler.u_closing.cur_bits[10]$_DFFE_PP_, clock at 244.0 ps
     to    u_labeler.u_closing.cur_single$_DFFE_PP_, clock at 206.9 ps
     data  807.4 ps in 18 steps; the largest:
            127.9 ps  u_labeler.u_closing.cur_bits[10]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
            104.5 ps  _088364_/SN (FAx1_ASAP7_75t_R)
             57.1 ps  _088370_/Y (AO32x1_ASAP7_75t_R)
             52.7 ps  _063794_/Y (INVx1_ASAP7_75t_R)
   hold, fast corner: slack +9.7 ps (MET)
     from  u_output.g_pixel[11].word[27]$_DFF_P_, clock at 120.4 ps
     to    u_output.g_pixel[10].word[27]$_DFF_P_, clock at 146.5 ps
     data  37.0 ps in 2 steps; the largest:
             36.9 ps  u_output.g_pixel[11].word[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
              0.1 ps  u_output.g_pixel[10].word[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

.. image:: img/final-f10.png
   :width: 300

Clock latencies
---------------

The final stage also writes ``clock_latency.rpt``: for each clock and corner, the latency of
every register and SRAM clock pin, taken midway between its early and late arrival so that the
derates cancel, as for the mean arrival that the port budgets use.

.. list-table:: Clock latency of F10 after extraction (ps)
   :header-rows: 1

   * - clock, corner
     - sinks
     - min
     - mean
     - max
     - skew
   * - ``clk_pix``, slow
     - 12,853 registers
     - 222.4
     - 241.3
     - 251.6
     - 29.2
   * - ``clk_pix``, slow
     - 11 SRAM clock pins
     - 227.4
     - 237.6
     - 242.9
     - 15.4
   * - ``clk_pix``, fast
     - 12,853 registers
     - 139.9
     - 149.6
     - 158.2
     - 18.3
   * - ``clk_pix``, fast
     - 11 SRAM clock pins
     - 143.6
     - 148.1
     - 155.5
     - 11.9
   * - ``clk_fab``, slow
     - 154 registers
     - 136.7
     - 137.7
     - 138.3
     - 1.6
   * - ``clk_fab``, fast
     - 154 registers
     - 86.7
     - 87.6
     - 88.1
     - 1.4

The clock tree stage, on placement estimates, gave F10 mean latencies of 265.7 ps (slow) and
165.3 ps (fast) for ``clk_pix`` and 157.6 ps and 99.9 ps for ``clk_fab``. Extraction reads 12 to
24 ps less. The SRAM clock pins average within 4 ps of the register mean, and each lies within
14 ps of it. On F11 the ``clk_pix``
registers read 213.3 to 237.8 ps (mean 225.2 ps) at the slow corner and 128.3 to 146.3 ps
(mean 136.4 ps) at the fast one, and its SRAM clock pins average 229.6 ps and 141.8 ps.
``clk_fab`` reads 136.5 ps and 87.0 ps.

Not checked
-----------

Neither F10 nor F11 needed a repair, so the repair has only run on margins raised for the trial.
The stage repairs no antenna violation, since the kit has no antenna rules. Of the sign-off
command's checks, only slack and electrical ran on F11, and both passed (setup +146.3 ps, hold
+9.3 ps). The own checks on F11 passed: check-stages 4 of 4, check-gr (-4.0 ps), check-rc 6 of 6,
check-vt (SLVT 2.9%), check-util (52.0%, placed 55.3%) and check-scan 16 of 16. The picture is
that of F10. F11 has a new placement but was not drawn for this record.
