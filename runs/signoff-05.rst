signoff-05: SIGNOFF PASS with hold fixed at its cause
=====================================================

The sign-off command ran in full with ``--record`` from 21:05 to 21:19 on
layout run 50: the frozen RTL of commit d1bb241 at 64 segments, built by
``make final`` with the flow of commit b3d462c, and the sign-off
configuration with the locked limits of commit 60eeae0 (the die area goal
included). The verdict was SIGNOFF PASS: 28 checks passed, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record
(written this time, ``runs/signoff.csv``) had nothing to judge.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 214 s
  PASS  slack        36 of 36 items passed, 220 s
  PASS  clocks       16 of 16 items passed, 534 s
  PASS  drc          3 of 3 items passed, 570 s
  PASS  mutants      2 of 2 items passed, 628 s
  PASS  ir           2 of 2 items passed, 837 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... cell_area_um2=8525 wire_length_um=5.2947e+05 power_mw=92.17 period_ns=0.941 setup_slack_ns=0.056417 hold_slack_ns=0.010586 ...
  SIGNOFF PASS tone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +56.4 ps
   * - Hold slack at FF, func and shift
     - +10.6 ps, +10.6 ps
   * - Setup slack, shift at SS
     - +1,589 ps
   * - Clock latency, skew, port skew
     - 294 ps, 36.1 ps, 15.8 ps
   * - Worst clock-pin slew (limit 60 ps)
     - 29.4 ps
   * - Static IR drop
     - 0.68% (4.7 mV)
   * - Placed cells, utilization
     - 47,896, 57.7% of a 285.552 x 69.120 um core
   * - Die area (goal at most 21,289 um2)
     - 21,288 um2
   * - Wire, vias, router violations, DRC
     - 529 mm, 611,336, 0, 0
   * - Power in the workload (macros)
     - 92.2 mW (83.6 mW)
   * - Bench: throughput, latency
     - 1000 pixels per kilocycle, 16 cycles on both ports
   * - Coverage, lines and branches
     - 100%, 100% (one branch excluded with its reason)
   * - Mutants caught, all and control
     - 93.3%, 95.0% (survivors 7, 13 and 96, see bench-01)

The flow's own final report on the same layout, with the SPEF read for each
corner, gave setup +49.7 ps at SS and hold +13.2 ps at FF, and the histogram
loop's worst slack on its own line::

  histogram loop worst 102.3 ps

The project's own scripts passed on the same layout (``make
signoff-scripts``, ``make four-state``, ``make white-box``): SLVT 8.28% of
47,896 cells; 16 chains of 765, 764 and 87 flops with every scan flop on one
and no chain ending on a synchronizer; every chain shifts its pattern end to
end; clk insertion at SS 293.1 to 329.9 ps (mean 312.9, skew 36.8) and at FF
177.3 to 204.7 ps (mean 191.1, skew 27.3), with the SRAM clocks 1.2 ps
before the register mean at SS; 158 pins on the west edge and 86 on the east;
no control output unknown after both resets. ``make signoff-scripts-bad``
saw every own check fail on its bad input, the congestion report's included.

Not checked here: a figure through an SRAM rests on its typical-only view
with the 10% derate, so it is an estimate. IR drop is fed from every M9
strap, not from bump positions.

Rebuild from a clean checkout
-----------------------------

``.ci/run`` (``make ci``) and then ``make signoff`` ran in a fresh clone of
commit e9a435d beside the locked limits, with an empty HOME and an empty
build folder. CI passed in 7 min 22 s, the white-box bench included, and the
equivalence checker proved the netlist of global placement equal to the RTL
(exit status 0; its message is in ``tools/excerpts.rst``). ``make signoff`` rebuilt the layout from the netlist
to the same figures (ECO ``setup 49.7 ps, hold 13.2 ps``), passed the
project's own scripts, the scan shift of all 16 chains and the four-state
run, and gave SIGNOFF PASS in 18 min 34 s, with lock passing and the record
check passing 19 of 19 figures against ``runs/signoff.csv``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
