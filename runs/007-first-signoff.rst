First whole sign-off
====================

The sign-off command ran whole, in modes ``func`` and ``shift`` at every corner, on the final layout
of run F4 (commit 9eb09c1), with four cores. Its verdict lines:

.. code-block:: text

   PASS  placement    4 of 4     PASS  lvs          7 of 7     PASS  crossings    6 of 6
   PASS  equiv        6 of 6     PASS  power                   PASS  parasitics   3 of 3
   PASS  slack       39 of 39    PASS  corners     11 of 11    PASS  bench       16 of 16
   PASS  coverage     3 of 3     PASS  exceptions   3 of 3     PASS  constrained 19 of 19
   PASS  clocks      16 of 16    PASS  routing      6 of 6     PASS  macros      23 of 23
   PASS  gatesim     24 of 24    PASS  grid         7 of 7     PASS  size         2 of 2
   FAIL  structure    4 of 6     FAIL  electrical  11 of 13    FAIL  ir           0 of 2
   FAIL  rtl          5 of 6     FAIL  sdc         17 of 21

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - fix
   * - structure
     - ``m_pix_tdata[31:26]`` constant, ``s_right_tdata[15:9]`` unread
     - bits that the interface description reserves
     - listed under ``[[allow]]`` with that reason
   * - electrical
     - 22 scan-enable pins at up to 390 ps of slew, over 320 ps
     - after the tree and on the global routes, slew repair passed by the ``scan_en`` nets,
       which case analysis holds in ``func``
     - the repairs take in the nets under case analysis
   * - rtl
     - 44 registers of the median and fitter pair with the wrong RTL register, 15 have no partner
     - synthesis joins equal and complementary compare and partial-product registers
     - listed under ``[[retimed]]``; the equivalence check of the placed netlist against the RTL
       passes, and the check ``equiv`` of the final netlist passed here
   * - sdc
     - scan ports have no budget in the configuration
     - only the stream ports had entries
     - budgets for ``scan_in*`` and ``scan_out*`` in both modes
   * - ir
     - 6.14% on VDD and 5.47% on VSS, at the 64x64 right-window register file
     - see below
     - open

The drop is at one point. The register file draws 6.5 mW in the sign-off's model (its Liberty's
clock energy at 1 GHz on both ports, plus the 1 mW that the specification adds), and the solver
takes it in at the macro's centre. From there it runs 2.9 um along each of six M4 supply strips,
96 nm wide, to the via stacks under the one M9 strap of each net that crosses the macro, and each
stack has a single cut at V5:

.. code-block:: text

   (0.001551, 'M4', 69.088, 21.36, 'M4', 71.36, 21.36)      current in A, along a strip
   (0.001551, 'M5', 71.94, 21.36, 'M6', 72.015, 21.36)      through the single V5 cut
   check: drop/VDD 6.1433 %, 43 mV at u_lrcheck.u_window.g_64x64.u_macro (69.088, 23.664)

Every other node of the grid drops less than 21 mV (3%); the 128x64 register files, which draw the
same power over strips at half the pitch, drop 13 mV. A fix needs more and shorter connections to
the macro's M4 strips, or stacks with more cuts at V5, and was not tried in this session.

The DRC and mutant checks of this run had not reported when the next layout (F6) was started.
