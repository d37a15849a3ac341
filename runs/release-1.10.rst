release-1.10: the release runs from a clean clone
==================================================

Release 1.10 is commit bcc013d. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
on 2026-12-27. CI ran alone first. The final layouts that several sign-offs
read (runs 66, 74, 81 and 57) were built next, one after another, and then
the sign-offs ran side by side. The first attempt ran four streams at once,
and the kernel stopped ``make signoff COMPACT=b`` for want of memory after
17 min; the other three were stopped with it. The same clone was then used
again, with its CI, its prebuilt layouts and the rebuilds of runs 52, 57 and
58 kept, and three streams that share no build folder: the respin's
sign-off, views, release run and ``make signoff LP=1``; ``make signoff``;
``make signoff COMPACT=c``, ``COMPACT=b`` and ``COMPACT=1``.

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 14:12:02
     - 20 min 20 s
     - passed. Revision 3's step, the respin's bench beside the syntheses
       and early runs of revision 3 and the respin, ended at 14:31:39, 43 s
       before the power recovery's step, which ended last, and 40 s before
       the grade's. The four early runs on unstitched chains (revision 2,
       the derivative, revision 3 and the respin) ended SIGNOFF PARTIAL
       with their one 'tool:' row open
   * - ``make synth final LP=1``
     - 14:32:22
     - 1 min 50 s
     - run 66 rebuilt; final DEF byte for byte that of signoff-11
   * - ``make final COMPACT=1``
     - 14:34:12
     - 2 min 57 s
     - run 74 rebuilt; final DEF byte for byte that of signoff-12
   * - ``make final COMPACT=b``
     - 14:37:09
     - 2 min 51 s
     - run 81 rebuilt; final DEF byte for byte that of signoff-13
   * - ``make final DERIVATIVE=2to1``
     - 14:40:00
     - 2 min 24 s
     - run 57 rebuilt; final DEF byte for byte that of signoff-09
   * - ``make synth final GRADE=1200``
     - 14:42:24
     - 3 min 59 s
     - run 52 rebuilt; final DEF byte for byte that of signoff-07
   * - ``make start-final synth eco-final DERIVATIVE=2to1 ECO=eco2``
     - 14:46:23
     - 48 s
     - run 57 found unchanged and run 58 rebuilt; final DEF byte for byte
       that of signoff-10
   * - first attempt: ``make signoff COMPACT=b``, ``make signoff``, ``make
       signoff DERIVATIVE=2to1_b``, ``make signoff COMPACT=1``, then
       ``COMPACT=c``
     - 14:42:24
     - stopped
     - ``make signoff COMPACT=b`` was killed for want of memory at 14:59:24
       in the sign-off command's run, after its routing check; the others
       were stopped at about 15:34 in theirs. None is counted
   * - ``make signoff DERIVATIVE=2to1_b``
     - 15:35:19
     - 32 min 50 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4 (ports, pins, pin order and
       outline against run 57), goals 7 of 7, record 19 of 19 against
       signoff-15; the floorplan check, run 57's pin table, the project's
       scripts with the spare cells, the macro clock report, the loop's
       slack, the copy-path check, the recovery check and the constant
       trees' slew, scan shift through all 16 chains, the four-state run,
       the twelve white-box runs and the white-box mutant runs (6, 14, 98,
       901, 902 and 903). Run 91's final DEF came out byte for byte as
       signed off in signoff-15
   * - ``make views views-check DERIVATIVE=2to1_b``
     - 16:08:09
     - 1 min 36 s
     - pass: the LEF equal to run 57's (and the check failing with a pin
       moved by one track); names agree on ``tone_engine_2to1``; models and
       block within 1.0 ps on 170 ports at SS and FF; the four stand-alone
       SDCs equal to the block's constraints
   * - ``signoff run signoff/tone_engine_2to1_b.toml --release``
     - 16:09:45
     - 28 min 29 s
     - SIGNOFF PASS, 30 passed: nothing open, goals 7 of 7 and record 19
       of 19 included
   * - ``make signoff`` (release 1.0, then revision 2)
     - 15:35:19
     - 48 min 6 s
     - release 1.0: SIGNOFF PASS, 29 passed, goals 3 of 3, record 19 of
       19; revision 2: SIGNOFF PASS, 30 passed, frozen 5 of 5, goals 5 of
       5, record 19 of 19; the project's scripts, the four-state run and
       the white-box mutant runs for both. Runs 50 and 55 came out byte for
       byte as signed off
   * - ``make signoff COMPACT=c``
     - 15:35:19
     - 34 min 8 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 8 of 8, record 20 of
       20 against signoff-14; the project's checks as in release 1.9. Run
       89's final DEF came out byte for byte as signed off
   * - ``make signoff COMPACT=b``
     - 16:09:27
     - 26 min 52 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 6 of 6, record 19 of
       19 against signoff-13; the project's checks as in release 1.8
   * - ``make signoff COMPACT=1``
     - 16:36:19
     - 21 min 19 s
     - SIGNOFF PASS, 30 passed, frozen 2 of 2, goals 4 of 4, record 19 of
       19 against signoff-12; the project's checks as in release 1.7
   * - ``make signoff LP=1``
     - 16:38:14
     - 22 min 30 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 4 of 4, record 19 of
       19 against signoff-11; the floorplan check, the project's scripts,
       scan shift, the four-state run, the white-box runs and the white-box
       mutant runs

Every final DEF of the clone equals the one that its sign-off record
signed off: runs 50, 52, 55, 57, 58, 66, 74, 81, 89 and 91.

CI took 20 min 20 s against release 1.9's 24 min 22 s, which it must not
exceed, and the aim of about 20 minutes, 20 s over the aim. Revision 3's
step, which ended last in release 1.9, now ends 43 s before the last step,
because the respin's bench runs beside the two syntheses and early runs in
place of revision 3's bench before them.

The first attempt's four streams took the machine's 48 GB, with the load
near 48 on 15 cores, and the kernel killed one sign-off run. The second
attempt's three streams held 35 GB when memory was read at 15:54; its peak
was not recorded. The sign-off times above are
those of runs side by side and are longer than a run alone: ``make signoff
DERIVATIVE=2to1_b`` took 32 min 50 s here against 24 min 46 s with nothing
beside it (signoff-15).
