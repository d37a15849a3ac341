release-1.5: the release runs from a clean clone
================================================

Release 1.5 is commit fed256e. It was cloned afresh beside the locked
limits, with an empty HOME and an empty build folder, and these commands ran
one after the other on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 12:55:58
     - 23 min 48 s
     - passed: release 1.0's sign-off bench, mutants and coverage,
       white-box bench, the grade's generated files, synthesis, placement,
       checks, equivalence of the global-placement netlist, early sign-off;
       the grade's bench, synthesis, placement and early sign-off;
       revision 2's patches, bench, synthesis and early sign-off; the 2:1
       derivative's floorplan, its check and its early sign-off; revision
       3's patches, its twelve bench runs, its synthesis and its early
       sign-off. The three early runs on unstitched chains each ended
       SIGNOFF PARTIAL with their one 'tool:' row open (exit 0).
   * - ``make signoff`` (release 1.0, then revision 2)
     - 13:19:46
     - 31 min 19 s
     - release 1.0: SIGNOFF PASS, 29 passed, record 19 of 19; revision 2:
       SIGNOFF PASS, 30 passed, frozen 5 of 5, goals 5 of 5, record 19 of
       19; the project's scripts, the four-state run and the white-box
       mutant runs (7, 13 and 96; 7, 14 and 97) for both
   * - ``make signoff DERIVATIVE=2to1``
     - 13:51:05
     - 18 min 14 s
     - SIGNOFF PASS, 29 passed, goals 3 of 3, record 19 of 19 against
       signoff-09, with the floorplan check, the project's scripts and
       spare-cell report, the four-state run and the white-box runs
   * - ``make signoff DERIVATIVE=2to1 ECO=eco2``
     - 14:09:19
     - 19 min 56 s
     - SIGNOFF PASS, 30 passed, frozen 6 of 6 (base layers, ports, pins,
       pin order, outline, clock tree), goals 8 of 8 (no cell added,
       removed, moved or resized, 36 nets routed again of at most 40),
       record 19 of 19 against signoff-10; the stage's two bad maps
       stopped it, the timing table (worst rerouted net +85.4 ps setup,
       +34.8 ps hold), the floorplan check on the routed layout, the
       project's scripts with the spare-cell report (17 used, free spares
       within 50.6 um of every site), the scan shift of all 16 chains, the
       four-state run, the twelve white-box runs and the forced-open run,
       and mutants 7, 14 and 98 caught in all twelve runs
   * - ``make views views-check DERIVATIVE=2to1 ECO=eco2``
     - 14:29:15
     - 1 min 26 s
     - run 57's views written first; revision 3's LEF equal to run 57's
       (and the check failing on a LEF with a pin moved by a track); names
       agree on ``tone_engine_2to1``; models and block within 0.6 ps on
       170 ports at SS and FF; the four stand-alone SDCs equal to the
       block's constraints
   * - ``signoff run signoff/tone_engine_2to1_eco2.toml --release``
     - 14:30:41
     - 16 min 4 s
     - SIGNOFF PASS, 30 passed: nothing open, goals and record included

CI took 23 min 48 s, against 16 min 16 s for release 1.4. Revision 3's
part took about 5 min 15 s of it (its bench 248 s, synthesis 8 s, early
run 56 s); the rest ran about 2 min longer than in release 1.4's clone.

The clone rebuilt release 1.0's run 50, revision 2's run 55, the
derivative's run 57 (and its floorplan database) and revision 3's run 58.
Their final databases and DEFs, and revision 3's synthesized netlist, are
byte for byte those of the working tree that signoff-05, signoff-08,
signoff-09 and signoff-10 signed off, so the metal-only stage repeats
exactly at 8 threads as the flows do. Run 58's GDS differs from the
working tree's only in the dates of its library and cell headers: read
record by record with those dates left out, the two are equal.

Last lines of the sign-off runs::

  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 171 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine_2to1_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tone_engine_2to1_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last line is the release run's.
