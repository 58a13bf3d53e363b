Clock trees and the SRAM clock pins
===================================

Runs C1 to C5 built the trees of ``clk_pix`` and ``clk_fab`` on the placed design (commit 568b0e3
with the flow of the time), with the clock wires estimated on M5 and ``-max_skew`` at 30 ps.

C1 took the 14 SRAM clock pins off ``clk_pix`` before the tree and hung each on the nearest leaf
net afterwards. Each macro clock pin is 25 fF, and the merger-table banks face a blocked channel,
so their nearest leaf buffer stood 48 um away:

.. code-block:: text

   cts: u_labeler.g_table[0].u_table.g_128x64.u_macro/rclk on clknet_leaf_128_clk_pix, 48.1 um from clkbuf_leaf_128_clk_pix
      240.69   98.59  383.05 ^ u_labeler.g_table[0].u_table.g_128x64.u_macro/rclk

The bank was clocked at 383 ps against a register mean of 246 ps, with 155 ps of slew. C2 left the
macros on the tree as sinks: the tree builder gave each its own leaf, and every SRAM clock pin
lands within 8 ps of the register mean. The clock-tree script now keeps them on the tree and
stops if any lies more than ``-max_skew`` from the mean. ``-max_slew`` at 40 ps (C3) only raised
the skew, from 12.9 to 28.2 ps, and was dropped.

C4's hold repair placed 21 hold cells that drove SRAM write data 50 um away at 321 to 351 ps of
slew, over the 320 ps limit. A ``repair_design`` after hold repair and a second hold pass (C5)
removed them and kept hold at 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - C1
     - C4
     - C5
   * - setup WNS after repair
     - 43.2 ps
     - 55.8 ps
     - 69.5 ps
   * - hold WNS
     - 10.0 ps
     - 10.0 ps
     - 10.0 ps
   * - latest SRAM clock pin against the register mean
     - +137 ps
     - +7.6 ps
     - +7.6 ps
   * - slew violations after the tree
     -
     - 21
     - 0

C5's ``clk_pix`` tree: latency 254 to 270 ps at the slow corner, skew 15.5 ps, 358 buffers, 20.8 mm
of clock wire. ``clk_fab``: 153 ps, 9 buffers.
