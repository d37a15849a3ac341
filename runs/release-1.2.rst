release-1.2: the release runs from a clean clone
================================================

Release 1.2 is commit 6af8762. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
one after the other on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 03:06:06
     - 13 min 9 s
     - passed: sign-off bench, mutants and coverage, white-box bench, the
       grade's generated files, synthesis, placement, floorplan, placement
       and constraint checks, equivalence of the global-placement netlist,
       early sign-off; then the grade's ten bench runs at 833 ps (bench
       passed, 95 s), its synthesis, placement and early sign-off
   * - ``make signoff`` (release 1.0, 941 ps)
     - 03:19:15
     - 18 min 48 s
     - SIGNOFF PASS, 29 passed, lock and record (19 of 19) included; the
       project's own scripts, the scan shift of all 16 chains and the
       four-state run passed
   * - ``make signoff GRADE=1200`` (833 ps), the grade's layout built first
     - 03:38:03
     - 19 min 13 s
     - SIGNOFF PASS, 30 passed: frozen (3 of 3), lock, record (19 of 19),
       bench (all ten runs), gatesim (20 of 20), coverage and mutants
       included; the project's own scripts, the scan shift of all 16 chains
       and the four-state run passed
   * - ``make views views-check``
     - 03:57:16
     - 50 s
     - all views written; models and block within 1.0 ps on 170 ports at SS
       and FF; the four stand-alone SDCs equal to the block's constraints
   * - ``make views views-check GRADE=1200``
     - 03:58:06
     - 50 s
     - the same, for the grade
   * - ``signoff run signoff/tone_engine.toml --release``
     - 03:58:56
     - 15 min 23 s
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/tone_engine_1200.toml --release``
     - 04:14:19
     - 16 min 23 s
     - SIGNOFF PASS, 30 passed: nothing open, frozen and record included

Last lines of the sign-off runs::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 195 s
  PASS  bench        14 of 14 items passed, 195 s
  PASS  gatesim      20 of 20 items passed, 721 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal signoff-05's for release 1.0 (setup +56.4 ps, hold
+10.6 ps, 92.17 mW, 0.68% IR, 47,896 placed cells) and signoff-06's and
signoff-07's for the grade (setup +53.9 ps, hold +11.6 ps, 100.28 mW, 0.74%
IR, 48,979 placed cells), with 100% of lines and branches and 93.3% and
95.0% of mutants caught on both, so both layouts rebuild exactly from the
committed files.

CI took 13 min 9 s against release 1.1's 9 min 0 s; the grade's bench
step took 95 s of it.

Both grades are released signed off: the release run of each, with nothing
allowed open, gives SIGNOFF PASS.
