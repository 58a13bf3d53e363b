Power of release 1.3
====================

Release 1.2 (layout F19) drew 85.55 mW on the testbench's workload at the typical corner, and the
specification now asks for 77.0 mW at most, with the same function, timing targets and line budget.
This record measures where F19's power goes, gates the clocks that the measurement names, and lays
out F20 to F23. F23 is the layout of release 1.3. It draws 46.27 mW, and its whole sign-off in
both modes at every corner gave SIGNOFF PASS with the record renewed.

Where the power went
--------------------

``make power-table`` splits a sign-off run's power figures by group and by unit and gives the
enabled cycles of each macro port (``flow/power_table.py``). On F19, from its sign-off's power check
at commit 425092c, run again under the new limits (``signoff run --only power``, same 85.55 mW):

.. list-table::
   :header-rows: 1

   * - group
     - F19 (mW)
     - share
   * - clock network (buffers and clock gates)
     - 8.05
     - 9.4%
   * - registers
     - 15.88
     - 18.6%
   * - combinational
     - 1.50
     - 1.8%
   * - macros, from their Liberty
     - 39.12
     - 45.7%
   * - macros, fixed by the limits
     - 21.00
     - 24.5%
   * - total
     - 85.55
     - 100%
   * - of which leakage
     - 1.46
     - 1.7%

The macros take 60.12 mW, not the 21 mW that the limits fix. The kit's macro models give each clock
pin 1.345 pJ on each edge, whatever the enables, so each of the 14 macro clock pins draws 2.69 mW at
1.0 GHz, 39.12 mW in all. Leakage is 1.7% of the total, so Vt gives nothing worth a change. The
enables on the workload (sign-off activity, ``case=workload``):

.. list-table::
   :header-rows: 1

   * - macro port
     - enabled cycles
     - Liberty power (mW)
   * - region-table banks 0 to 3, ``ce``
     - 4.0%, 0.1%, 4.0%, 0.1%
     - 2.82 each
   * - merge-stack banks 0 and 1, ``ce``
     - 0.4%, 0.4%
     - 2.82 each
   * - merger table 0 and 1, read and write
     - 55.2% and 2.1%, 30.5% and 1.9%
     - 5.51 each (two pins)
   * - right window, read and write
     - 82.9%, 21.1%
     - 5.51 (two pins)
   * - line banks 0 and 1, ``ce``
     - 84.5%, 84.5%
     - 2.83 each

``make register-table`` reads the RTL flattened (Yosys) and counts, for each unit, the registers
behind a clock gate, on the free clock with a load enable, and loaded on every cycle, and measures
how often each group of 64 bits or more loads on the workload from the testbench's line coverage
(``flow/register_table.py``). The tables of F19 and F23 are in runs/tables. On F19's RTL: 6,669 bits behind 148 gates, 11,448 on the free clock
with an enable, and 1,168 loaded every cycle (19,285 bits against the 19,148 flops of F19's final
netlist, which merges or drops 137 constant or equal bits). The largest groups on the free clock:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loads
     - F19 power (mW)
   * - ``u_labeler.label_alias``
     - 4,608
     - 1.2% of the cycles as a group of 32 entries (0.05% an entry)
     - 5.54, and 1.42 in the clock leaves
   * - ``u_labeler.u_regions.queue``
     - 1,504
     - 74% any entry, 2.3% an entry
     - 1.70
   * - ``u_labeler.waiting``, ``parity``
     - 1,024
     - 0.04% a label
     - 1.19
   * - ``u_labeler.u_regions.loc``
     - 512
     - 3.1% any bit
     - 0.62
   * - ``u_labeler.u_regions.desc_fifo_entry``
     - 212
     - 0.56% an entry
     - 0.25
   * - region-table staging registers (``d_data``, ``s_data``, ``v_data`` and five more)
     - 106 each
     - 0 to 74%
     - about 0.1 each

The 512-way select trees (the cells that read more than 32 entries of a 512-entry register array)
draw 0.01 mW, so the table gives no power reason to rewrite the location-bit lookup.

Both generators were seen to fail on bad input. ``flow/power_table.py`` stopped on an instance file
with a line cut short (``unparsed line``) and on one cut to its first 1,000 lines (the instances
and limits add up to 0.000 mW against 85.546 mW). ``flow/register_table.py`` stopped on a coverage
file without the region queue's block (``1 groups of 64 bits or more have no load rate``), on a
garbled coverage line, on a missing design file and on a run that did not pass. Its first run on
F22's RTL failed the same way on the gated queue entries, whose coverage span starts at an earlier
line of their generate loop, and the lookup was mended (ae22f7e).

