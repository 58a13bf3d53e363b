Synthesis and the size of LIVE_REGIONS
======================================

Runs S1 to S4 synthesized the whole design at the slow corner with the flow's synthesis script
(registers kept under their own names, LVT and RVT cells, 80 ps of setup margin).

S1 ran on the first draft of the labeler, which still kept separate live, seen and release
bitmaps and a seen bitmap per row. It gave 65,711 cells, 15,956 of them registers, against the
plan's estimate of about 50,000. The labeler was then rewritten with two state bits a label, and
the closing scan reads ``y_max`` from the region entry instead of a seen bitmap. That removed
about 2,000 registers.

S2 to S4 ran on commit 4eb6865 with the parameter set at three values:

.. list-table::
   :header-rows: 1

   * - run
     - ``LIVE_REGIONS``
     - cells
     - registers
     - area (um2, macros included)
   * - S2
     - 512
     - 42,129
     - 11,810
     - 20,877
   * - S3
     - 768
     - 45,737
     - 12,362
     - 21,377
   * - S4
     - 1,024
     - 50,024
     - 12,914
     - 21,929

Each label costs about 16 cells. At 1,024 entries the design comes nearest to 50,000 cells, so
``LIVE_REGIONS`` stays at its planned 1,024, and the planned size needs no correction.

The floorplan of S4 took 7,561.7 um2 of cells and 14,592.2 um2 of macros, which at 52% gives a
core of 168.53 x 252.99 um, as the plan estimated.
