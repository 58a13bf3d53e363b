First placements
================

P1 placed the netlist of S1 in the floorplan of the plan: the line-buffer banks as a facing pair
on the east side, flush with the south core edge, the region table, merge stack and merger table in
the north band with their pins turned toward the logic below, and the right window in the south.
Its worst setup slack was -47.8 ps over 120 endpoints, all in the labeler's closing scan and region
table. An earlier trial with the north-band macros not flipped had missed by 155 ps into region
bank 3, because the address pins faced away from their logic.

P2 placed commit 4eb6865, the labeler that passes every testbench run:

.. code-block:: text

   place: floorplan read, 54833 cells
   place: WNS -117.7 ps, TNS -155306.8 ps, stage margin 50 ps
   clk_pix period_min = 1117.74 fmax = 894.66
   clk_fab period_min = 774.69 fmax = 1290.84
   Design area 23578 um^2 55% utilization.

.. list-table:: Violating endpoints of P2 by start and end
   :header-rows: 1

   * - from
     - to
     - endpoints
   * - region table, closing-scan read
     - label state bits ``parity``
     - 1,024
   * - region table, closing-scan read
     - label state bits ``waiting``
     - 1,023
   * - region table, operation register
     - region table, entry update register
     - 236
   * - label pool scanner
     - label pool scanner
     - 50

The closing scan compares ``y_max`` as it leaves the region bank, selects the closed label and
decodes it into all 1,024 label states in the same cycle, through a buffer tree of eight stages
(1,039 ps). The entry update selects among the cached entries with wide AO221 gates that drive
23 fF across the north band (370 ps of slew). The fix registers the close decision and decodes it
a cycle ahead in groups of 32 labels, and decodes the update's select a cycle earlier.

.. image:: img/place-p2.png
   :width: 300
