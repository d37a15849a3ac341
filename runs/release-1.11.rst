release-1.11: the release runs from a clean clone
==================================================

Release 1.11 is commit 1ef5c85 (tag ``release-1.11``). It was cloned afresh
into ``/work/rel111`` beside the locked limits, with an empty HOME and an
empty build folder, on a machine that had been replaced since release 1.10,
and these commands ran on 2026-12-28 (``/var/cache/tone_engine``'s script
``rel111.sh``, not committed). CI ran alone first. The final layouts that
several sign-offs read (runs 66, 74, 81 and 57) were built next, with runs
52 and 58, one after another, and then three streams of sign-offs that
share no build folder ran side by side: the respin's sign-off, views,
release run and ``make signoff LP=1``; ``make signoff``; ``make signoff
COMPACT=c``, ``COMPACT=b`` and ``COMPACT=1``. The load stood near 36 on 15
cores and memory at up to 34 of 47 GB, so the times below are of runs side
by side and longer than a run alone.

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 00:33:59
     - 19 min 53 s
     - passed. Release 1.0's lines not covered held the PERFORM line alone
       (``make coverage-uncovered``). Revision 3's step, the respin's bench
       beside the syntheses and early runs of revision 3 and the respin,
       ended last. The four early runs on unstitched chains (revision 2,
       the derivative, revision 3 and the respin) ended SIGNOFF PARTIAL
       with their one 'tool:' row open
   * - ``make synth final LP=1``
     - 00:53:52
     - 1 min 29 s
     - run 66 rebuilt
   * - ``make final COMPACT=1``
     - 00:55:21
     - 2 min 30 s
     - run 74 rebuilt; final DEF byte for byte the one named in
       ``runs/layouts.tsv``
   * - ``make final COMPACT=b``
     - 00:57:51
     - 2 min 37 s
     - run 81 rebuilt; final DEF byte for byte the one named in
       ``runs/layouts.tsv``
   * - ``make final DERIVATIVE=2to1``
     - 01:00:28
     - 2 min 41 s
     - run 57 rebuilt; final DEF byte for byte the one named in
       ``runs/layouts.tsv``
   * - ``make synth final GRADE=1200``
     - 01:03:09
     - 3 min 6 s
     - run 52 rebuilt
   * - ``make start-final synth eco-final DERIVATIVE=2to1 ECO=eco2``
     - 01:06:15
     - 31 s
     - run 57 found unchanged and run 58 rebuilt
   * - ``make signoff DERIVATIVE=2to1_b``
     - 01:06:46
     - 59 min 32 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 7 of 7, record 19 of
       19 against signoff-16; the floorplan check, run 57's pin table, the
       project's scripts, the reset write trials failing on the sources
       without the fix (knot ``16ec`` read its new value after a write
       completed with PSLVERR at ``rst_n`` step 15), the four-state run,
       the twelve white-box runs and the white-box mutants 6, 14, 97 and
       901 to 903; the lines not covered held the PERFORM line alone. Run
       93's final DEF came out byte for byte as signed off in signoff-16
   * - ``make views views-check DERIVATIVE=2to1_b``
     - 02:06:18
     - 3 min 46 s
     - pass: the LEF equal to run 57's (and the check failing with a pin
       moved by one track), names on ``tone_engine_2to1``, models within
       1.0 ps of the block, the stand-alone SDCs equal to the block's
   * - ``signoff run signoff/tone_engine_2to1_b.toml --release``
     - 02:10:04
     - 42 min 41 s
     - SIGNOFF PASS, 30 passed: nothing open, goals 7 of 7 and record 19
       of 19 included
   * - ``make signoff`` (release 1.0, then revision 2)
     - 01:06:46
     - 70 min 38 s
     - release 1.0: SIGNOFF PASS, 29 passed, goals 3 of 3, record 19 of
       19; revision 2: SIGNOFF PASS, 30 passed, frozen 5 of 5, goals 5 of
       5, record 19 of 19; the project's scripts, the four-state run and
       the white-box mutant runs for both, and the lines not covered of
       each held its PERFORM line alone
   * - ``make signoff COMPACT=c``
     - 01:06:46
     - 42 min 21 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 8 of 8, record 20 of
       20 against signoff-14; the project's checks as in release 1.9; the
       PERFORM line alone not covered. Run 89's final DEF came out byte
       for byte the one named in ``runs/layouts.tsv``
   * - ``make signoff COMPACT=b``
     - 01:49:07
     - 35 min 42 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 6 of 6, record 19 of
       19 against signoff-13; the PERFORM line alone not covered
   * - ``make signoff COMPACT=1``
     - 02:24:49
     - 23 min 4 s
     - SIGNOFF PASS, 30 passed, frozen 2 of 2, goals 4 of 4, record 19 of
       19 against signoff-12; the PERFORM line alone not covered
   * - ``make signoff LP=1``
     - 02:52:45
     - 19 min 42 s
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, goals 4 of 4, record 19 of
       19 against signoff-11; the floorplan check, the project's scripts,
       scan shift, the four-state run, the white-box runs and the white-box
       mutants 6, 14, 97 and 901 to 903; the PERFORM line alone not
       covered

Final DEFs. Runs 57, 74, 81, 89 and 93 came out byte for byte the DEFs
that ``runs/layouts.tsv`` names. Runs 50, 55 and 66 passed their sign-off
record checks (each figure within 2% of its record) but have no committed
SHA-256 to compare, because the machine that held the signed-off DEFs was
replaced; neither have runs 52 and 58, which were rebuilt and not signed
off here. Their SHA-256 in this clone:

::

  ccb5159f...  run 50, release 1.0 (build/layout)
  bd813efb...  run 52, the 833 ps grade (build/1200/layout)
  65d1bab3...  run 55, revision 2 (build/eco1/layout)
  ecddeaad...  run 58, revision 3 (build/2to1_eco2/layout)
  cbf8ac09...  run 66, tone_engine_lp (build/lp/layout)

Every stream ended at 03:12:27, 2 h 38 min after CI started. CI took 19
min 53 s against release 1.10's 20 min 20 s, within the aim of about 20
minutes. The grade, the derivative and revision 3 were not signed
off again here, as in release 1.10; their configurations' coverage without
the exclusion ran alone in coverage-01.
