Runs
====

Setup is at SS 0.63 V 100 C and hold at FF, with 5% OCV, 30 ps setup and
10 ps hold uncertainty, against 941 ps unless a row names the 833 ps grade. Before the clock tree the clocks are ideal. Cells
count every instance, macros and taps included. Each record names the
layout runs (numbered in the order they were made) that it draws on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
     - Loop slack (ps)
   * - syn-01 (32 seg.)
     - synthesis
     - -11.1
     - 
     - 
     - 
     - 
     - 7,366
     - +34.0
   * - place-01 (32 seg.)
     - placement
     - +17.8
     - 0
     - -10.0
     - 
     - 
     - 8,230
     - +93.2
   * - place-02 (64 seg.)
     - placement
     - +62.5
     - 0
     - -6.0
     - 
     - 
     - 10,920
     - +77.0
   * - grt-01 (64 seg.)
     - global route
     - +17.9
     - 0
     - +0.15
     - 9 edges (adjusted)
     - not routed
     - 11,448
     - +34.6 (after CTS)
   * - signoff-01 (64 seg.)
     - GDS, whole sign-off
     - +44.7
     - 0
     - +8.9
     - 0 (physical)
     - 0
     - 11,722
     - 
   * - signoff-02 (64 seg.)
     - GDS, whole sign-off
     - +37.2
     - 0
     - +8.8
     - 0 (physical)
     - 0
     - 11,795
     - 
   * - signoff-03 (64 seg., frozen RTL)
     - GDS, SIGNOFF PASS
     - +46.3
     - 0
     - +6.6
     - 0 (physical)
     - 0
     - 11,875
     - +110.3
   * - hold-01, run 30 (frozen flow again)
     - GDS, flow report
     - +40.3
     - 0
     - +8.6
     - 287 edges (adjusted)
     - 0
     - 11,875
     - +110.3
   * - signoff-04, run 45
     - GDS, SIGNOFF FAIL (electrical)
     - +56.1
     - 0
     - +9.5
     - 0 (physical)
     - 0
     - 11,331
     -
   * - signoff-05, run 50
     - GDS, SIGNOFF PASS
     - +56.4
     - 0
     - +10.6
     - 226 edges (adjusted), 0 (physical)
     - 0
     - 11,334
     - +102.3
   * - release-1.0, run 50 rebuilt from a clean clone
     - GDS, SIGNOFF PASS with ``--release``
     - +56.4
     - 0
     - +10.6
     - 0 (physical)
     - 0
     - 11,334
     - +102.3
   * - grade-1200-01, run 50 timed at 833 ps
     - release 1.0's GDS against the grade's period
     - -58.3
     - -5,702 (192 endpoints)
     - 
     - 
     - 
     - 11,334
     - -5.7
   * - grade-1200-01, run 52 (833 ps grade)
     - GDS, flow report
     - +47.0
     - 0
     - +13.1
     - 221 edges (adjusted)
     - 0
     - 11,417
     - +86.9
   * - signoff-06, run 52 (833 ps grade)
     - GDS, SIGNOFF OPEN (two bench runs cannot run at 833 ps)
     - +53.9
     - 0
     - +11.6
     - 0 (physical)
     - 0
     - 11,417
     - +86.9
   * - release-1.1, run 50 rebuilt from a clean clone
     - GDS, SIGNOFF PASS with ``--release``
     - +56.4
     - 0
     - +10.6
     - 0 (physical)
     - 0
     - 11,334
     - +102.3
   * - release-1.1, run 52 (833 ps grade) rebuilt from a clean clone
     - GDS, SIGNOFF OPEN; SIGNOFF FAIL with ``--release`` (bench runs at
       833 ps)
     - +53.9
     - 0
     - +11.6
     - 0 (physical)
     - 0
     - 11,417
     - +86.9
   * - signoff-07, run 50 with the repaired bench
     - GDS, SIGNOFF PASS (record against signoff-05)
     - +56.4
     - 0
     - +10.6
     - 0 (physical)
     - 0
     - 11,334
     - +102.3
   * - signoff-07, run 52 (833 ps grade) with the repaired bench
     - GDS, SIGNOFF PASS (record against signoff-06)
     - +53.9
     - 0
     - +11.6
     - 0 (physical)
     - 0
     - 11,417
     - +86.9
   * - release-1.2, run 50 rebuilt from a clean clone
     - GDS, SIGNOFF PASS with ``--release``
     - +56.4
     - 0
     - +10.6
     - 0 (physical)
     - 0
     - 11,334
     - +102.3
   * - release-1.2, run 52 (833 ps grade) rebuilt from a clean clone
     - GDS, SIGNOFF PASS with ``--release``
     - +53.9
     - 0
     - +11.6
     - 0 (physical)
     - 0
     - 11,417
     - +86.9
   * - eco1-01, run 53 (revision 2 ECO on run 50, gates on the nearest
       leaves)
     - GDS, SIGNOFF FAIL (frozen, parasitics, slack; stopped before the
       later checks)
     - +48.1
     - 0
     - -3.7
     - 0 (physical)
     - 0
     - 
     - +101.2
   * - eco1-01, run 54 (revision 2, gates balanced on the tree)
     - GDS, SIGNOFF FAIL on the record only (no revision 2 row yet)
     - +33.4
     - 0
     - +8.1
     - 0 (physical)
     - 0
     - 11,428
     - +100.8
   * - signoff-08, run 55 (revision 2, gates behind taps)
     - GDS, SIGNOFF PASS (record written)
     - +36.1
     - 0
     - +7.7
     - 0 (physical)
     - 0
     - 11,429
     - +101.3
   * - release-1.3, run 50 rebuilt from a clean clone
     - GDS, SIGNOFF PASS (``make signoff``, record against signoff-05)
     - +56.4
     - 0
     - +10.6
     - 0 (physical)
     - 0
     - 11,334
     - +102.3
   * - release-1.3, run 52 (833 ps grade) rebuilt from a clean clone
     - GDS, SIGNOFF PASS (``make signoff GRADE=1200``, record against
       signoff-06)
     - +53.9
     - 0
     - +11.6
     - 0 (physical)
     - 0
     - 11,417
     - +86.9
   * - release-1.3, run 55 (revision 2) rebuilt from a clean clone
     - GDS, SIGNOFF PASS with ``--release``
     - +36.1
     - 0
     - +7.7
     - 0 (physical)
     - 0
     - 11,429
     - +101.3
   * - derivative-01, run 56 (2:1 derivative, cluster at 0.4 of the free
       width)
     - global route
     - +58.2
     - 0
     - 
     - 26 (derated)
     - 
     - 
     - 
   * - derivative-01, run 57 (2:1 derivative, cluster at 0.21)
     - global route
     - +41.7
     - 0
     - 
     - 9 (derated)
     - 
     - 
     - 
   * - signoff-09, run 57 (2:1 derivative) to GDS
     - GDS, SIGNOFF PASS (record written)
     - +55.2
     - 0
     - +10.4
     - 9 (derated, at global route)
     - 0
     - 11,397
     - +73.8
   * - release-1.4, run 50 rebuilt from a clean clone
     - GDS, SIGNOFF PASS (``make signoff``, record against signoff-05)
     - +56.4
     - 0
     - +10.6
     - 0 (physical)
     - 0
     - 11,334
     - +102.3
   * - release-1.4, run 55 (revision 2) rebuilt from a clean clone
     - GDS, SIGNOFF PASS (``make signoff``, record against signoff-08)
     - +36.1
     - 0
     - +7.7
     - 0 (physical)
     - 0
     - 11,429
     - +101.3
   * - release-1.4, run 57 (2:1 derivative) rebuilt from a clean clone
     - GDS, SIGNOFF PASS (``make signoff DERIVATIVE=2to1``, record against
       signoff-09), and SIGNOFF PASS with ``--release``
     - +55.2
     - 0
     - +10.4
     - 9 (derated, at global route)
     - 0
     - 11,397
     - +73.8
   * - eco2-01, run 58 (revision 3, metal-only change of run 57 on 17
       spares)
     - GDS (flow report)
     - +49.7
     - 0
     - +12.3
     - none of its own
     - 0
     - 11,397
     - +73.8
   * - signoff-10, run 58 (revision 3)
     - GDS, SIGNOFF PASS (``make signoff DERIVATIVE=2to1 ECO=eco2``, record
       against the rows of its first runs)
     - +55.2
     - 0
     - +10.5
     - none of its own
     - 0
     - 11,397
     - +73.8
   * - release-1.5, runs 50, 55 and 57 rebuilt from a clean clone
     - GDS, SIGNOFF PASS (``make signoff`` and ``make signoff
       DERIVATIVE=2to1``, records against signoff-05, signoff-08 and
       signoff-09)
     - +56.4, +36.1, +55.2
     - 0
     - +10.6, +7.7, +10.4
     - as before
     - 0
     - as before
     - +102.3, +101.3, +73.8
   * - release-1.5, run 58 (revision 3) rebuilt from a clean clone
     - GDS, SIGNOFF PASS (``make signoff DERIVATIVE=2to1 ECO=eco2``, record
       against signoff-10), and SIGNOFF PASS with ``--release``
     - +55.2
     - 0
     - +10.5
     - none of its own
     - 0
     - 11,397
     - +73.8
   * - power-01, runs 59 (baseline), 60 (gates), 61 and 64 (four-bank
       read, before and after the reset fix) and 65 (recovery, stopped)
     - GDS for 59, 60, 61 and 64; 65 stopped at global route (study
       configurations, ``--only power,slack``)
     - +56.4, +57.6, +56.4, +56.5
     - 0
     - +8.7, +9.2, -1.6, +8.4
     - 
     - 0
     - 11,404 (run 59)
     - +141.1, +99.0, +141.8, +107.4
   * - lp-01, runs 63 (gates on the branch) and 66 (behind the buffer)
     - GDS (flow's final report)
     - +49.0, +49.4
     - 0
     - +13.1, +11.3
     - 
     - 0
     - 11,434 (run 66)
     - +61.0, +56.7
   * - signoff-11, run 66 (``tone_engine_lp``)
     - GDS, SIGNOFF PASS (``signoff run --record``; the project's checks
       beside it)
     - +55.3
     - 0
     - +7.3
     - none
     - 0
     - 11,434
     - +56.7
   * - release-1.6, runs 50, 52, 55, 57, 58 and 66 rebuilt from a clean
       clone
     - GDS, SIGNOFF PASS (``make signoff`` and ``make signoff LP=1``,
       records against signoff-05, signoff-08 and signoff-11), and SIGNOFF
       PASS with ``--release`` on ``tone_engine_lp``
     - +56.4, +36.1, +55.3
     - 0
     - +10.6, +7.7, +7.3
     - as before
     - 0
     - as before
     - +102.3, +101.3, +56.7
   * - area-01, runs 67 to 71 (the compact strip's five floorplans)
     - global route (``COMPACT_TRIAL`` 1 to 5; run 70 is trial 4, kept)
     - +25.8, +11.6, +19.1, +20.7, +27.6
     - 0
     - 
     - 28, 267, 48, 18, 45 edges over the derated capacity (run 66: 18);
       0 over the physical
     - 
     - 
     - +48.2, +56.6, +93.0, +63.5, +79.6
   * - area-01, runs 70, 72, 73 and 74 (the kept floorplan routed)
     - GDS (sign-off; run 70 failed ``electrical``, run 72 the record, run
       73 signed off 0.1 ps under run 66's setup)
     - +55.3, +55.2, +60.3 (runs 72 to 74)
     - 0
     - +9.8, +8.8, +8.8
     - 
     - 0
     - 11,353 (run 74)
     - +64.0 (run 74)
   * - signoff-12, run 74 (``tone_engine_compact``)
     - GDS, SIGNOFF PASS (``signoff run --record``; the project's checks
       beside it)
     - +60.3
     - 0
     - +8.8
     - none
     - 0
     - 11,353
     - +64.0
   * - release-1.7, runs 50, 52, 55, 57, 58, 66 and 74 rebuilt from a
       clean clone
     - GDS, SIGNOFF PASS (``make signoff``, ``make signoff LP=1`` and
       ``make signoff COMPACT=1``, records against signoff-05, signoff-08,
       signoff-11 and signoff-12), and SIGNOFF PASS with ``--release`` on
       ``tone_engine_compact``
     - +56.4, +36.1, +55.3, +60.3
     - 0
     - +10.6, +7.7, +7.3, +8.8
     - as before
     - 0
     - as before
     - +102.3, +101.3, +56.7, +64.0
   * - clock-01, run 72 rebuilt and judged with the second layout's limits
     - GDS (study run: SIGNOFF FAIL on ``hold_slack_ns`` and
       ``cell_area_um2``, and the record)
     - +55.3
     - 0
     - +9.75
     - 18 edges over the derated capacity, 0 over the physical
     - 0
     - 11,423 (8,613.6 of standard cells)
     - +67.1
   * - clock-01, runs 75 to 77 and 80 (trees at global route: trial 1,
       trial 2, trial 3, direct-driven copies)
     - global route (``COMPACT=b COMPACT_TRIAL`` 1, 2, 3, 6)
     - +22.1, +27.2, +20.1, +32.0
     - 0
     - 
     - 27, 22, 32, 30 edges over the derated capacity (run 74: 18); 0 over
       the physical
     - 
     - 
     - +89.2, +147.4, +83.1, +101.7
   * - clock-01, runs 77 to 81 routed (run 77 ECO left 6.2 ps, run 78 failed
       the scan chain check, runs 79 and 80 over the area goal, run 81 kept)
     - GDS
     - +62.2 (run 81)
     - 0
     - +11.4 (run 81)
     - 24 edges over the derated capacity (run 81), 0 over the physical
     - 0
     - 11,328 (run 81; 8,518.9 of standard cells)
     - +116.1 (run 81)
   * - signoff-13, run 81 (``tone_engine_compact_b``)
     - GDS, SIGNOFF PASS (``signoff run --record``; the project's checks
       beside it)
     - +62.2
     - 0
     - +11.4
     - 24 edges, 0 over the physical
     - 0
     - 11,328
     - +116.1
   * - release-1.8, runs 50, 52, 55, 57, 58, 66, 74 and 81 rebuilt from a
       clean clone
     - GDS, SIGNOFF PASS (``make signoff``, ``make signoff LP=1``, ``make
       signoff COMPACT=1`` and ``make signoff COMPACT=b``, records against
       signoff-05, signoff-08, signoff-11, signoff-12 and signoff-13), and
       SIGNOFF PASS with ``--release`` on ``tone_engine_compact_b``
     - as before
     - 0
     - as before
     - as before
     - 0
     - as before
     - as before
   * - power-02, runs 82, 83, 86 to 90 (trees at global route: trials 1, 2
       and 4 to 8)
     - global route (``COMPACT=c COMPACT_TRIAL`` 1, 2, 4 to 8)
     - +25.0, +20.2, +36.6, +23.5, +33.7, +17.9, +23.2
     - 0
     - 
     - 32, 24, 25, 28, 29, 23, 26 edges over the derated capacity (run 81:
       24); 0 over the physical
     - 
     - 
     - +80.8, +127.5, +119.6, +90.6, +118.4, +76.0, +69.5
   * - power-02, runs 84, 85 and 88 to 90 routed (run 84's recovery slowed a
       path to +30.0 ps, run 85 left hold at 8.0 ps after the route, runs 88
       and 90 over the logic power goal, run 89 kept)
     - GDS; partial sign-off (power, slack, clocks)
     - +60.9 (run 89)
     - 0
     - +10.7 (run 89)
     - 23 edges over the derated capacity (run 89), 0 over the physical
     - 0
     - 11,294 (run 89; 8,485.0 of standard cells)
     - +97.8 (run 89)
   * - signoff-14, run 89 (``tone_engine_compact_c``)
     - GDS, SIGNOFF PASS (``signoff run --record``; the project's checks
       beside it)
     - +60.9
     - 0
     - +10.7
     - 23 edges, 0 over the physical
     - 0
     - 11,294
     - +97.8
   * - release-1.9, runs 50, 52, 55, 57, 58, 66, 74, 81 and 89 rebuilt from a
       clean clone
     - GDS, SIGNOFF PASS (``make signoff``, ``make signoff LP=1``, ``make
       signoff COMPACT=1``, ``make signoff COMPACT=b`` and ``make signoff
       COMPACT=c``, records against signoff-05, signoff-08, signoff-11,
       signoff-12, signoff-13 and signoff-14), and SIGNOFF PASS with
       ``--release`` on ``tone_engine_compact_c``
     - as before
     - 0
     - as before
     - as before
     - 0
     - as before
     - as before
   * - derivative-02, run 57 rebuilt from committed files (power in the
       streaming window by a study configuration)
     - GDS as released; power check alone
     - +55.2
     - 0
     - +10.4
     - 9
     - 0
     - 11,397 (8,588.1 of standard cells)
     - +73.8
   * - derivative-02, runs 91 and 92 (respin's floorplans at global route:
       crossbar region 24 and 40 um wide; run 91 kept)
     - global route (``DERIVATIVE=2to1_b``, ``DERIVATIVE_TRIAL=2``)
     - +25.1, +25.8
     - 0
     - 
     - 15, 23 edges over the derated capacity (run 57: 6); 0 over the
       physical
     - 
     - 
     - +130.4, +79.5
   * - derivative-02, run 91 routed (the first ECO left a delay cell at
       325.7 ps, which sign-off failed; the ECO's third round cleared it)
     - GDS
     - +60.0
     - 0
     - +12.6
     - 15 edges over the derated capacity, 0 over the physical
     - 0
     - 11,268 (8,459.2 of standard cells)
     - +109.2
   * - signoff-15, run 91 (``tone_engine_2to1_b``)
     - GDS, SIGNOFF PASS (``signoff run --record``; the project's checks
       beside it)
     - +60.0
     - 0
     - +12.6
     - 15 edges, 0 over the physical
     - 0
     - 11,268
     - +109.2
   * - release-1.10, runs 50, 52, 55, 57, 58, 66, 74, 81, 89 and 91 rebuilt
       from a clean clone
     - GDS, SIGNOFF PASS (``make signoff``, ``make signoff LP=1``, ``make
       signoff COMPACT=1``, ``COMPACT=b``, ``COMPACT=c`` and ``make signoff
       DERIVATIVE=2to1_b``, records against signoff-05, signoff-08 and
       signoff-11 to signoff-15), and SIGNOFF PASS with ``--release`` on
       ``tone_engine_2to1_b``
     - as before
     - 0
     - as before
     - as before
     - 0
     - as before
     - as before
   * - coverage-01, no layout (coverage of every configuration with no
       exclusion, ``signoff run --only coverage``)
     - coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - reset-01, run 93 routed (``tone_engine_2to1_b`` with ``eco/ack1``;
       the flow's second ECO round met its margins)
     - GDS
     - +60.7
     - 0
     - +12.5
     - 4 edges over the adjusted capacity at global route, 0 over the
       physical
     - 0
     - 11,289 (8,480.3 of standard cells)
     - +102.9
   * - signoff-16, run 93 (``tone_engine_2to1_b`` with ``eco/ack1``)
     - GDS, SIGNOFF PASS (``signoff run --record``; the project's checks
       beside it)
     - +60.7
     - 0
     - +12.5
     - 4 edges, 0 over the physical
     - 0
     - 11,289
     - +102.9
   * - release-1.11, runs 50, 52, 55, 57, 58, 66, 74, 81, 89 and 93 rebuilt
       from a clean clone (57, 74, 81, 89 and 93 byte for byte)
     - GDS, SIGNOFF PASS (``make signoff``, ``make signoff LP=1``, ``make
       signoff COMPACT=1``, ``COMPACT=b``, ``COMPACT=c`` and ``make signoff
       DERIVATIVE=2to1_b``, records against signoff-05, signoff-08,
       signoff-11 to signoff-14 and signoff-16), and SIGNOFF PASS with
       ``--release`` on ``tone_engine_2to1_b``
     - as before
     - 0
     - as before
     - as before
     - 0
     - as before
     - as before
