signoff-03: SIGNOFF PASS on the frozen RTL
==========================================

The sign-off command ran in full with ``--record`` from 17:31 to 18:07 on
layout run 29: the frozen RTL of commit d1bb241 synthesized at 64 segments
(41,963 cells, 11,553 registers), built by ``make layout`` in 3 min 53 s with
the flow of commit e3627b5 (its last change only splits a make call), and
the sign-off configuration of commit 0d0df5d.
The verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna (the kit
has no antenna rules), rebuilt, levels, faults and record (written this
time, ``runs/signoff.csv``) had nothing to judge.

::

  PASS  bench        14 of 14 items passed
  PASS  coverage     4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS tone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +46.3 ps
   * - Hold slack, func at FF (also shift)
     - +6.6 ps
   * - Setup slack, shift at SS
     - +1,621 ps
   * - Clock latency, skew, port skew
     - 303 ps, 40.9 ps, 25.2 ps
   * - Worst clock-pin slew (limit 60 ps)
     - 31.8 ps
   * - Static IR drop
     - 0.68% (4.7 mV)
   * - Placed cells, utilization
     - 54,419, 60.4% of a 285.552 x 69.120 um core
   * - Wire, vias, router violations, DRC
     - 519 mm, 630,839, 0, 0
   * - Power in the workload (macros)
     - 92.4 mW (83.6 mW)
   * - Bench: throughput, latency
     - 1000 pixels per kilocycle, 16 cycles on both ports
   * - Coverage, lines and branches
     - 100%, 100% (one branch excluded with its reason)
   * - Mutants caught, all and control
     - 93.3%, 95.0%

The layout flow's own final report, with the SPEF read for each corner, gave
setup +40.3 ps and hold +17.9 ps at the slow corner, hold +8.6 ps at the fast
one, and the histogram loop's worst slack on its own line::

  histogram loop worst 110.3 ps

The project's own scripts passed on the same layout (``make
signoff-scripts``, ``make four-state``): SLVT 6.09% of 54,419 cells; 16
chains of 765, 764 and 87 flops with every scan flop on one and no chain
ending on a synchronizer; every chain shifts its pattern end to end; clk
insertion at SS 307 to 347 ps (mean 322.7, skew 40.0) with the SRAM clocks
0.7 ps before the register mean; 158 pins on the west edge and 86 on the
east; no control output unknown after both resets.

Not checked here: a figure through an SRAM rests on its typical-only view
with the 10% derate, so it is an estimate. IR drop is fed from every M9
strap, not from bump positions, which no document gives yet.

Rebuild from a clean checkout
-----------------------------

``make ci`` and then ``make signoff`` ran in a fresh clone of commit ae0619f
with an empty HOME and no lock folder beside it. CI passed in 22 min on a
machine loaded by two other sign-off runs. ``make signoff`` rebuilt the
layout from the netlist, passed the project's own scripts and the
four-state run, and gave SIGNOFF PASS in 19 min, with the record check
passing 19 of 19 figures against ``runs/signoff.csv`` (lock was not
applicable there).
