Layer RC and stage margins
==========================

F4 ran the whole flow of commit 9eb09c1 (RTL of f6f0d21, the narrowed register-file view, the
4.32 um gap between the region pairs and the bounded ``out_last`` crossing) into ``build/dru``. Detailed routing closed with no violation. The own checks then read it:

.. code-block:: text

   check-rc: M6    factor 0.836, median after the fit 1.000:  set_layer_rc -layer M6 -capacitance 0.1472
   check-rc: FAIL layers with the median estimate/extraction in 0.95 to 1.05: 5 of 6 (not M6)
   check-gr: PASS setup WNS at global route 91.2 ps against extracted 102.6 ps, difference -11.4 ps
   check-stages: PASS stage margins covering the next loss: 4 of 4
   check-vt: PASS SLVT share 1.9% of 57738 cells (at most 32%)

The kit's wire values put M6 at 0.176 fF/um, and its wires came out at a median of 1.20 times
their extracted capacitance. The set-up now writes each signal layer's capacitance as fitted on
F4, with the kit's resistance. F5 ran the same design with the fitted values of commit 95875bb,
but still without a route margin, in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - layer
     - median estimate / extracted, F4
     - F5
   * - M2
     - 0.902
     - 1.017
   * - M3
     - 1.012
     - 0.990
   * - M4
     - 1.016
     - 0.986
   * - M5
     - 1.066
     - 0.996
   * - M6
     - 1.196
     - 0.980
   * - M7
     - 0.938
     - 0.975

.. list-table:: Setup WNS by stage (ps, slow corner)
   :header-rows: 1

   * - stage
     - F4
     - F5
   * - placement
     - -44.5
     - -2.2
   * - clock tree, before and after repair
     - -57.0, +26.6
     - +3.1, +48.0
   * - global route, before and after repair
     - +7.3, +91.2
     - +62.4, +62.4
   * - extracted
     - +102.6
     - +55.4
   * - hold, extracted
     - +10.4
     - +9.5
   * - router violations
     - 0
     - 0

F5 lost 7.0 ps from global route to extraction, with no margin kept at routing, so the stage
check failed there. The route stage now keeps 25 ps, the most that the correlation target lets
extraction differ from the global-route estimate. Note that the synthesis figure in the stage
table (-1,110 ps) is the tool's estimate before any buffering, by fan-out wires: a net of 34 loads
was timed at 2.4 ns of slew. It is kept in the table as reported, and the first real figure is at
placement.

.. image:: img/final-f5.png
   :width: 300
