signoff-06: the 833 ps grade, SIGNOFF OPEN
==========================================

The sign-off command ran in full on the grade's configuration
(``signoff/tone_engine_1200.toml``) on layout run 52, the grade's layout
built by ``make synth final GRADE=1200`` with the flow of commit c4e6541
from the frozen RTL of commit d1bb241, and the locked limits. The first run
(23:25 to 23:38) failed on bench, coverage, mutants and gatesim and had no
record row for the grade; the second (23:41 to 23:54, ``--record``) ran with
those four listed in ``signoff/pending`` and wrote the grade's 17 rows into
``runs/signoff.csv``. Its verdict was SIGNOFF OPEN: 25 checks passed, the
four listed ones stayed open, and antenna, rebuilt, levels, faults and
record (written) had nothing to judge. The grade is therefore **not signed
off**.

::

  PASS  frozen       3 of 3 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  electrical   13 of 13 items passed, 202 s
  PASS  slack        36 of 36 items passed, 209 s
  PASS  clocks       16 of 16 items passed, 457 s
  PASS  drc          3 of 3 items passed, 522 s
  OPEN  gatesim      16 of 20 items passed, 549 s
  PASS  ir           2 of 2 items passed, 741 s
  figures: ... power_mw=100.28 period_ns=0.833 setup_slack_ns=0.053902 hold_slack_ns=0.011633 ...
  SIGNOFF OPEN tone_engine_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS (833 ps)
     - +53.9 ps
   * - Hold slack at FF, func and shift
     - +11.6 ps, +11.6 ps
   * - Setup slack, shift at SS
     - +1,533 ps
   * - Clock latency, skew, port skew
     - 300 ps, 32.4 ps, 11.7 ps
   * - Worst clock-pin slew (limit 60 ps)
     - 28.3 ps
   * - Static IR drop, 2.5 mW per SRAM
     - 0.74% (5.2 mV)
   * - Placed cells, utilization
     - 48,979, 58.1% of the 285.552 x 69.120 um core
   * - Die area (goal at most 21,289 um2)
     - 21,288 um2, release 1.0's outline
   * - Pins, pin order, outline against release 1.0's final layout
     - equal (frozen, 3 of 3)
   * - Wire, vias, router violations, DRC
     - 507 mm, 610,437, 0, 0
   * - Power in the workload at 833 ps (macros)
     - 100.3 mW (91.0 mW)
   * - Bench: throughput, latency (the eight runs that ran)
     - 1000 pixels per kilocycle, 16 cycles on both ports

The flow's own final report on the same layout gave setup +47.0 ps at SS,
hold +13.1 ps at FF and the histogram loop's worst slack on its own line::

  histogram loop worst 86.9 ps

What stays open, and why
------------------------

Two of the ten bench runs, ``reset_core`` (seed 8) and ``reset_both``
(seed 10), cannot run at 833 ps. The bench, locked as released with 1.0,
takes its clock period from ``+period_ns``; its ``access_inside_reset`` task
then waits ``#(fall + 32 * clk_period - $realtime)`` after an APB access
inside ``rst_n`` that ends about 28.9 ns after the reset fell. At 833 ps
32 periods are 26.7 ns, the wait is negative, and Verilator stops with a
scheduling error. A probe copy of the bench outside the repository, which
printed the wait and skipped it when negative, showed a wait of -2.2 ns at
833 ps, passed both runs at 833 ps on the RTL, and left a margin of 0.92 to
1.60 ns at 941 ps over seeds 1 to 20 of ``reset_core``; the bench needs a
period of about 0.91 ns or more. The bench stays as released, so these rows
stand in ``signoff/pending``:

- bench: the two runs;
- gatesim: the same two runs on the synthesized and the final netlist (the
  other eight pass on both, from every start);
- coverage and mutants: each needs every run to pass first, so neither was
  measured for the grade. Release 1.0's coverage (100% of lines and
  branches) and mutant runs are of the same RTL and bench at 941 ps.

The grade's function is covered here by the equivalence checks (equiv and
rtl passed: the final netlist equals the synthesized netlist and the RTL)
and by the eight bench runs that pass at 833 ps on the RTL and on both
netlists.

The project's own scripts passed on the same layout (``make signoff-scripts
GRADE=1200``): SLVT 8.85% of 48,979 cells; 16 chains of 765, 764 and 87
flops with every scan flop on one and none ending on a synchronizer; every
chain shifts end to end; clk insertion at SS 302.6 to 334.0 ps (mean 319.6,
skew 31.5) and at FF 183.2 to 205.7 ps (mean 195.8, skew 22.5); 158 pins on
the west edge and 86 on the east.

Not checked here: a figure through an SRAM rests on its typical-only view
with the 10% derate. IR drop is fed from every M9 strap, not from bump
positions, with the limits' 2.5 mW per SRAM, which is the figure at
1.0625 GHz (see the integration notes for the drop scaled to 1.2 GHz).
