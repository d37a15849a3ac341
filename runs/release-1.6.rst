release-1.6: the release runs from a clean clone
================================================

Release 1.6 is commit 51dfceb. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
on 2026-12-26. The rebuilds of runs 52, 57 and 58 ran beside ``make
signoff``, the rest one after the other.

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 17:29:57
     - 24 min 32 s
     - passed: release 1.0's sign-off bench, mutants and coverage,
       white-box bench, the grade's generated files, synthesis, placement,
       checks, equivalence of the global-placement netlist, early sign-off;
       revision 2's patches, bench, synthesis and early sign-off; then side
       by side the grade's bench, synthesis, placement and early sign-off,
       the 2:1 derivative's floorplan, check and early sign-off, revision
       3's patches, bench, synthesis and early sign-off, and the power
       recovery's patches, bench, synthesis, placement and clock tree with
       its twenty macro gates and its early sign-off on that placement
       (SIGNOFF PARTIAL, 5 passed, every exception matched). The three
       early runs on unstitched chains (revision 2, the derivative,
       revision 3), tried again with sign-off 1.6d, each ended SIGNOFF
       PARTIAL with their one 'tool:' row open, as before.
   * - ``make synth final GRADE=1200``
     - 17:54:29
     - 3 min 53 s
     - run 52 rebuilt; final database and DEF byte for byte those that
       signoff-07 signed off
   * - ``make start-final synth eco-final DERIVATIVE=2to1 ECO=eco2``
     - 17:58:22
     - 6 min 4 s
     - runs 57 and 58 rebuilt; final databases and DEFs byte for byte
       those that signoff-09 and signoff-10 signed off
   * - ``make signoff`` (release 1.0, then revision 2)
     - 17:54:29
     - 51 min 24 s
     - release 1.0: SIGNOFF PASS, 29 passed, record 19 of 19; revision 2:
       SIGNOFF PASS, 30 passed, frozen 5 of 5, goals 5 of 5, record 19 of
       19; the project's scripts, the four-state run and the white-box
       mutant runs (7, 13 and 96; 7, 14 and 97) for both. Runs 50 and 55
       came out byte for byte as signed off. It took 20 min longer than in
       release 1.5's clone because the two rebuilds above ran beside it
   * - ``make signoff LP=1``
     - 18:45:53
     - 27 min 48 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4 (ports, pins, pin order,
       outline against run 55), goals 4 of 4 (``macro_power_mw`` 43.6 of
       at most 48), record 19 of 19 against signoff-11; the floorplan
       check, the project's scripts with the macro clock report and the
       loop's slack, scan shift through all 16 chains, the four-state run,
       the eleven white-box runs and the white-box mutant runs (6, 14, 97,
       901, 902 and 903 each caught by 11 of 11 runs). Run 66's final
       database and DEF came out byte for byte as signed off in
       signoff-11
   * - ``make views views-check LP=1``
     - 19:13:41
     - 1 min 49 s
     - pass: run 55's views written first; the variant's LEF equal to run
       55's (and the check failing on a LEF with a pin moved by a track);
       names agree on ``tone_engine``; models and block within 1.0 ps on
       170 ports at SS and FF (largest +1.0 ps, APB setup); the four
       stand-alone SDCs equal to the block's constraints
   * - ``signoff run signoff/tone_engine_lp.toml --release``
     - 19:15:30
     - 25 min 46 s
     - SIGNOFF PASS, 30 passed: nothing open, goals and record included

CI took 24 min 32 s, against 16 min 30 s at commit d37810d. The power
recovery's step is now the longest of the four side by side: its bench
(about 5 min) ran before its synthesis, placement and tree (2 min) and its
early run (3 min 20 s), and it ended 2.5 min after revision 3's step.

After the release, commit 4ccd46a runs that bench beside the layout steps.
CI from a clean clone of it, with an empty build folder and HOME, passed
in 21 min 57 s; the power recovery's step then ended a minute before
revision 3's, and its synthesis and tree database, the grade's and release
1.0's placements and revision 3's synthesis were byte for byte those of
the release clone. That change is not part of release 1.6.

Last lines of the sign-off runs::

  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last line is the release run's.
