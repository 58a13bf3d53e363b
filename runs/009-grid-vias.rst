Via stacks of the grid
======================

F4's deck found 47,793 markers of V6 spacing (45 nm) and 2,255 of M7's maximum width (640 nm),
all in the via stacks that join the M2 rails and the macros' M4 strips to the 1.6 um M9 straps:
the default arrays put V6 cuts 34 nm apart, and the stacks' M7 took the strap's width. F8 (commit
57e3639) spaces the stacks' cuts at 78 nm and keeps their M7 to the minimum width. The sign-off
command ran drc, ir, grid and routing on F8 from a scratch checkout whose build folder held F8.

.. list-table::
   :header-rows: 1

   * - figure
     - F6
     - F8
   * - V6.S.1-2-3 markers
     - (as F4: 47,793)
     - 0
   * - M7.W.2 markers
     - (as F4: 2,255)
     - 0
   * - static drop, VDD and VSS
     - 6.14%, 5.47%
     - 9.67%, 8.47%
   * - setup WNS, extracted
     - +97.5 ps
     - +51.5 ps
   * - hold WNS, extracted
     - +9.8 ps
     - +9.6 ps
   * - router violations
     - 0
     - 0

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2815 s
     note: the deck ran on 107 of the die's 532 windows; --seed draws others
     note: 122113 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 9.6721 % (at most 3), 67.7 mV at u_lrcheck.u_window.g_64x64.u_macro (69.088, 23.664)
     fail drop/VSS: 8.4657 % (at most 3), 59.3 mV at u_lrcheck.u_window.g_64x64.u_macro (69.088, 23.664)

Every own check passes on F8:

.. code-block:: text

   check-scan: PASS chains shifting exactly their length: 16 of 16
   check-reset: PASS unknown control outputs after reset: 0 of 7
   check-vt: PASS SLVT share 2.2% of 57090 cells (at most 32%)
   check-util: PASS starting utilization 51.9% (target 52% within 1 point), placed 55.2%
   check-rc: PASS layers with the median estimate/extraction in 0.95 to 1.05: 6 of 6
   check-gr: PASS setup WNS at global route 54.6 ps against extracted 51.5 ps, difference +3.1 ps
   check-stages: PASS stage margins covering the next loss: 4 of 4

The drop rose because the register file's stacks now carry fewer cuts, and its power enters
through them alone. F8 trades a failing deck for a larger miss of the drop target at one macro.
No whole sign-off run of F8 was made in this session. Its slack at placement and after the clock
tree equals F6's, and its routed and extracted figures are the flow's own; the checks that only a
whole run makes (timing with sign-off's extraction, gate simulation, equivalence, power, mutants)
rest on F6, and runs/signoff.csv holds F6's figures.
