Whole sign-off of F6
====================

F6 is the flow of commit c1db2ad: the layer capacitance fitted on F4, 25 ps kept at global route,
the scan-enable nets taken into slew repair, budgets for the scan ports, the reserved port bits and
the merged registers listed. The sign-off command ran whole on it with four cores and
``--record``, which wrote runs/signoff.csv.

.. code-block:: text

   PASS  placement    4 of 4     PASS  size         2 of 2     PASS  structure    7 of 7
   PASS  design      14 of 14    PASS  grid         7 of 7     PASS  crossings    6 of 6
   PASS  lvs          7 of 7     PASS  equiv        6 of 6     PASS  electrical  13 of 13
   PASS  parasitics   3 of 3     PASS  slack       39 of 39    PASS  corners     11 of 11
   PASS  bench       16 of 16    PASS  routing      6 of 6     PASS  rtl          6 of 6
   PASS  power        4 of 4     PASS  coverage     3 of 3     PASS  exceptions   3 of 3
   PASS  constrained 19 of 19    PASS  clocks      16 of 16    PASS  sdc         21 of 21
   PASS  macros      23 of 23    PASS  gatesim     24 of 24
   FAIL  ir           0 of 2     drop/VDD 6.1433 %, drop/VSS 5.4726 %, at the 64x64 register file
   FAIL  drc          3 of 5     V6 spacing and M7 maximum width in the grid's via stacks

.. list-table:: F4 against F6
   :header-rows: 1

   * - check
     - F4 (9eb09c1)
     - F6 (c1db2ad)
   * - structure
     - 4 of 6
     - 7 of 7
   * - electrical
     - 11 of 13 (22 scan-enable pins over the slew limit)
     - 13 of 13
   * - rtl
     - 5 of 6
     - 6 of 6
   * - sdc
     - 17 of 21
     - 21 of 21
   * - ir, VDD and VSS
     - 6.14%, 5.47%
     - 6.14%, 5.47%

The flow's own figures for F6: extracted setup WNS +97.5 ps and hold WNS +9.8 ps at the two
corners, no router violation, and every own check passing (scan shift 16 of 16 chains, no unknown
control output after either reset, SLVT 2.9%, layer RC 6 of 6, global route 6.8 ps from extracted,
stage margins 4 of 4, starting utilization 51.9%). F7 reran the flow after a change that only
moved the library loading into a procedure and gave the same figures to the picosecond.

The deck, on 107 of the die's 532 windows, found what it found on F4, in the grid's via stacks:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 4149 s
     fail rule/M7.W.2: 2289 of 'Max. horizontal width of M7 : 640nm' at (72.11, 68.31) in dru ...
     fail rule/V6.S.1-2-3: 48527 of 'Min. spacing between V6 : 45nm' at (72.31, 76.95) in dru ...

Run F8 (record 009) changes the stacks.

.. image:: img/final-f6.png
   :width: 300
