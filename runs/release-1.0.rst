release-1.0: the release runs from a clean clone
================================================

Release 1.0 is commit 38558b0 (tag ``release-1.0``). It was cloned afresh
beside the locked limits, with an empty HOME and an empty build folder, and
these commands ran one after the other on 2026-12-25:

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Time
     - Verdict
   * - ``.ci/run`` (``make ci``)
     - 21:59:52
     - 6 min 52 s
     - passed: sign-off bench, mutants and coverage, white-box bench,
       synthesis, placement, floorplan, placement and constraint checks,
       equivalence of the global-placement netlist, early sign-off
   * - ``make signoff``
     - 22:06:44
     - 16 min 55 s
     - SIGNOFF PASS, 29 passed, lock and record included; the project's own
       scripts, the scan shift of all 16 chains and the four-state run
       passed
   * - ``make views``
     - 22:23:39
     - 11 s
     - GDS, LEF, SS and FF Liberty, netlist, SPEF and both SDCs written
   * - ``signoff run signoff/tone_engine.toml --release``
     - 22:23:50
     - 14 min 8 s
     - SIGNOFF PASS, 29 passed
   * - ``make views-check``
     - 22:39
     - about 1 min
     - model and block agree within 3.0 ps on 170 ports at SS and FF

In CI the equivalence checker proved the netlist of global placement equal
to the RTL and exited with status 0; its own message stands with the tools'
log excerpts (``tools/excerpts.rst``). The project's own lines and the
sign-off command's::

  white-box forced-open gate: failed as it should
  scan shift: all 16 chains passed
  X-CHECK PASS
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's figures equal those of signoff-05 (setup +56.4 ps, hold
+10.6 ps, 92.17 mW, 529 mm of wire), so the layout rebuilds exactly from the
committed files. Nothing is open in ``signoff/pending``, which does not exist.
The known limits are listed in the release notes.
