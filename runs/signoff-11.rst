signoff-11: the power recovery, tone_engine_lp, signed off
==========================================================

``tone_engine_lp`` signed off on layout run 66 (lp-01) with
``signoff run signoff/tone_engine_lp.toml --record``, 16 min 26 s, on the
working tree of commit 425958c. The run wrote the variant's rows of
``runs/signoff.csv`` (and sorted the file), so its record check had nothing
to compare and is not applicable; later runs compare with those rows.

The project's checks ran on the same layout beside it: ``make
check-floorplan signoff-scripts LP=1`` (Vt share, utilization, clock
arrival with the macro line, pin sides, scan chains, scan shift through all
16 chains, macro clocks at SS and FF, the loop's slack) passed, and ``make
signoff-scripts-bad LP=1`` showed every check failing on its bad input,
the macro clock report included. The white-box bench (11 runs), the
four-state run and the white-box mutant runs had passed on the same RTL
(commit 3d3437e's bench): mutants 6, 14, 97, 901, 902 and 903 each caught
by 11 of 11 runs, and the bad case left mutant 14 uncaught as it should.

An earlier ``make signoff LP=1`` on run 63, 19 min 41 s, failed on two
items: the record (no rows yet) and the slew of one hold buffer, 349 ps
against 320, in front of three histogram macro pins. The routed ECO now
runs the design repair again where its hold repair leaves such a violation
(commit a85aa25), and run 66 has none.

::

  PASS  lock         3 of 3 items passed
          files: 0 of 37 locked files are missing or changed
  PASS  frozen       4 of 4 items passed
          ports, pins, pin_order, outline: 0 changes against run 55
  PASS  equiv        6 of 6 items passed
          registers: 11702 of 11702 registers' next states proved equal to the synthesised netlist
          macros: 1460 of 1460 macro inputs proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
          random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  bench        15 of 15 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  coverage     4 of 4 items passed
          lines: 100 % (at least 90), 443 of 443 covered
          branches: 100 % (at least 90), 161 of 161 covered
  PASS  mutants      2 of 2 items passed
          all: 93.333 % (at least 85), 28 of 30 caught
          control: 95 % (at least 70), 19 of 20 caught
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.055268 ns, u_register_file.matrix_active[79]$_SDFF_PP0_/QN to u_color_matrix.product[208]$_DFF_P_/D
          hold/func/FF: 0.007256 ns, u_register_file.lut_hdr[9]$_SDFF_PP0_/QN to u_lut_banks.u_lut_bank3.u_macro/wdata_in[39]
  PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst hold6745/Y 0.276 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed
          slew/func/TT: 28.585 ps (at most 60); 0 of 11682 pins over
  PASS  power        4 of 4 items passed
          total: 58.2 mW on the run test=workload,seed=1, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.45086 % (at most 3)
  PASS  goals        4 of 4 items passed
          macro_power_mw: 43.552 (at most 48)
  SIGNOFF PASS tone_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The three sign-off mutants that outlive the port-only bench are the clock
gate enables that outlive it on revision 2 (6, 14 and 97 in this draw).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 55 (revision 2, signoff-08)
     - Run 59 baseline (study)
     - Run 66 variant
   * - Setup SS, hold FF (both modes)
     - +36.1, +7.7 ps
     - +56.4, +8.7 ps
     - +55.3, +7.3 ps
   * - Power at TT in the window: total, SRAMs
     - 99.5, 83.8 mW (study)
     - 99.6, 83.8 mW
     - 58.2, 43.6 mW
   * - Power at TT over the whole run
     - 92.2 mW
     - not run
     - 41.1 mW (power-01)
   * - IR drop per rail
     - 0.68%
     - not run
     - 0.45%
   * - Placed cells, SLVT share
     - 48,558, 8.31%
     - 48,102, 6.47%
     - 48,857, 3.10%
   * - Wire length
     - 541,300 um
     - not read
     - 454,330 um
