signoff-09: the 2:1 derivative signed off
=========================================

The 2:1 derivative, ``tone_engine_2to1``, signed off on layout run 57
(derivative-01): the whole run of ``signoff/tone_engine_2to1.toml`` on the
working tree of commit 1e0f19a, with ``--record``, which wrote the
derivative's 17 figures to ``runs/signoff.csv``. The layout, netlist and
parasitics were those that ``make final DERIVATIVE=2to1`` built from that
commit, and a run of the same configuration without ``--record`` before it
passed every check but the record, which had no rows yet.

::

  PASS  equiv        6 of 6 items passed
          pass registers: 11698 of 11698 registers' next states proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  bench        15 of 15 items passed
          pass run/test=window,seed=11: BENCH PASS
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
          pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  PASS  slack        36 of 36 items passed
          pass setup/func/SS: 0.055236 ns (at least 0), g_rendition[0].u_tetra_interp.fraction_stage11[19]$_DFF_P_/QN to g_rendition[0].u_tetra_interp.product[158]$_DFF_P_/D
          pass hold/func/FF: 0.010437 ns (at least 0), u_register_file.lut_write_address[1]$_SDFF_PP0_/QN to u_lut_banks.u_lut_bank2.u_macro/waddr_in[1]
  PASS  ir           2 of 2 items passed
          pass drop/VSS: 0.76771 % (at most 3), 5.37 mV at u_lut_banks.u_lut_bank1.u_macro (55.156, 84.48)
  PASS  goals        3 of 3 items passed
          pass die_area_um2: 21230 (at most 21231)
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tone_engine_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - 2:1 derivative (run 57)
   * - Equivalence with revision 2's synthesis
     - every output, register (11,698 next states, the 54 spare flops
       among them), clock, reset and macro input proved
   * - RTL
     - every output proved, 11,021 of 11,698 next states proved and the
       rest by 64 random runs of 20,000 cycles with no difference
   * - Bench, eleven runs with ``window``
     - all pass; workload 1000 pixels per kilocycle, latency 16 on both ports
   * - Gatesim, synthesized and final netlists
     - 22 of 22
   * - Coverage, lines and branches
     - 100%, 100% (431 of 431 lines)
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 95.0% (19 of 20)
   * - Setup at SS, hold at FF, func and shift
     - +55.2 ps (interpolator product), +10.4 ps (LUT write address)
   * - Clock slew at register pins, port skew
     - 29.5 ps (limit 60), 13.1 ps
   * - Workload power at TT, static IR drop
     - 91.5 mW, 0.77% (5.4 mV, VSS)
   * - Wire length
     - 407,278 um
   * - DRC, LVS
     - 0, passed
   * - Goals
     - throughput 1000, latency 16, die area 21,230 um2 (at most 21,231)

The project's own checks on run 57 pass: ``make check-floorplan
DERIVATIVE=2to1`` on the placed design (the slot's die and core exactly,
the four LUT pairs in their orientations with read pins on M4 tracks and
toward the band, halos, mouths and band rows, pins on the west and east
edges only, 16 chains) and ``make signoff-scripts DERIVATIVE=2to1``: SLVT
1.56% of 48,647 cells, utilization 57.2%, clock arrival at both corners and
modes, pins 158 west and 86 east, 16 chains from ``scan_in`` to
``scan_out`` (775 and 776 flops on ``clk``, 87 on ``pclk``) with the 54
spare flops on them and no synchronizer at an end, ``scan_en`` behind
buffers with at most 16 loads, the scan shift simulation through all 16
chains, and the spare-cell report (27 groups of 14 cells, every gate and
tie fixed and ``dont_touch``, every input on its group's tie, every site
within 28.1 um of a spare of each kind, the tie being the farthest). The
four-state reset run passes (X-CHECK PASS, no control output unknown after
reset), the white-box bench passes its eleven runs and fails the
forced-open run, and
``make white-box-mutants DERIVATIVE=2to1`` catches revision 2's mutants 7,
14 and 97 in all eleven runs each. ``make signoff-scripts-bad
DERIVATIVE=2to1`` sees each check fail on its bad input, the spare-cell
report on a group without its OAI22 and the floorplan check on LUT bank 5
turned to R0. The histogram loop's worst slack in the flow report is
+73.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 50)
     - Revision 2 (run 55)
     - 2:1 derivative (run 57)
   * - Die, utilization routed (own script)
     - 289.872 x 73.440 um, 57.7%
     - the same, 57.9%
     - 204.768 x 103.680 um, 57.2%
   * - Setup at SS, hold at FF (sign-off)
     - +56.4 ps, +10.6 ps
     - +36.1 ps, +7.7 ps
     - +55.2 ps, +10.4 ps
   * - Histogram loop (flow report)
     - +102.3 ps
     - +101.3 ps
     - +73.8 ps
   * - Placed cells, hold cells, spare cells
     - 47,896, 1,837, 0
     - 48,558, 1,913, 0
     - 48,647, 3,635, 378
   * - Wire length (sign-off)
     - 529,475 um
     - 541,300 um
     - 407,278 um
   * - Global-route overflow (final report's total)
     - 425
     - no global route of its own
     - 9
   * - Farthest LUT read pin from the crossbar, read words (routed)
     - 142.4 um, 52,601 um
     - 142.4 um, 52,677 um
     - 69.0 um, 10,433 um
   * - ``clk`` insertion at SS, mean and spread (own script)
     - 312.9 ps, 36.8 ps
     - 44.4 ps spread
     - 271.7 ps, 26.1 ps
   * - Workload power, IR drop
     - 92.2 mW, 0.68%
     - 92.2 mW, 0.68%
     - 91.5 mW, 0.77%
   * - SLVT share
     - 8.28%
     - 8.31%
     - 1.56%

Setup and hold come within 1.2 ps and 0.2 ps of release 1.0's, and the
loop is 28.5 ps short of it, so the aim of equal or better slack is not
met; the causes are in derivative-01. The wire is 23% shorter, the LUT read
words a fifth of release 1.0's, and the global route leaves 9 against 425.

Not checked here: the floorplan check's chain items on the floorplan (CI
runs it there, and they are judged on the placed design above); the
derivative's timing with the SRAMs' fast and slow views, which the kit
does not have.
