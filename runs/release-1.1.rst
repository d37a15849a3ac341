release-1.1: the release runs from a clean clone
================================================

Release 1.1 is commit 44443b2. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
one after the other on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 00:13:18
     - 9 min 0 s
     - passed: sign-off bench, mutants and coverage, white-box bench, the
       grade's generated files, synthesis, placement, floorplan, placement
       and constraint checks, equivalence of the global-placement netlist,
       early sign-off; then the grade's synthesis, placement and early
       sign-off (SIGNOFF PARTIAL, the five early checks passed)
   * - ``make signoff`` (release 1.0, 941 ps)
     - 00:22:18
     - 16 min 55 s
     - SIGNOFF PASS, 29 passed, lock and record (19 of 19) included; the
       project's own scripts, the scan shift of all 16 chains and the
       four-state run passed
   * - ``make synth final GRADE=1200``
     - 00:39:13
     - 3 min 23 s
     - the grade's layout, run 52 rebuilt
   * - ``make signoff GRADE=1200`` (833 ps)
     - 00:42:36
     - 14 min 15 s
     - SIGNOFF OPEN, 26 passed (frozen, lock and record 19 of 19 included),
       bench, coverage, mutants and gatesim open as listed in
       ``signoff/pending``; the project's own scripts, the scan shift of all
       16 chains and the four-state run passed
   * - ``make views views-check``
     - 00:56:51
     - 50 s
     - all views written; models and block within 1.0 ps on 170 ports at SS
       and FF; the four stand-alone SDCs equal to the block's constraints
   * - ``make views views-check GRADE=1200``
     - 00:57:41
     - 46 s
     - the same, for the grade
   * - ``signoff run signoff/tone_engine.toml --release``
     - 00:58:27
     - 13 min 1 s
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/tone_engine_1200.toml --release``
     - 01:11:28
     - 13 min 13 s
     - SIGNOFF FAIL, 26 passed: at a release nothing may stay open, so the
       four pending checks fail (bench, coverage, mutants, gatesim)

Last lines of the sign-off runs::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 216 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN tone_engine_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL tone_engine_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The figures equal signoff-05's for release 1.0 (setup +56.4 ps, hold
+10.6 ps, 92.17 mW, 0.68% IR, 47,896 placed cells, loop +102.3 ps) and
signoff-06's for the grade (setup +53.9 ps, hold +11.6 ps, 100.28 mW, 0.74%
IR, 48,979 placed cells, loop +86.9 ps), so both layouts rebuild exactly from
the committed files.

Release 1.0 is released again unchanged in 1.1. The grade is delivered with
its views and is **not signed off**: its release run fails on the four
checks that the locked bench's two reset runs hold open at 833 ps
(signoff-06).
