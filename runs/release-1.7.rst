release-1.7: the release runs from a clean clone
================================================

Release 1.7 is commit 3f51830. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
on 2026-12-26 and 27. After CI, ``make signoff`` and then ``make signoff
LP=1`` ran in one stream, and beside them the rebuilds of runs 52, 57 and
58, the power recovery's final layout, ``make signoff COMPACT=1``, the
compact strip's views and its release run in another.

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 23:09:20
     - 24 min 47 s
     - passed: release 1.0's sign-off bench, mutants and coverage,
       white-box bench, the grade's generated files, synthesis, placement,
       checks, equivalence of the global-placement netlist, early sign-off;
       revision 2's patches, bench, synthesis and early sign-off; then side
       by side the grade's step, the derivative's step, revision 3's step
       and the power recovery's step, which after its synthesis ran its
       bench, its placement and clock tree with the early run on it, and
       the compact strip's floorplan, placement, floorplan check (all items
       passed) and early sign-off (SIGNOFF PARTIAL, 5 passed) beside one
       another. Revision 3's step ended last, 1 min 11 s after the power
       recovery's. The three early runs on unstitched chains (revision 2,
       the derivative, revision 3) ended SIGNOFF PARTIAL with their one
       'tool:' row open, as before
   * - ``make synth final GRADE=1200``
     - 23:34:07
     - 4 min 11 s
     - run 52 rebuilt; final database and DEF byte for byte those that
       signoff-07 signed off
   * - ``make start-final synth eco-final DERIVATIVE=2to1 ECO=eco2``
     - 23:38:18
     - 6 min 7 s
     - runs 57 and 58 rebuilt; final databases and DEFs byte for byte
       those that signoff-09 and signoff-10 signed off
   * - ``make synth final LP=1``
     - 23:44:25
     - 3 min 57 s
     - run 66 rebuilt; final database and DEF byte for byte those that
       signoff-11 signed off
   * - ``make signoff COMPACT=1``
     - 23:48:22
     - 38 min 23 s
     - SIGNOFF PASS, 30 passed, frozen 2 of 2 (ports and pin order against
       run 66), goals 4 of 4 (``die_area_um2`` 19,575 of at most 19,575,
       ``macro_power_mw`` 43.6 of at most 48), record 19 of 19 against
       signoff-12; the floorplan check, run 66's pin table, the project's
       scripts with the macro clock report and the loop's slack (+64.0 ps),
       scan shift through all 16 chains, the four-state run, the eleven
       white-box runs and the white-box mutant runs (6, 14, 97, 901, 902
       and 903 each caught by 11 of 11 runs). Run 74's final database and
       DEF came out byte for byte as signed off in signoff-12
   * - ``make views views-check COMPACT=1``
     - 00:26:45
     - 2 min 53 s
     - pass: run 66's views written first; the LEF at the slot's
       266.544 x 73.440 um with run 66's west pins and east pins' y (and
       the check failing on run 66's LEF); names agree on ``tone_engine``;
       models and block within 1.0 ps on 170 ports at SS and FF; the four
       stand-alone SDCs equal to the block's constraints
   * - ``signoff run signoff/tone_engine_compact.toml --release``
     - 00:29:38
     - 32 min 10 s
     - SIGNOFF PASS, 30 passed: nothing open, goals and record included
   * - ``make signoff`` (release 1.0, then revision 2)
     - 23:34:07
     - 57 min 22 s
     - release 1.0: SIGNOFF PASS, 29 passed, record 19 of 19 (setup
       +56.4 ps, hold +10.6 ps); revision 2: SIGNOFF PASS, 30 passed,
       frozen 5 of 5, goals 5 of 5, record 19 of 19 (setup +36.1 ps, hold
       +7.7 ps); the project's scripts, the four-state run and the
       white-box mutant runs for both. Runs 50 and 55 came out byte for
       byte as signed off
   * - ``make signoff LP=1``
     - 00:31:29
     - 33 min 57 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 4 of 4, record 19 of
       19 against signoff-11 (setup +55.3 ps, hold +7.3 ps); the floorplan
       check, the project's scripts, scan shift, the four-state run, the
       white-box runs and the white-box mutant runs (6, 14, 97, 901, 902 and
       903 each caught by 11 of 11 runs)

CI took 24 min 47 s against 24 min 32 s in release 1.6's clone and the aim
of about 20 minutes. The compact strip's steps ran inside the power
recovery's step and did not make it the longest. ``make signoff COMPACT=1``
took 38 min 23 s beside ``make signoff`` against 21 min 3 s for its sign-off
run alone in signoff-12.
