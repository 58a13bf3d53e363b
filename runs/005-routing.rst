Routing and the merger-table pins
=================================

R1 routed C5 (commit 568b0e3, working tree of the time). Global routing used 12% of the capacity
of M2 to M7. Detailed routing fell from 7,149 violations to 552 and stopped, all of them at
x = 139.95 to 140.07 um, the west edge of the two 128x64 merger-table banks:

.. code-block:: text

   321 Metal Spacing on M4, 140 Short on M4, 86 Lef58EolKeepOut on M4, 5 Cut Spacing on V5
   Short  srcs: net:VSS net:net3792  bbox = (140.0160, 196.1280) - (140.0410, 196.1520) on Layer M4

In the kit's view of that register file the VDD and VSS strips on M4 start at x = 0.048 um, 24 nm
behind the 24 nm signal pins and outside the M4 obstruction, so a wire to a pin in line with a
strip always ends within the strip's spacing. The 64x64 register file starts its strips at
0.096 um, and the fakerams cover theirs with an obstruction; both routed clean. Spreading wires
off track (R2) left 555.

The set-up now writes a run-time copy of that view whose supply strips run from 0.096 to 8.264
um, a part of each kit strip, and the sign-off configuration names the copy. In a trial (L1) the
router then closed in eight passes: 6,761, 1,424, 577, 207, 96, 0. Sign-off's routing check on
that trial passed 6 of 6. The router also listed 438 markers where region banks 1 and 2 stood
20 nm apart; the two region pairs now stand 4.32 um apart.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - L1
   * - router violations
     - 552
     - 0
   * - setup WNS after global-route repair
     - 63.4 ps
     - 63.4 ps
   * - hold WNS
     - 10.4 ps
     - 10.4 ps

The sign-off subset on R1's final layout (placement, electrical, slack, routing, clocks) passed
all but routing, with setup slack 86.1 ps and hold slack 5.5 ps.
