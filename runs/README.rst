Runs
====

Each row is one run of the flow. Slack is setup slack in mode ``func`` at the slow corner, with 5%
derates and 30 ps of uncertainty; before the clock tree the clocks are ideal. Area is the design
area that the placer reports, macros included. A record of each run that decided something
follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - before 4eb6865 (first labeler draft, not committed)
     - synthesis, 65,711 cells
     -
     -
     -
     -
     -
     - 23,740
     - `001-sizing`_
   * - P1
     - before 4eb6865 (as S1)
     - detailed placement
     - -47.8
     - -2,218.9
     - -2.9
     - 
     - 
     - 
     - `002-first-placement`_
   * - S2, S3, S4
     - 4eb6865
     - synthesis at ``LIVE_REGIONS`` 512, 768 and 1,024
     -
     -
     -
     -
     -
     - 20,877; 21,377; 21,929
     - `001-sizing`_
   * - P2
     - 4eb6865
     - detailed placement
     - -117.7
     - -155,306.8
     -
     -
     -
     - 23,578
     - `002-first-placement`_

   * - P3
     - 568b0e3
     - detailed placement, 50,397 cells
     - +49.5
     - 0
     - +59.0 (ideal clocks)
     -
     -
     - 23,569
     - `003-labeler-paths`_

   * - C5
     - 568b0e3 and the flow of the time
     - clock tree, repaired
     - +69.5
     - 0
     - +10.0
     -
     -
     - 23,783
     - `004-clock-tree`_
   * - R1
     - as C5
     - detailed route
     - +63.4 (global route)
     - 0
     - +10.4
     - 72 tracks on 71 edges
     - 552
     - 23,863
     - `005-routing`_
   * - L1
     - as C5, trimmed register-file view
     - detailed route
     - +63.4 (global route)
     - 0
     - +10.4
     - 72 tracks on 71 edges
     - 0
     - 23,863
     - `005-routing`_

   * - F4
     - 9eb09c1
     - final, GDS
     - +102.6 (extracted)
     - 0
     - +10.4
     - 88 tracks on 88 edges
     - 0 (deck: 2 rules, record 007)
     - 23,945
     - `006-rc-fit`_, `007-first-signoff`_
   * - F5
     - 95875bb, route margin 0
     - final, GDS
     - +55.4 (extracted)
     - 0
     - +9.5
     -
     - 0
     - 23,897
     - `006-rc-fit`_

   * - F6
     - c1db2ad
     - final, GDS, whole sign-off
     - +97.5 (extracted)
     - 0
     - +9.8
     -
     - 0 (deck: 2 rules, record 008)
     - 23,897
     - `008-signoff-f6`_
   * - F7
     - 5a57401
     - final, GDS
     - +97.5 (extracted)
     - 0
     - +9.8
     -
     - 0
     - 23,897
     - `008-signoff-f6`_
   * - F8
     - 57e3639
     - final, GDS, sign-off of drc, ir, grid, routing
     - +51.5 (extracted)
     - 0
     - +9.6
     -
     - 0 (deck: see record 009)
     -
     - `009-grid-vias`_

   * - G0
     - bd6022d, grid of F8, outline from the netlist (168.70 x 253.26 um)
     - final, GDS
     - +133.2 (extracted)
     - 0
     - +7.7
     - 45 tracks, 43 after repair
     - 0
     - 23,902
     - `010-review-fixes`_
   * - G1
     - bd6022d with the grid of bc3b2bb, outline from the netlist
     - final, GDS, sign-off of ir, grid, drc, routing
     - +74.4 (extracted)
     - 0
     - +7.8
     - 28 tracks, 31 after repair
     - 0 (deck: 3 of 3)
     -
     - `010-review-fixes`_
   * - F10
     - 60275c5
     - final, GDS, whole sign-off: SIGNOFF PASS
     - +67.4 (extracted); +77.9 (sign-off)
     - 0
     - +8.3; +7.5 (sign-off)
     - 66 tracks on 66 edges, all with free tracks
     - 0
     - 23,890
     - `010-review-fixes`_

   * - F11
     - RTL of 60275c5 with the flow of commit 161473f (records 011 and 012)
     - final, GDS, ECO with nothing to repair; sign-off of slack and electrical
     - +131.9 (extracted); +146.3 (sign-off)
     - 0
     - +9.7; +9.3 (sign-off)
     - 73 tracks on 73 edges, 65 after repair, all with free tracks
     - 0
     - 23,811
     - `011-placement-correlation`_, `012-eco-and-latencies`_
   * - G2
     - bd6022d, grid of F8, outline from the netlist, wire estimate and clock slew of record 011
     - final, GDS
     - +105.5 (extracted)
     - 0
     - +9.4
     - 37 tracks on 37 edges, 29 on 28 after repair
     - 0
     - 23,865
     - `011-placement-correlation`_
   * - D0
     - RTL and flow of 60275c5, macro rows split at 98 nm
     - final, GDS
     - +103.0 (extracted)
     - 0
     - +8.1
     -
     - 16,845 (router, M6 spacing)
     -
     - `013-drc-markers`_
   * - D1
     - RTL and flow of 60275c5 with the grid of record 013
     - final, GDS, sign-off of drc, ir, grid, routing
     - +119.5 (extracted)
     - 0
     - +8.7
     - 23 tracks on 23 edges, all with free tracks
     - 0 (deck: 39,965 stock markers)
     - 23,893
     - `013-drc-markers`_
   * - D2
     - 28a0612 with the grid of record 013
     - final, GDS, sign-off of drc, ir, grid, routing
     - +111.6 (extracted)
     - 0
     - +7.4
     - 6 first, 5 after repair, all with free tracks
     - 0 (deck: 41,953 stock markers)
     - 25,075
     - `013-drc-markers`_

   * - T1
     - 11935c5 (exact lookup before the review's fixes, packed records, grid of F10)
     - final, GDS; partial sign-off, power and ir failed on the old testbench
     - +68.3 (extracted)
     - 0
     - +9.5
     -
     - 0
     -
     - `015-release`_
   * - F12
     - 5ca07d3 (exact lookup and packed records, grid of F10)
     - final, GDS; sign-off stopped after nine checks passed
     - +112.4 (extracted)
     - 0
     - +8.8
     -
     - 0
     - 25,517
     - `015-release`_
   * - F13
     - 2ef5126 (grid of record 013)
     - final, GDS, own checks: check-rc 4 of 6
     - +127.6 (extracted)
     - 0
     - +8.9
     - 20 tracks after repair, all with free tracks
     - 0
     - 25,518
     - `015-release`_
   * - F14
     - d7e0b6d (layer RC fitted on F13), release 1.0
     - final, GDS, whole sign-off: SIGNOFF PASS
     - +124.8 (extracted); +124.5 (sign-off)
     - 0
     - +8.0; +8.3 (sign-off)
     - 19 tracks on 19 edges after repair, all with free tracks
     - 0 (deck: 43,390 stock markers)
     - 25,644
     - `015-release`_
   * - T2
     - 5a49cf4 (release 1.0's RTL at ``LIVE_REGIONS`` 512)
     - final, GDS; synthesis 47,613 cells, starting utilization 51.9%
     - +147.3 (extracted)
     - 0
     - +9.0
     -
     - not read (the build folder was reused by F15)
     -
     - `016-line-budget`_
   * - T3
     - c91d990 (alias registers, one region-table slot a label)
     - final, GDS; synthesis 69,148 cells, starting utilization 58.9%
     - +88.1 (extracted)
     - 0
     - +9.3
     -
     - not read (the build folder was reused by F15)
     -
     - `016-line-budget`_
   * - S5
     - 78f2c9e
     - synthesis at ``LIVE_REGIONS`` 512 with alias registers and two region-table slots a label,
       72,698 cells
     -
     -
     -
     -
     -
     - 25,391
     - `016-line-budget`_
   * - F15
     - c69da92
     - final, GDS, own checks; trial sign-off: ``rtl`` failed (its read of the RTL was killed),
       stopped for F16
     - +99.4 (extracted)
     - 0
     - +9.6
     - 10 tracks on 10 edges after repair, all with free tracks
     - 0
     - 28,017
     - `016-line-budget`_
   * - F16
     - 78f2c9e (signed off at 4dd25d2), release 1.1
     - final, GDS, whole sign-off: SIGNOFF PASS
     - +100.5 (extracted); +101.6 (sign-off)
     - 0
     - +9.3 (both)
     - 13 tracks on 13 edges after repair, all with free tracks
     - 0 (deck: 44,667 stock markers)
     - 28,013
     - `016-line-budget`_
   * - F17
     - 95e3b76
     - final, GDS, own checks: ``check-rc`` failed (M6 at 1.070), ``check-stages`` read a loss equal
       to its margin as a miss; no sign-off
     - +119.1 (extracted)
     - 0
     - +8.4
     - 4 edges flagged after repair, 3 of them one track over
     - 0
     - 27,986
     - `017-outline`_
   * - T4
     - 95e3b76 with the placer's own repair passes kept, 4 threads (trial, not committed)
     - final, GDS
     - +137.0 (extracted)
     - 0
     - +8.5
     - 5 edges one track over after repair
     - 0
     - 28,035
     - `017-outline`_
   * - F18
     - 8311e8d
     - final, GDS, own checks 9 of 9; sign-off stopped after 19 checks for F19: ``electrical``
       failed (slew of the ``test_mode`` net 327.4 ps at SS, limit 320 ps), the other 16 that ran
       passed
     - +84.5 (extracted)
     - 0
     - +8.7
     - 3 edges one track over after repair
     - 0
     - 27,902
     - `017-outline`_
   * - F19
     - 7d57944 (F18's routed layout through the ECO and final stages again; signed off at
       425092c), release 1.2
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +84.5 (extracted); +94.3 (sign-off)
     - 0
     - +10.2; +9.3 (sign-off)
     - as F18
     - 0 (deck: 52,090 stock markers)
     - 27,904
     - `017-outline`_
   * - F20
     - 430c493 with the macro clock gates in the working tree (trial, not committed)
     - final, GDS; sign-off power check 57.72 mW
     - +121.5 (extracted)
     - 0
     - +9.9
     - 3 edges one track over after repair
     - 0
     - 27,376
     - `018-power`_
   * - F21
     - 430c493 with the macro and alias clock gates in the working tree (trial, not committed)
     - final, GDS; sign-off power check 50.45 mW
     - +67.9 (extracted)
     - 0
     - +10.1
     - 3 edges one track over after repair
     - 0
     - 27,372
     - `018-power`_
   * - F22
     - 05150d1 (built from its content before it landed; views at 922a40a)
     - final, GDS, own checks 9 of 9; whole sign-off failed ``rtl`` (the region queue read as an
       unmapped memory), 28 passed, power 46.73 mW
     - +59.3 (extracted); +65.0 (sign-off)
     - 0
     - +9.7; +9.0 (sign-off)
     - 3 edges one track over after repair
     - 0
     - 27,106
     - `018-power`_
   * - F23
     - f305d96 (views at f5bff60), release 1.3
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +63.4 (extracted); +72.3 (sign-off)
     - 0
     - +8.3; +8.1 (sign-off)
     - 1 edge one track over after repair
     - 0 (deck: 51,281 stock markers)
     - 27,112
     - `018-power`_
   * - F24
     - ca18aa3, first spare layout (81 clusters of 17 cells)
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +94.4 (extracted); +105.9 (sign-off)
     - 0
     - +9.0; +8.4 (sign-off)
     - 4 edges one track over after repair
     - 0 (deck: 53,331 stock markers)
     - 27,302
     - `019-spares`_
   * - F25
     - ce8497c (views and record at 4d82a27), release 1.4 (98 clusters of 19 cells and a tie)
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +80.0 (extracted); +86.6 (sign-off)
     - 0
     - +9.7; +9.4 (sign-off)
     - 1 edge one track over after repair
     - 0 (deck: 53,166 stock markers)
     - 27,364
     - `019-spares`_
   * - E1 maps 1 to 4
     - the ECO work before 6453afe (working tree, not committed as laid out)
     - metal-only ECO on F25, router session; map 4 also a partial sign-off, which failed
       ``electrical`` (seven pins at 321 to 334 ps of slew)
     - changed path after routing: -705, -219, +27.4, +74.8
     -
     -
     -
     -
     - 27,364 (F25's cells)
     - `020-eco`_
   * - E1 on F25
     - f12adb2 (record at eb423d8), release 1.5 (178 spares, 314 nets rerouted)
     - metal-only ECO, GDS, whole sign-off of ``signoff/dru_eco.toml``: SIGNOFF PASS, also with
       ``--release``; own checks 9 of 9
     - +78.8 (extracted); +86.6 (sign-off); changed path +97.9
     - 0
     - +9.7; +9.4 (sign-off)
     -
     - 0 (deck: 53,520 stock markers)
     - 27,364 (F25's cells)
     - `020-eco`_
   * - F26
     - 8ac2dac (input unit) with the flow of e5d56ee
     - final, GDS, partial sign-off (timing groups and ``electrical``): pass; own checks 7 of 9
       (``check-rc`` M6 0.944, ``check-stages`` clock tree to global route 79.4 ps)
     - +41.0 (extracted); +51.1 (sign-off)
     - 0
     - +9.9; +9.7 (sign-off)
     - global route 1 / 0 / 11 (the router's max H / max V / total congestion)
     - 0 (router)
     - 28,047
     - `021-pairing`_
   * - F27
     - 8ac2dac (input unit) with the flow of 1a732ab (fanout bound 64, layer fit of F26)
     - final, GDS; own checks 9 of 9
     - +57.0 (extracted)
     - 0
     - +10.3
     - 1 / 0 / 3
     - 0 (router)
     - 28,096
     - `021-pairing`_
   * - trial, fanout bound 32
     - 8ac2dac (input unit) with the flow of 1a732ab, the bound set to 32, at four threads (not
       committed)
     - final, GDS; own checks: ``check-rc`` failed (M6 1.067, M7 1.051), ``check-stages``,
       ``check-gr``, ``check-util`` and ``check-vt`` passed, the others not run
     - +85.3 (extracted)
     - 0
     - +9.5
     - 0 / 0 / 0
     - 0 (router)
     - 28,116
     - `021-pairing`_
   * - F28
     - cea3587 with the flow of 1a732ab; sign-off at fd36719
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +45.4 (extracted); +55.1 (sign-off)
     - 0
     - +10.2; +9.3 (sign-off)
     - 1 / 0 / 6
     - 0 (deck: 53,108 stock markers)
     - 28,116
     - `021-pairing`_
   * - F29
     - f71f2f9 with the flow of 1a732ab; sign-off at 46d438f, release 1.6
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +85.4 (extracted); +91.2 (sign-off)
     - 0
     - +9.4; +9.2 (sign-off)
     - 0 / 0 / 0
     - 0 (deck: 54,638 stock markers)
     - 28,082
     - `021-pairing`_
   * - F30
     - 1d8fd87 with the flow of 1a732ab
     - final, GDS; partial sign-off (placement, grid, structure, crossings, macros, parasitics,
       electrical, slack, corners, routing): pass; own checks 7 of 8 run: ``check-stages`` failed
       (placement to clock tree 125.3 ps against 90)
     - +80.7 (extracted)
     - 0
     - +9.6
     - 1 / 0 / 5
     - 0
     - 28,007
     - `022-numbering`_
   * - F31
     - 1d8fd87 with the flow of dd676ef (clock gates at their sinks)
     - final, GDS; own checks 8 of 8 run
     - +67.2 (extracted)
     - 0
     - +9.5
     - 0 / 0 / 0
     - 0
     - 27,956
     - `022-numbering`_
   * - F32
     - c63fa78 with the flow of dd676ef
     - final, GDS; partial sign-off (13 groups, among them slack, electrical, equiv and power):
       pass, stopped for F33; own checks 7 of 8 run: ``check-gr`` failed (76.4 against 102.3 ps)
     - +102.2 (extracted)
     - 0
     - +10.1
     - 5 edges one track over (route log)
     - 0
     - not kept
     - `022-numbering`_
   * - F33
     - 2ed17b7 with the flow of dd676ef; sign-off at 9452466, release 1.7
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +63.1 (extracted); +71.6 (sign-off)
     - 0
     - +9.8; +9.4 (sign-off)
     - 0 / 0 / 0
     - 0 (deck: 52,796 stock markers)
     - 27,992
     - `022-numbering`_
   * - F34
     - c386174 with the flow of dd676ef; sign-off at e5b9be3, release 1.8
     - final, GDS, whole sign-off: SIGNOFF PASS; own checks 9 of 9
     - +131.5 (extracted); +135.8 (sign-off)
     - 0
     - +9.1; +8.7 (sign-off)
     - 1 / 0 / 4 (M6, every edge with free tracks)
     - 0 (deck: 52,270 stock markers)
     - 28,046
     - `023-count`_

.. _001-sizing: 001-sizing.rst
.. _002-first-placement: 002-first-placement.rst
.. _003-labeler-paths: 003-labeler-paths.rst
.. _004-clock-tree: 004-clock-tree.rst
.. _005-routing: 005-routing.rst
.. _006-rc-fit: 006-rc-fit.rst
.. _007-first-signoff: 007-first-signoff.rst
.. _008-signoff-f6: 008-signoff-f6.rst
.. _009-grid-vias: 009-grid-vias.rst
.. _010-review-fixes: 010-review-fixes.rst
.. _011-placement-correlation: 011-placement-correlation.rst
.. _012-eco-and-latencies: 012-eco-and-latencies.rst
.. _013-drc-markers: 013-drc-markers.rst
.. _014-exact-lookup: 014-exact-lookup.rst
.. _015-release: 015-release.rst
.. _016-line-budget: 016-line-budget.rst
.. _017-outline: 017-outline.rst
.. _018-power: 018-power.rst
.. _019-spares: 019-spares.rst
.. _020-eco: 020-eco.rst
.. _021-pairing: 021-pairing.rst
.. _022-numbering: 022-numbering.rst
.. _023-count: 023-count.rst
