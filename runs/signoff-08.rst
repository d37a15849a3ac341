signoff-08: revision 2 signed off
=================================

Revision 2, the histogram window, signed off on layout run 55 (eco1-01):
the whole run of ``signoff/tone_engine_eco1.toml`` on the working tree of
commit acfca51, with ``--record``, which wrote revision 2's 17 figures to
``runs/signoff.csv`` (commit c2e084b). The layout, netlist and parasitics
were those that ``make eco-final ECO=eco1`` built from commit acfca51.

::

  PASS  frozen       5 of 5 items passed
          pass placement: 0 changes
  PASS  equiv        6 of 6 items passed
          pass registers: 11674 of 11674 registers' next states proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  bench        15 of 15 items passed
          pass run/test=window,seed=11: BENCH PASS
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
          pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        5 of 5 items passed
          pass cells_moved: 0 (at most 0)
          pass cells_added: 662 (at most 700)
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tone_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable in this run, because it wrote the
figures. The release runs compare against them (release-1.3).

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 2 (run 55)
   * - Frozen against run 50's final DEF
     - ports, pins, pin order, outline and placement unchanged; cells added
       662, removed 0, resized 0, moved 0; nets rerouted 1,777
   * - Equivalence with revision 2's synthesis
     - every output, register (11,674), clock, reset and macro input
       proved
   * - RTL
     - every output proved, 10,990 of 11,674 next states proved and the
       rest by 64 random runs of 20,000 cycles with no difference
   * - Bench, eleven runs with ``window``
     - all pass; workload 1000 pixels per kilocycle, latency 16 on both ports
   * - Gatesim, synthesized and final netlists
     - 22 of 22, each from four start states
   * - Coverage, lines and branches
     - 100%, 100% (431 of 431 lines; the one exclusion of release 1.0)
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 95.0% (19 of 20)
   * - Setup at SS, hold at FF, func and shift
     - +36.1 ps (read data bit 1), +7.7 ps
   * - Clock slew at register pins, port skew
     - 29.4 ps (limit 60), 24.0 ps
   * - Workload power at TT, static IR drop
     - 92.2 mW, 0.68% (4.7 mV, VSS)
   * - DRC, LVS
     - 0, passed
   * - Goals
     - throughput 1000, latency 16, die area 21,288 um2, cells moved 0,
       cells added 662 of at most 700

The histogram frames of the whole bench, whose bins are read against the
model, hold 40,866 pixels, under the 50,000 of the requirements: the
histogram run's frame list 26,424, the short frames 2,850, the swap-read
sweep 480, the window run 11,081 (its two saturation frames 8,400 of them)
and the white-box bin wrap 31. The count takes each list's frames by lines
times width and was checked against the simulator's count of pixel outputs;
the natural frames of the workload, gaps, registers, commit and reset runs,
whose bins are not read one by one, are not counted.

The three surviving mutants are clock-gate enables of release 1.0's RTL
stuck open, numbered 7, 14 and 97 in revision 2's mutant run (7, 13 and 96
in release 1.0's, whose numbering revision 2's added logic shifts): 7
(``rtl/luma_weight.sv:15``), 14 (``rtl/output_crossbar.sv:18``) and 97
(``rtl/tone_curve.sv:25``, gate 15 of rendition 1, curve 1). The
bench patch's white-box bench catches each at 941 ps on revision 2:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make white-box ECO=eco1``, eleven runs
     - all pass, 48 gates checked in each, 0 loop gate edges left
       unjudged, bins wrapped at 2^32
   * - Mutant 14: the forced-open run of ``make white-box ECO=eco1``
     - fails as it must
   * - Mutant 7 rebuilt in a scratch copy of revision 2's RTL
     - all eleven runs fail: ``stage 5 clock gate u_luma_weight.u_clock_gate
       blocked an edge that loads the stage at cycle 7``
   * - Mutant 97 emulated by forcing its gate's enable high in a scratch
       copy of revision 2's bench
     - all eleven runs fail: ``stage 15 clock gate
       g_rendition[1].g_curve[1].u_tone_curve.g_gate[15].u_clock_gate passed
       an edge with the stage idle``

The project's own checks on run 55 pass: ``make signoff-scripts ECO=eco1``
(SLVT 8.31% of 48,558 cells, utilization 57.9%, clock arrival at both
corners and modes, pins 158 west and 86 east, 16 chains from ``scan_in`` to
``scan_out`` with no synchronizer at an end, ``scan_en`` behind buffers
with at most 20 loads, and the scan shift simulation through all 16
chains), ``make four-state ECO=eco1`` (X-CHECK PASS, no control output
unknown after reset), and ``make eco-gate-slew ECO=eco1``, which fails on
its bad input (a layout with registers and no clock gate). The histogram
loop's worst slack in the flow report is +101.3 ps.

CI's early run of revision 2 takes its synthesized netlist, where the two
scan false paths of the function constraints match no path before the
chains are stitched. The early check is not to judge that on unstitched
chains, so the item stands as a 'tool:' row of ``signoff/pending`` for
that early run only; the whole run above judged all 16 exceptions (3 of 3).

Not checked here: the scratch copies for mutants 7 and 97 are not in the
repository, as for release 1.0 (bench-01) and the grade (signoff-07).
Since release 1.4, ``make white-box-mutants ECO=eco1`` plants mutants 7, 14
and 97 in copies of revision 2's RTL and runs the white-box bench; each is
caught in all eleven runs (signoff-09, release-1.4).