What changed
------------

Release 1.3 adds 94 clock gates (specification, Power), each test-enabled by ``scan_en``:

* one in front of each of the 14 macro clock pins, enabled by the port's ``ce``, ``ren`` or ``wen``,
  inside the wrappers ``dru_sram_sp`` and ``dru_sram_2p``;
* one for each group of 32 alias entries (16 gates, 288 registers each), enabled by the group's
  clear or release or any merge;
* one for each group of 32 label states (16 gates), enabled by the group's clear, release or close
  or a new label or merge in the group;
* one for each region-queue entry (32 gates, 47 registers each), enabled by a push into the entry;
* one for each group of 32 location bits (16 gates), enabled by a pending write into the group.

A group is gated where the gates save more than 0.3 mW in all. The descriptor queue of the region
table and the staging registers stay on the free clock. A fresh reading of the Power section before
the gates landed gave findings R44 to R51 (doc/design_review.rst). It ran while F20 and F21 were laid
out from the working tree, ran all 12 testbench runs on the changed RTL, timed both trials, and
found the text's figures and test-enable description to fix, and no fault in function. The gates of
the label states, queue entries and location bits followed its finding R51.

Trials
------

Each trial was judged by the sign-off's power check on its routed layout (``signoff run --only
power`` with an output folder of its own), and F22 and F23 by the whole sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - gates added
     - power (mW)
     - clock network, registers, logic, macros (mW)
     - setup, hold extracted (ps)
   * - F19
     - none (release 1.2)
     - 85.55
     - 8.05, 15.88, 1.50, 60.12
     - +84.5, +10.2
   * - F20
     - 14 macro gates
     - 57.72
     - 7.85, 15.90, 1.51, 32.46
     - +121.5, +9.9
   * - F21
     - and 16 alias gates
     - 50.45
     - 6.01, 10.42, 1.57, 32.46
     - +67.9, +10.1
   * - F22
     - and 64 gates for the label states, queue entries and location bits
     - 46.73
     - 5.75, 7.04, 1.48, 32.46
     - +59.3, +9.7
   * - F23
     - as F22, queue entries as registers of their own
     - 46.27
     - 5.29, 7.01, 1.52, 32.46
     - +63.4, +8.3

F20 to F22 were built from the working tree before the RTL landed at 05150d1, and F22 from that
commit's content. The workload took 72,682.5 ns on each, so the saving is energy: 6,217.7 nJ on F19,
3,396.2 nJ on F22 and 3,363.3 nJ on F23. In F21 the registers of ``clk_pix`` spread over 30.1 ps
and its ECO stage repaired 33 slew violations (R48). F22 and F23 needed no ECO repair.

