release-1.8: the release runs from a clean clone
================================================

Release 1.8 is commit ee3ecb6. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
on 2026-12-27. After CI, ``make signoff`` and then ``make signoff LP=1`` ran
in one stream, and beside them the rebuilds of runs 52, 57 and 58, the power
recovery's final layout, ``make signoff COMPACT=1``, the compact strip's
views, ``make signoff COMPACT=b``, the second layout's views and its release
run in another.

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 03:48:23
     - 23 min 32 s
     - passed: release 1.0's sign-off bench, mutants and coverage,
       white-box bench, the grade's generated files, synthesis, placement,
       checks, equivalence of the global-placement netlist, early sign-off;
       revision 2's patches, bench, synthesis and early sign-off; then side
       by side the grade's step, the derivative's step, revision 3's step
       and the power recovery's step, which after its synthesis ran its
       bench, its placement and clock tree with the early run on it, the
       compact strip's floorplan, placement, floorplan check and early
       sign-off, and the second layout's floorplan, placement, floorplan
       check (all items passed), scan chain check on the placement (all
       items passed) and early sign-off (SIGNOFF PARTIAL, 5 passed) beside
       one another. Revision 3's step ended last, 34 s after the power
       recovery's; the second layout's steps ended 2 min 19 s before
       revision 3's. The three early runs on unstitched chains (revision 2,
       the derivative, revision 3) ended SIGNOFF PARTIAL with their one
       'tool:' row open, as before
   * - ``make synth final GRADE=1200``
     - 04:11:55
     - 4 min 20 s
     - run 52 rebuilt; final database and DEF byte for byte those that
       signoff-07 signed off
   * - ``make start-final synth eco-final DERIVATIVE=2to1 ECO=eco2``
     - 04:16:15
     - 6 min 40 s
     - runs 57 and 58 rebuilt; final databases and DEFs byte for byte
       those that signoff-09 and signoff-10 signed off
   * - ``make synth final LP=1``
     - 04:22:55
     - 4 min 23 s
     - run 66 rebuilt; final database and DEF byte for byte those that
       signoff-11 signed off
   * - ``make signoff COMPACT=1``
     - 04:27:18
     - 42 min 54 s
     - SIGNOFF PASS, 30 passed, frozen 2 of 2, goals 4 of 4, record 19 of
       19 against signoff-12; the floorplan check, run 66's pin table, the
       project's scripts, scan shift, the four-state run, the white-box
       runs and the white-box mutant runs. Run 74's final database and DEF
       came out byte for byte as signed off in signoff-12
   * - ``make views views-check COMPACT=1``
     - 05:10:12
     - 1 min 42 s
     - pass: the LEF at the slot's size with run 66's pins (and the check
       failing on run 66's LEF); models and block within 1.0 ps on 170
       ports at SS and FF
   * - ``make signoff`` (release 1.0, then revision 2)
     - 04:11:55
     - 59 min 50 s
     - release 1.0: SIGNOFF PASS, 29 passed, goals 3 of 3, record 19 of
       19; revision 2: SIGNOFF PASS, 30 passed, frozen 5 of 5, goals 5 of
       5, record 19 of 19; the project's scripts, the four-state run and
       the white-box mutant runs for both. Runs 50 and 55 came out byte for
       byte as signed off
   * - ``make signoff COMPACT=b``
     - 05:11:54
     - 39 min 53 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4 (ports, pins, pin order and
       outline against run 74), goals 6 of 6 (hold +11.4 ps of at least
       +10, 8,518.9 of at most 8,544 um2 of standard cells), record 19 of
       19 against signoff-13; the floorplan check, run 66's pin table, the
       floorplan compare against run 74, the project's scripts with the
       macro clock report and the loop's slack (+116.1 ps), the copy-path
       check (8 over 15 ps, 430 allowed), scan shift through all 16
       chains, the four-state run, the eleven white-box runs and the
       white-box mutant runs (6, 14, 97, 901, 902 and 903 each caught by 11
       of 11 runs). Run 81's final database and DEF came out byte for byte
       as signed off in signoff-13
   * - ``make views views-check COMPACT=b``
     - 05:51:47
     - 1 min 9 s
     - pass: the LEF equal to run 74's (and the check failing with a pin
       moved by one track); names agree on ``tone_engine``; models and
       block within 1.0 ps on 170 ports at SS and FF; the four stand-alone
       SDCs equal to the block's constraints
   * - ``signoff run signoff/tone_engine_compact_b.toml --release``
     - 05:52:56
     - 22 min 50 s
     - SIGNOFF PASS, 30 passed: nothing open, goals and record included
   * - ``make signoff LP=1``
     - 05:11:45
     - 36 min 55 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 4 of 4, record 19 of
       19 against signoff-11; the floorplan check, the project's scripts,
       scan shift, the four-state run, the white-box runs and the white-box
       mutant runs

CI took 23 min 32 s against 24 min 47 s in release 1.7's clone and the aim
of about 20 minutes. The second layout's steps ran inside the power
recovery's step, beside the compact strip's, and ended before revision 3's
step, which ended last. ``make signoff COMPACT=b`` took 39 min 53 s beside
``make signoff LP=1``, against 25 min for its sign-off run alone in
signoff-13.
