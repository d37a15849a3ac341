release-1.3: the release runs from a clean clone
================================================

Release 1.3 is commit ab3be6e. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
one after the other on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 06:52:18
     - 20 min 5 s
     - passed: release 1.0's sign-off bench, mutants and coverage,
       white-box bench, the grade's generated files, synthesis, placement,
       floorplan, placement and constraint checks, equivalence of the
       global-placement netlist, early sign-off; the grade's ten bench runs
       at 833 ps, its synthesis, placement and early sign-off; revision 2's
       patches applied, its eleven bench runs, its synthesis and its early
       sign-off on that netlist (SIGNOFF PARTIAL with its one 'tool:' row
       open, exit 0)
   * - ``make signoff`` (release 1.0, then revision 2)
     - 07:12:23
     - 42 min 8 s
     - release 1.0: SIGNOFF PASS, 29 passed, lock and record (19 of 19)
       included; revision 2: SIGNOFF PASS, 30 passed, frozen (5 of 5),
       goals (5 of 5) and record (19 of 19) included; for both, the
       project's own scripts, the scan shift of all 16 chains and the
       four-state run passed, and for revision 2 the eleven white-box runs
       and the forced-open run
   * - ``make signoff GRADE=1200`` (833 ps), the grade's layout built first
     - 07:54:31
     - 20 min 10 s
     - SIGNOFF PASS, 30 passed: frozen, lock, record, bench, gatesim,
       coverage and mutants included
   * - ``make views views-check ECO=eco1``
     - 08:14:41
     - 49 s
     - all views written under the macro name ``tone_engine``; models and
       block within 1.0 ps on 170 ports at SS and FF; the four stand-alone
       SDCs equal to the block's constraints
   * - ``make views`` (release 1.0, for the LEF comparison)
     - 08:15:30
     - 23 s
     - written; revision 2's LEF is the same file as release 1.0's (246
       pins, 289.872 x 73.44 um)
   * - ``signoff run signoff/tone_engine_eco1.toml --release``
     - 08:15:53
     - 15 min 7 s
     - SIGNOFF PASS, 30 passed: nothing open, frozen, goals and record
       included

The clone rebuilt release 1.0's run 50 and then revision 2's run 55 from
it; run 55's database and DEF are byte for byte those of the working tree
that signoff-08 signed off. The figures of revision 2's sign-off equal
signoff-08's (setup +36.1 ps, hold +7.7 ps, 92.2 mW, 662 cells added).

Last lines of the sign-off runs::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       5 of 5 items passed, 185 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI took 20 min 5 s against 13 min 9 s for release 1.2. Revision 2's part,
from the patches to its early run, took 5 min 25 s of it (its eleven bench
runs 4 min 7 s, the early run 71 s), and the rest 14 min 40 s. Not run here: the
release run of release 1.0 and of the grade with ``--release``, which
release 1.2 ran on the same layouts and limits, and the views of the grade.
