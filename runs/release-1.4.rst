release-1.4: the release runs from a clean clone
================================================

Release 1.4 is commit f2e9fb3. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
one after the other on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 09:54:52
     - 16 min 16 s
     - passed: release 1.0's sign-off bench, mutants and coverage,
       white-box bench, the grade's generated files, synthesis, placement,
       checks, equivalence of the global-placement netlist, early sign-off;
       the grade's bench, synthesis, placement and early sign-off;
       revision 2's patches, bench, synthesis and early sign-off; the 2:1
       derivative's floorplan, its floorplan check (all items, the chain
       items left to the placed design) and its early sign-off (SIGNOFF
       PARTIAL with its one 'tool:' row open, exit 0)
   * - ``make signoff`` (release 1.0, then revision 2)
     - 10:11:08
     - 32 min 45 s
     - release 1.0: SIGNOFF PASS, 29 passed, record 19 of 19; revision 2:
       SIGNOFF PASS, 30 passed, frozen 5 of 5, goals 5 of 5, record 19 of
       19; for both, the project's own scripts, the four-state run and the
       white-box mutant runs (7, 13 and 96 on release 1.0 in all ten runs,
       7, 14 and 97 on revision 2 in all eleven), and for revision 2 the
       white-box runs
   * - ``make signoff DERIVATIVE=2to1``
     - 10:43:53
     - 18 min 44 s
     - SIGNOFF PASS, 29 passed, goals 3 of 3 (die area 21,230 um2),
       record 19 of 19 against signoff-09; the floorplan check on the
       placed design, the project's scripts with the spare-cell report (27
       groups, every site within 28.1 um of each kind), the scan shift of
       all 16 chains, the four-state run, the eleven white-box runs and the
       forced-open run, and mutants 7, 14 and 97 caught in all eleven runs
   * - ``make views views-check DERIVATIVE=2to1``
     - 11:02:37
     - 48 s
     - views written under the macro name ``tone_engine_2to1`` and the
       names checked to agree; models and block within 0.7 ps on 170
       ports at SS and FF; the four stand-alone SDCs equal to the block's
       constraints
   * - ``signoff run signoff/tone_engine_2to1.toml --release``
     - 11:03:25
     - 13 min 55 s
     - SIGNOFF PASS, 29 passed: nothing open, goals and record included

CI took 16 min 16 s, against 20 min 5 s for release 1.3; the derivative's
part, from its floorplan to its early run, took 2 min 12 s of it.

The clone rebuilt release 1.0's run 50, revision 2's run 55 and the
derivative's run 57. The final databases and DEFs of all three, and the
derivative's floorplan database, are byte for byte those of the working
tree that signoff-05, signoff-08 and signoff-09 signed off, so the
derivative repeats exactly at 8 threads as the other two do.

Last lines of the sign-off runs::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       5 of 5 items passed, 193 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The last two lines are the release run's.

Not run here: ``make signoff GRADE=1200`` and the release runs of release
1.0, revision 2 and the grade with ``--release``, which release 1.3 ran on
the same layouts and limits; the views of release 1.0, revision 2 and the
grade, whose files the view scripts of this release write unchanged (the
default name gives the same bytes, checked on release 1.0 and revision 2
while the scripts were changed).
