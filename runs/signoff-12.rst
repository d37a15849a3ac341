signoff-12: the compact strip, tone_engine_compact, signed off
==============================================================

``tone_engine_compact`` signed off on layout run 74 (area-01) with
``signoff run signoff/tone_engine_compact.toml --record``, 21 min 3 s, on
the working tree of commit ffcc283. The run wrote the compact strip's rows
of ``runs/signoff.csv``, so its record check had nothing to compare and is
not applicable; later runs compare with those rows.

The project's checks ran on the same layout beside it. ``make
check-floorplan pin-table-check signoff-scripts COMPACT=1`` passed: the
floorplan check with the slot to the database unit, the start of 59%, the
channel range and the pins against run 66's table, the Vt share,
utilization, clock arrival with the macro line, pin sides, scan chains,
scan shift through all 16 chains, macro clocks at SS and FF, and the loop's
slack. ``make signoff-scripts-bad COMPACT=1`` showed every check failing on
its bad input, the four floorplan cases of the compact strip included
(judged against 54%, run 66's outline, a west pin and an east pin moved by
one track). The four-state run, the eleven white-box runs and the
white-box mutant runs passed on tone_engine_lp's RTL: mutants 6, 14, 97,
901, 902 and 903 each caught by 11 of 11 runs. ``make views views-check
COMPACT=1`` passed with the LEF at the slot's size and pins, failing on
run 66's LEF, and the models within 1.0 ps of the block on 170 ports at SS
and FF.

Two earlier runs on the same floorplan did not sign off. Run 70's ECO left
a delay cell at 322.4 ps of slew against 320 ps (``electrical`` failed),
and run 72 passed every check but the record, which had no rows yet, with
2,845 hold cells. Run 73, with the ECO's hold margin at 11.5 ps, signed off
with the record written but with setup at +55.17 ps, 0.1 ps under run 66;
run 74 takes the ECO's setup repair to 55 ps and replaced its rows. Each
is in area-01.

::

  PASS  lock         3 of 3 items passed
          files: 0 of 40 locked files are missing or changed
  PASS  frozen       2 of 2 items passed
          ports: 0 changes
          pin_order: 0 changes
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
          all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.060284 ns (at least 0), g_rendition[0].u_tetra_interp.fraction_stage11[19]$_DFF_P_/QN to g_rendition[0].u_tetra_interp.product[158]$_DFF_P_/D
          hold/func/FF: 0.008785 ns (at least 0), u_histogram.h2_count[7]$_DFF_P_/QN to u_histogram.u_hist_bank1.u_macro/wdata_in[7]
          setup/shift/SS: 1.6099 ns (at least 0), rst_n to u_register_file.g_curve[3].u_active_gate.u_icg/ENA
  PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst hold4866/Y 0.2744 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk: 0.011999 ns (at most 0.04705), 0 of 213 port registers over
          slew/func/TT: 30.491 ps (at most 60); 0 of 11682 pins over
  PASS  power        4 of 4 items passed
          total: 58.07 mW on the run test=workload,seed=1, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.45443 % (at most 3)
          drop/VSS: 0.43914 % (at most 3)
  PASS  goals        4 of 4 items passed
          die_area_um2: 19575 (at most 19575)
          macro_power_mw: 43.553 (at most 48)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS tone_engine_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against run 66
--------------

Run 66 is the same netlist in release 1.0's outline (signoff-11, lp-01,
area-01). Sign-off figures unless noted; the power by kind is
``make power-split`` on each sign-off run's power check, the loop is the
flow's report, the overflow is the congestion report of the global route
after its repair, and the read words are ``make lut-reads`` on the routed
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 66 (tone_engine_lp)
     - Run 74 (tone_engine_compact)
   * - Die, core
     - 289.872 x 73.440 um (21,288 um2), 285.552 x 69.120 um
     - 266.544 x 73.440 um (19,575 um2), 262.224 x 69.120 um
   * - Utilization, cells and macros over the core (own script)
     - 54.44% at the floorplan, 57.9% routed
     - 59.29% at the floorplan, 62.6% routed
   * - Density of the placeable area (row sites), placement and sign-off
     - 57.1%, 59.3%
     - 63.9%, 66.1%
   * - Channel width
     - 10.216 um
     - 10.216 um
   * - Setup SS, hold FF (both modes)
     - +55.3, +7.3 ps
     - +60.3, +8.8 ps
   * - Histogram loop, global route and final
     - +22.8, +56.7 ps
     - +63.5, +64.0 ps
   * - Placed cells, hold cells
     - 48,857, 2,492
     - 47,716, 1,661
   * - Standard-cell area at sign-off
     - 8,625.3 um2
     - 8,544.1 um2
   * - SLVT share
     - 3.10%
     - 3.42%
   * - Power at TT in the window: total, SRAMs
     - 58.20, 43.55 mW
     - 58.07, 43.55 mW
   * - Clock tree, registers, combinational, leakage
     - 4.22, 5.68, 4.74, 1.39 mW
     - 4.12, 5.75, 4.65, 1.39 mW
   * - IR drop per rail (VDD)
     - 0.45%
     - 0.45%
   * - Wire length
     - 454,330 um
     - 433,924 um
   * - Global-route edges over the derated capacity, over the physical
     - 18, 0
     - 18, 0
   * - LUT read words, routed
     - 28,796 um
     - 28,533 um
   * - clk spread at the registers, SS (own script)
     - 39.7 ps
     - 35.0 ps
   * - Macro clock transition SS, FF; offset to the port's registers SS
     - 49.9 to 59.2, 34.9 to 45.4 ps; -9.4 to +20.3 ps
     - 50.2 to 57.8, 35.0 to 41.1 ps; -5.4 to +15.8 ps

Every target against run 66 is met. Of the power's parts, the registers
draw 0.07 mW more in the window, and the total is 0.13 mW less. The SLVT
share rose from 3.10% to 3.42%, under its 25% bound. The hold figure is 1.5 ps
better than run 66's, with the ECO's hold margin at 11.5 ps instead of
release 1.0's 13.5 ps (area-01).
