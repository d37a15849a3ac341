release-1.9: the release runs from a clean clone
================================================

Release 1.9 is commit a73d34a. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
on 2026-12-27. CI ran alone first. The final layouts that several sign-offs
read (runs 66, 74 and 81) were built next, one after another, and then
three streams ran side by side, none building a folder that another built:
``make signoff`` and ``make signoff LP=1``; the rebuilds of runs 52, 57 and
58 and ``make signoff COMPACT=1``; ``make signoff COMPACT=b``, ``make
signoff COMPACT=c``, the third layout's views and its release run.

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 08:57:28
     - 24 min 22 s
     - passed, the same steps as release 1.8's CI with no layout step for
       the third layout. Revision 3's step ended last, 8 s after the
       grade's and 34 s after the power recovery's, whose compact strip
       steps had ended at 09:19:40. The three early runs on unstitched
       chains (revision 2, the derivative, revision 3) ended SIGNOFF
       PARTIAL with their one 'tool:' row open, as before
   * - ``make synth final LP=1``
     - 09:21:50
     - 2 min 18 s
     - run 66 rebuilt; final database and DEF byte for byte those that
       signoff-11 signed off
   * - ``make final COMPACT=1``
     - 09:24:08
     - 3 min 39 s
     - run 74 rebuilt; final database and DEF byte for byte those that
       signoff-12 signed off
   * - ``make final COMPACT=b``
     - 09:27:47
     - 3 min 45 s
     - run 81 rebuilt; final database and DEF byte for byte those that
       signoff-13 signed off
   * - ``make synth final GRADE=1200``
     - 09:31:32
     - 4 min 44 s
     - run 52 rebuilt; final database and DEF byte for byte those that
       signoff-07 signed off
   * - ``make start-final synth eco-final DERIVATIVE=2to1 ECO=eco2``
     - 09:36:16
     - 10 min 19 s
     - runs 57 and 58 rebuilt; final databases and DEFs byte for byte
       those that signoff-09 and signoff-10 signed off
   * - ``make signoff COMPACT=1``
     - 09:46:35
     - 43 min 2 s
     - SIGNOFF PASS, 30 passed, frozen 2 of 2, goals 4 of 4, record 19 of
       19 against signoff-12; the project's checks as in release 1.8
   * - ``make signoff`` (release 1.0, then revision 2)
     - 09:31:32
     - 80 min 24 s
     - release 1.0: SIGNOFF PASS, 29 passed, goals 3 of 3, record 19 of
       19; revision 2: SIGNOFF PASS, 30 passed, frozen 5 of 5, goals 5 of
       5, record 19 of 19; the project's scripts, the four-state run and
       the white-box mutant runs for both. Runs 50 and 55 came out byte for
       byte as signed off
   * - ``make signoff COMPACT=b``
     - 09:31:32
     - 46 min 43 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 6 of 6, record 19 of
       19 against signoff-13; the project's checks as in release 1.8
   * - ``make signoff COMPACT=c``
     - 10:18:15
     - 41 min 5 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4 (ports, pins, pin order and
       outline against run 81), goals 8 of 8 (logic power 14.472 of at
       most 14.50 mW, setup +60.9 of at least +50 ps, hold +10.7 of at
       least +10 ps, 8,485 of at most 8,544 um2), record 20 of 20 against
       signoff-14; the floorplan check, run 66's pin table, the floorplan
       compare against run 74, the project's scripts with the macro clock
       report and the loop's slack (+97.8 ps), the copy-path check (147
       over 15 ps, 430 allowed), the recovery check (2,039 changed cells,
       worst 58.6 ps), the constant trees' slew, scan shift through all 16
       chains, the four-state run, the eleven white-box runs and the
       white-box mutant runs. Run 89's final database and DEF came out byte
       for byte as signed off in signoff-14
   * - ``make views views-check COMPACT=c``
     - 10:59:20
     - 2 min 3 s
     - pass: the LEF equal to run 74's (and the check failing with a pin
       moved by one track); names agree on ``tone_engine``; models and
       block within 1.0 ps on 170 ports at SS and FF; the four stand-alone
       SDCs equal to the block's constraints
   * - ``signoff run signoff/tone_engine_compact_c.toml --release``
     - 11:01:23
     - 30 min 32 s
     - SIGNOFF PASS, 30 passed: nothing open, goals 8 of 8 and record 20
       of 20 included
   * - ``make signoff LP=1``
     - 10:51:57
     - 32 min 52 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 4 of 4, record 19 of
       19 against signoff-11; the floorplan check, the project's scripts,
       scan shift, the four-state run, the white-box runs and the white-box
       mutant runs

CI took 24 min 22 s against 23 min 32 s in release 1.8's clone and the aim
of about 20 minutes, and adds nothing for the third layout. The sign-offs
ran three at a time here, where release 1.8 ran two, and each took longer
than alone: ``make signoff COMPACT=c`` took 41 min 5 s against 25 min for
its sign-off run alone in signoff-14 (with the project's checks beside it).