F22's whole sign-off (commit 922a40a) failed one check, ``rtl``, which pairs the RTL's registers with
the netlist's:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 201 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   PASS  power        4 of 4 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 3467 s
           note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2
   SIGNOFF FAIL dru (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

The region queue is an unpacked array, and its 32 gated entries wrote it from 32 processes on 32
clocks, which the sign-off's RTL reader kept as one memory that it could not map. In F23 each entry
is a register of its own behind its gate and the queue is read from them (commit f305d96). The same
reading script then gives no memory. Synthesis gives the same cells and area, with the queue's
registers renamed.

Sign-off of F23
---------------

.. image:: img/final-f23.png
   :width: 45%

F23 was built from commit f305d96 with ``make final THREADS=6 ROUTE_THREADS=6``, and its views are
committed in f5bff60. ``signoff run signoff/dru.toml -j 8 --record`` at f5bff60 took 58 minutes and
renewed the record (runs/signoff.csv, commit 19b087a):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1556 s
     registers pass 19166 of 19166 registers' next states proved equal to the RTL
   PASS  equiv        6 of 6 items passed, 718 s
   PASS  slack        39 of 39 items passed, 894 s
     setup/func/SS pass 0.072255 ns (at least 0), m_pix_tready to u_output.pix_stored[6]$_DFF_P_/D
     hold/func/FF pass 0.008096 ns (at least 0), u_output.g_pixel[46].word[18]$_DFF_P_/QN to u_output.g_pixel[44].word[18]$_DFF_P_/SI
     setup/shift/SS pass 0.63574 ns (at least 0), u_desc_cdc.g_entry[1].word[116]$_DFF_P_/QN to u_desc_cdc.out_word[116]$_DFFE_PP_/D
   PASS  electrical   13 of 13 items passed, 883 s
     slew/func/SS pass 0 pins over; worst u_labeler.u_regions.g_bank[3].u_sram.u_gate.u_icg/SE 0.2525 ns (at most 0.32)
   PASS  power        4 of 4 items passed, 2061 s
     total pass 46.27 mW on the run case=workload, mode func, corner TT
   PASS  clocks       16 of 16 items passed, 1975 s
     port_skew/func/SS/clk_pix pass 0.0092494 ns (at most 0.05); 0 of 234 port registers over
   PASS  ir           2 of 2 items passed, 2706 s
     drop/VDD pass 1.3587 % (at most 3), 9.51 mV at clkbuf_2_0__f_clk_fab (7.182, 216.27)
     drop/VSS pass 1.059 % (at most 3), 7.41 mV at clkbuf_leaf_111_clk_pix (148.662, 252.18)
   PASS  drc          3 of 3 items passed, 3422 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 51281 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3570 s
     all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
     bench_line_cycles pass 4933 (at most 5144)
     die_area_um2 pass 56142 (at most 56250)
     power_mw pass 46.274 (at most 77)
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The two survivors of the draw are 30 of ``all`` (``patch_above_left`` held at 0) and 108 of
``control`` (the closing scan's emit without ``phase == RUN``), both argued in tb/README.rst under
earlier numbers. The sign-off set aside mutant 93 of ``control`` (``context_count != 2'd2`` held at
1) by its rule for RAM pins and scan mode and drew another in its place. That rule does not
describe the mutant, which tb/README.rst argues as well, so the set-aside was left as the command
made it. No survivor comes from the new gates: a gate enable held at 1 or widened changes no value
(R49), and none was drawn.

All nine own checks pass on F23:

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
     - pass, SLVT 1.7% of 77,439 cells
   * - ``check-rc``
     - pass, 6 of 6 layers, medians 0.962 to 1.001
   * - ``check-gr``
     - pass, 51.7 ps at global route against 63.4 ps extracted
   * - ``check-stages``
     - pass, 4 of 4
   * - ``check-util``
     - pass, 51.8% at the start, 55.5% placed
   * - ``check-line-budget``
     - pass, 8 of 8 cases within 5,140 cycles, 4,382 at most

The start lies within one point of 52%, so F23 keeps release 1.2's outline. Synthesis gives 69,113
cells and 25,103.1 um2 of cells and macros by Liberty, 1.1% under release 1.2's 25,390.9 um2.

Power by unit
-------------

From ``make power-table`` on the sign-offs of F19 and F23 (mW; clock network is the buffers and
gates whose sinks lie in the unit, logic is assigned to the nearest register or macro that it feeds,
macros include the limits' fixed figures):

.. list-table::
   :header-rows: 1

   * - unit
     - registers F19, F23
     - clock network F19, F23
     - macros F19, F23
     - total F19, F23
   * - ``u_labeler.u_regions``
     - 3.97, 1.74
     - 0.96, 0.78
     - 19.28, 8.74
     - 24.49, 11.51
   * - u_labeler merger table
     - 0.09, 0.10
     - 0.07, 0.02
     - 13.02, 4.67
     - 13.20, 4.80
   * - ``u_linebuf``
     - 0.55, 0.55
     - 0.10, 0.17
     - 11.67, 10.84
     - 12.56, 11.83
   * - ``u_labeler.u_stack``
     - 0.35, 0.36
     - 0.07, 0.06
     - 9.64, 4.28
     - 10.07, 4.70
   * - alias registers
     - 5.54, 0.07
     - 1.42, 0.21
     - 0.00, 0.00
     - 7.10, 0.42
   * - ``u_lrcheck``
     - 0.20, 0.20
     - 0.07, 0.07
     - 6.51, 3.93
     - 6.79, 4.22
   * - clock tree over several units
     - 0.00, 0.00
     - 4.01, 2.55
     - 0.00, 0.00
     - 4.01, 2.55
   * - ``u_labeler``
     - 1.96, 0.77
     - 0.23, 0.15
     - 0.00, 0.00
     - 2.30, 1.04
   * - ``u_output``
     - 1.02, 1.02
     - 0.59, 0.69
     - 0.00, 0.00
     - 1.68, 1.79
   * - ``u_input``
     - 0.66, 0.66
     - 0.16, 0.15
     - 0.00, 0.00
     - 1.05, 1.05
   * - ``u_median``
     - 0.49, 0.49
     - 0.11, 0.11
     - 0.00, 0.00
     - 0.80, 0.81
   * - ``u_subpixel``
     - 0.45, 0.46
     - 0.00, 0.02
     - 0.00, 0.00
     - 0.57, 0.59
   * - ``u_desc_cdc``
     - 0.17, 0.17
     - 0.09, 0.15
     - 0.00, 0.00
     - 0.26, 0.32
   * - ``u_labeler.u_pixel_queue``
     - 0.08, 0.08
     - 0.07, 0.08
     - 0.00, 0.00
     - 0.17, 0.18
   * - ``u_labeler.u_above_queue``
     - 0.06, 0.06
     - 0.09, 0.02
     - 0.00, 0.00
     - 0.16, 0.10
   * - ``u_labeler.u_closing``
     - 0.15, 0.14
     - 0.00, 0.01
     - 0.00, 0.00
     - 0.15, 0.16
   * - ``u_labeler.u_pool``
     - 0.14, 0.14
     - 0.00, 0.02
     - 0.00, 0.00
     - 0.14, 0.17
   * - total, by the sign-off's groups
     - 15.88, 7.01
     - 8.05, 5.29
     - 60.12, 32.46
     - 85.55, 46.27

The macros' Liberty part fell from 39.12 to 11.46 mW. What is left is mostly the line banks (85%
enabled) and the right window's read port (83%). The clock network fell from 8.05 to 5.29 mW, though
the tree of ``clk_pix`` has 820 buffers and 242 gates against 581 and 148 in F19, because the gated
branches below the new gates run only in the cycles that their enables allow.

Against F19
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - F19, release 1.2
     - F23, release 1.3
   * - setup WNS (ps): placement
     - -241.4
     - -87.4
   * - clock tree, before and after repair
     - -252.5, +48.7
     - -176.7, +41.4
   * - global route, before and after repair
     - +23.7, +67.2
     - +51.5, +51.7
   * - extracted, flow; sign-off
     - +84.5; +94.3
     - +63.4; +72.3
   * - hold WNS (ps): clock tree, global route, extracted, sign-off
     - +10.0, +10.3, +10.2, +9.3
     - +10.0, +10.1, +8.3, +8.1
   * - TNS (ps): placement, clock tree start; after
     - -5,581.6, -11,112.5; 0
     - -2,732.0, -8,343.3; 0
   * - power on the workload (TT); energy
     - 85.55 mW; 6,217.7 nJ
     - 46.27 mW; 3,363.3 nJ
   * - static drop VDD, VSS
     - 1.63%, 2.11%
     - 1.36%, 1.06%
   * - cells at synthesis; cell and macro area (Liberty)
     - 72,698; 25,390.9 um2
     - 69,113; 25,103.1 um2
   * - design area placed; die
     - 27,904 um2; 56,142 um2
     - 27,112 um2; 56,142 um2
   * - wire length: global route, routed
     - 728,603 um, 555,479 um
     - 720,880 um, 553,294 um
   * - ``clk_pix`` latency at SS: least, mean, most (skew); buffers and gates
     - 242.4, 254.3, 265.4 ps (23.0); 581 and 148
     - 273.3, 286.9, 297.6 ps (24.2); 820 and 242
   * - ``clk_fab`` latency at SS: least, mean, most (skew); buffers
     - 143.0, 144.6, 145.7 ps (2.7); 9
     - 140.8, 142.3, 143.3 ps (2.5); 9
   * - global-route overflow after repair
     - 3 edges one track over
     - 1 edge one track over
   * - router violations; DRC
     - 0; 0 (52,090 stock markers, 120 of 600 windows)
     - 0; 0 (51,281 stock markers, 120 of 600 windows)
   * - run time at 6 threads: synthesis to GDS; sign-off
     - 3.8 min for F18 and 1.2 min for F19's ECO and final stages; 51 min
     - about 4 min; 58 min

The F19 latencies are those of F18's report, which F19's ECO stage left unchanged. The synthesis
estimate of F23 reads -1,651.8 ps on an unbuffered net of fanout 23 (``resolve_valid`` into the
merger table's bypass masks), against -921.0 ps for F19's netlist. It is an estimate by fanout
before any repair, and placement starts at -87.4 ps. The run times were taken from the stage
outputs' times on a machine that ran other work at the same time.

Worst paths
-----------

From ``final/worst_paths_slow.rpt`` and ``worst_paths_fast.rpt`` of F23 (extracted parasitics):

.. code-block:: text

   setup, slow corner: slack +63.4 ps (MET)
     from  u_labeler.u_closing.cur_bits[10]$_DFFE_PP_, clock at 312.6 ps
     to    u_labeler.u_closing.cur_single$_DFFE_PP_, clock at 264.2 ps
     data  857.0 ps in 20 steps; the largest:
            122.6 ps  u_labeler.u_closing.cur_bits[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
             90.7 ps  _104185_/SN (FAx1_ASAP7_75t_R)
   hold, fast corner: slack +8.3 ps (MET)
     from  u_output.g_pixel[46].word[18]$_DFF_P_, clock at 159.9 ps
     to    u_output.g_pixel[44].word[18]$_DFF_P_, clock at 191.8 ps
     data  36.6 ps in 2 steps

The flow's worst setup path is the closing scan's single-bit test, whose launch register sits
48 ps later on the tree than its capture register. The sign-off reads its worst at +72.3 ps on a
port path (``m_pix_tready`` into the pixel FIFO's store count). The location-bit lookup, the worst
path of F19, is no longer the worst in either. The hold path is a scan shift between two words of
the pixel FIFO.

Release run
-----------

``signoff run signoff/dru.toml --release -j 6`` at 19b087a, the release commit, in the project
folder, took 74 minutes beside the clean-clone run below:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 4457 s
     all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        3 of 3 items passed, 0 s
     power_mw pass 46.274 (at most 77)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults

With ``--release`` the sign-off set no mutant aside, and mutant 93 of ``control`` stood as a
survivor beside 30 and 108, all three argued in tb/README.rst.

Clean clone of release 1.3
--------------------------

``make signoff THREADS=6 ROUTE_THREADS=6 SIGNOFF_THREADS=6`` in a clean clone of 19b087a, outside
the project folder, with an empty build folder, exited 0 after 83 minutes, beside the release run
above. It built F23 in four minutes: the synthesized netlist and the final DEF equal F23's byte for
byte. The lock check does not apply in a clone outside the project folder.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        39 of 39 items passed, 1220 s
   PASS  power        4 of 4 items passed, 2396 s
   PASS  drc          3 of 3 items passed, 4281 s
   PASS  mutants      2 of 2 items passed, 4473 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ci: summary
     signoff    passed                                   74:46
     check-scan passed                                   0:03
     check-reset passed                                   0:01
     check-rdc  passed                                   0:13
     check-vt   passed                                   0:03
     check-rc   passed                                   0:47
     check-gr   passed                                   0:14
     check-stages passed                                   0:00
     check-util passed                                   0:02
     check-line-budget passed                                   1:29
   10 passed, 0 failed

Its mutant draw left 30, 93 and 108, as the release run did. The record run had set 93 aside and
drawn another, so which survivors a run shows depends on the run, and all three are argued.

``bash .ci/run`` in a clean clone with an empty ``HOME`` passed 8 of 8 steps at 922a40a (20:31) and at
4d2f537 (20:39), the last commit before this line.

What was not done
-----------------

* F20 to F22 were laid out from the working tree, and only F22's content landed as a commit
  (05150d1). F23 was built from its commit and rebuilt from a clean clone.
* The macro power rests on the kit's typical-only models. Their clock pins draw energy on every
  edge, so the macro gates save 27.7 mW in the model, and a compiled SRAM that gates its own clock
  on its enable would save less.
* F22's mutant draw, whose prover stopped on the memory, left two survivors that F23's draws did not
  draw again: 15 (a bit of the merger table's bypass data in the unwritten padding, held at 1) and
  109 (a reset term of a median register). They were not argued.
* The testbench is locked for this release, so no case was added for the gates. A gate enable held
  at 1 is caught only by the power goal (R49).
* DRC ran on 120 of the die's 600 windows, as the sign-off draws them, and no further draw was made.
