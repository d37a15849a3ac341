signoff-10: revision 3 of the 2:1 derivative signed off
=======================================================

Revision 3 (``tone_engine_2to1_eco2``, the commit interrupt) signed off on
layout run 58, the metal-only change of run 57 (eco2-01):
``make signoff DERIVATIVE=2to1 ECO=eco2`` on commit 98ab076, 19 min 15 s.
It built run 57 or found it unchanged, synthesized revision 3, wrote the
gate change, ran the stage's bad maps, applied the change and ran the final
report, tabulated the timing before and after, and then ran the project's
checks and the whole sign-off of ``signoff/tone_engine_2to1_eco2.toml``.
The record compared with the rows that the first partial runs of run 58
had written to ``runs/signoff.csv``.

::

  PASS  frozen       6 of 6 items passed
          base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
  PASS  equiv        6 of 6 items passed
          pass registers: 11699 of 11699 registers' next states proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  bench        16 of 16 items passed
          pass run/test=commit_irq,seed=12: BENCH PASS
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     4 of 4 items passed
          pass lines: 100 % (at least 90), 438 of 438 covered
  PASS  mutants      2 of 2 items passed
          pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  PASS  slack        36 of 36 items passed
          pass setup/func/SS: 0.055235 ns (at least 0), g_rendition[0].u_tetra_interp.fraction_stage11[19]$_DFF_P_/QN to g_rendition[0].u_tetra_interp.product[158]$_DFF_P_/D
          pass hold/func/FF: 0.01053 ns (at least 0), u_register_file.lut_write_address[1]$_SDFF_PP0_/QN to u_lut_banks.u_lut_bank2.u_macro/waddr_in[1]
  PASS  goals        8 of 8 items passed
          cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0); nets_rerouted 36 (at most 40)
  PASS  record       19 of 19 items passed
  SIGNOFF PASS tone_engine_2to1_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 3 (run 58)
   * - Frozen against run 57
     - base layers (every cell and fill in place), ports, pins, pin order,
       outline and clock tree unchanged, with no exception
   * - Equivalence with revision 3's synthesis
     - every output, register (11,699 next states, the two spare flops
       paired with ``commit_flag`` and ``commit_enable``), clock, reset and
       macro input proved
   * - RTL
     - 106 of 106 outputs and 11,022 of 11,699 next states proved, the
       rest by 64 random runs of 20,000 cycles with no difference
   * - Bench, twelve runs with ``commit_irq``
     - all pass; 1000 pixels per kilocycle, latency 16 on both ports
   * - Gatesim, synthesized and final netlists
     - 24 of 24
   * - Coverage, lines and branches
     - 100%, 100% (438 of 438 lines, 162 of 162 branches)
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 95.0% (19 of 20)
   * - Setup at SS, hold at FF, func and shift
     - +55.2 ps (interpolator product), +10.5 ps (LUT write address);
       shift setup +1,596 ps
   * - Clock slew at register pins, port skew
     - 29.5 ps (limit 60), 13.3 ps
   * - Workload power at TT, static IR drop
     - 91.5 mW, 0.77% (5.4 mV, VSS)
   * - Wire length
     - 407,666 um
   * - DRC, LVS
     - 0, passed
   * - Goals
     - throughput 1000, latency 16, die area 21,230 um2, cells added,
       removed, moved and resized 0, nets routed again 36 (at most 40)

The project's checks on run 58 pass. The floorplan check on the routed
layout passes every item but utilization, which it does not judge on a
routed layout; the scripts give SLVT 1.56% of 48,647 cells, utilization
57.2%, clock arrival at both corners and modes (``clk`` registers at SS
261.3 to 287.7 ps, mean 271.8, spread 26.5 ps), pins 158 west and 86 east,
16 chains with the two used spare flops still on theirs, and the scan
shift simulation through all 16 chains. The spare-cell report lists the 17
used spares with their functions and passes, with the reach to free spares
at most 50.6 um (AND2) against 55 um. The four-state reset run passes
(X-CHECK PASS), the white-box bench passes its twelve runs and fails the
forced-open run, ``make white-box-mutants DERIVATIVE=2to1 ECO=eco2``
catches revision 3's survivors 7, 14 and 98 in all twelve runs each, and
``make eco-change-bad`` sees the stage stop on both bad maps. The
histogram loop's worst slack in the flow report is +73.8 ps.

The early run on revision 3's synthesized netlist (CI) fails the two scan
false paths, as revision 2's and the derivative's do; its own 'tool:' row
names ``tone_engine_2to1_eco2`` in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 derivative (run 57, signoff-09)
     - Revision 3 (run 58)
   * - Setup at SS, hold at FF (sign-off)
     - +55.2 ps, +10.4 ps
     - +55.2 ps, +10.5 ps
   * - Histogram loop (flow report)
     - +73.8 ps
     - +73.8 ps
   * - Placed cells
     - 48,647
     - 48,647 (none added, removed, moved or resized)
   * - Nets routed again
     - 
     - 36 (34 with changed pins, 2 moved)
   * - Wire length (sign-off)
     - 407,278 um
     - 407,666 um
   * - Spares used, free (gates and flops)
     - 0, 351
     - 17, 334
   * - ``clk`` insertion at SS, mean and spread (own script)
     - 271.7 ps, 26.1 ps
     - 271.8 ps, 26.5 ps
   * - Workload power at TT, IR drop
     - 91.5 mW, 0.77%
     - 91.5 mW, 0.77%
   * - SLVT (own script)
     - 1.56%
     - 1.56%
