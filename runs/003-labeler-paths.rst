Labeler paths at placement
==========================

P2 missed the clock by 117.7 ps on 2,333 endpoints (record 002). Three changes to the labeler's
RTL followed, none of which changes a cycle of its outputs:

* The close decision of the closing scan is registered as one bit for each group of 32 labels and
  a one-hot register of the label within the group. It reaches the 2,048 state bits a cycle later
  instead of being decoded from the region bank's read in the same cycle. Of the 236 endpoints in
  the region table, 234 were its descriptor buffer on the same read path and went with it.
* The region table's bank selects for the gather stage and the merged-entry capture are one-hot
  registers decoded a cycle earlier under the same enables.
* The bit scanners of the pool and the closing scan keep their "group empty" and "one bit left"
  flags in registers and pick the next group one-hot, instead of waiting on a 32-bit subtract.

Labeler output traces of the old and new RTL were compared cycle by cycle on 387 stimuli (the
repository cases and generated ones up to 3,840 wide, three stall rates, ``LIVE_REGIONS`` of 512,
600 and 1,024): all identical. The testbench's sixteen items pass.

.. list-table::
   :header-rows: 1

   * - figure
     - P2 (4eb6865)
     - P3 (568b0e3)
   * - cells after synthesis
     - 50,024
     - 50,397
   * - setup WNS, func, SS
     - -117.7 ps
     - +49.5 ps
   * - setup TNS
     - -155,306.8 ps
     - 0
   * - violating endpoints
     - 2,333
     - 0
   * - ``clk_pix`` minimum period
     - 1,117.7 ps
     - 950.6 ps
   * - ``clk_fab`` minimum period
     - 774.7 ps
     - 795.8 ps

.. code-block:: text

   place: constraints read without warnings
   place: WNS 49.5 ps, TNS 0.0 ps, stage margin 50 ps
   place: every endpoint constrained
   place: 11 macros fixed on the grid inside the core
   place: all 117822 supply pins connected, supply grid in one piece

The worst path left is the region entry update, from the source-select register to the cached
entry (``u_regions.u_source`` to ``u_regions.s_data``), at +49.5 ps, just under the 50 ps margin
that the placement stage keeps for the clock tree. Hold was not judged: the clocks are ideal
before the tree.

.. image:: img/place-p3.png
   :width: 300
