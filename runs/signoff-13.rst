signoff-13: the compact strip's second layout, tone_engine_compact_b, signed off
================================================================================

``tone_engine_compact_b`` signed off on layout run 81 (clock-01) with
``signoff run signoff/tone_engine_compact_b.toml --record``, 25 min, on
the working tree of commit 47ab051. The run wrote the layout's rows of
``runs/signoff.csv``, so its record check had nothing to compare and is not
applicable; later runs compare with those rows.

The project's checks ran on the same layout beside it. ``make
check-floorplan pin-table-check floorplan-run74 signoff-scripts
copy-paths-check four-state white-box white-box-mutants COMPACT=b`` passed:
the compact strip's floorplan check (slot, start of 59%, channel range,
pins against run 66's table), the placed design's die, 388 rows, ten macros
and 246 pins equal to run 74's, the Vt share (SLVT 4.23%), utilization
(62.5%), clock arrival with the macro line, pin sides, scan chains (the
scan_en tree's largest fanout 18), scan shift through all 16 chains, macro
clocks at SS and FF, the loop's slack (+116.1 ps on the flow's extracted
wires), and the copy-path check (8 copy paths over 15 ps of skew less
credit, 430 allowed; none under 13.5 ps on the flow's wires). The
four-state run, the eleven white-box runs and the white-box mutant runs
passed on tone_engine_lp's RTL: mutants 6, 14, 97, 901, 902 and 903 each
caught by 11 of 11 runs. ``make views views-check COMPACT=b`` passed with
the LEF equal to run 74's (and failing with a pin moved by one track), and
the models within 1.0 ps of the block on 170 ports at SS and FF.
``make signoff-scripts-bad COMPACT=b`` showed every check failing on its bad
input, run 66's placed design for the floorplan compare and run 74's final
layout for the copy-path check (1,823 over the threshold) included.

::

  PASS  lock         3 of 3 items passed
          files: 0 of 41 locked files are missing or changed
  PASS  frozen       4 of 4 items passed
          ports: 0 changes
          pins: 0 changes
          pin_order: 0 changes
          outline: 0 changes
  PASS  equiv        6 of 6 items passed
          registers: 11702 of 11702 registers' next states proved equal to the synthesised netlist
          clocks: 11682 of 11682 registers' clocks and edges proved equal to the synthesised netlist
          macros: 1460 of 1460 macro inputs proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
          random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  bench        15 of 15 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  coverage     4 of 4 items passed
  PASS  mutants      2 of 2 items passed
          all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.062246 ns (at least 0), g_rendition[1].u_tetra_interp.fraction_stage11[0]$_DFF_P_/QN to g_rendition[1].u_tetra_interp.product[58]$_DFF_P_/D
          hold/func/FF: 0.011359 ns (at least 0), s_axis_pix_tdata[9] to u_pixel_input.pixel[9]$_DFF_P_/D
          hold/shift/FF: 0.011359 ns (at least 0), s_axis_pix_tdata[9] to u_pixel_input.pixel[9]$_DFF_P_/D
  PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst hold6498/Y 0.2873 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk: 0.031384 ns (at most 0.04705), 0 of 213 port registers over
  PASS  power        4 of 4 items passed
          total: 58.3 mW on the run test=workload,seed=1, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.354 % (at most 3)
          drop/VSS: 0.43914 % (at most 3)
  PASS  goals        6 of 6 items passed
          die_area_um2: 19575 (at most 19575)
          macro_power_mw: 43.553 (at most 48)
          hold_slack_ns: 0.011359 (at least 0.01)
          cell_area_um2: 8518.9 (at most 8544)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS tone_engine_compact_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst hold is now at the pixel input, where sign-off reads 2.8 ps under
the flow's extraction, and the SRAM inputs behind gated clocks read +14.7 ps
at sign-off against run 74's +8.8 ps.

Against runs 72 and 74
----------------------

Run 72 is the compact strip's database padded to 13.5 ps (study
configuration, clock-01), run 74 the compact strip as released
(signoff-12). Sign-off figures unless noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 72
     - Run 74
     - Run 81
   * - Hold FF, function and shift
     - +9.75, +9.75 ps
     - +8.8, +8.8 ps
     - +11.4, +11.4 ps
   * - Setup SS, function
     - +55.3 ps
     - +60.3 ps
     - +62.2 ps
   * - Histogram loop, global route and final (flow's wires)
     - +63.5, +67.1 ps
     - +63.5, +64.0 ps
     - +87.8, +116.1 ps
   * - Hold cells: register file, scan, SRAM, pixel input, other
       registers, output ports, behind logic
     - 2,845: 1,720, 422, 290, 104, 111, 42, 156
     - 1,661: 858, 163, 287, 100, 59, 42, 152
     - 1,450: 57, 454, 361, 136, 125, 50, 267
   * - Standard-cell area (cells)
     - 8,613.6 um2 (48,898)
     - 8,544.1 um2 (47,716)
     - 8,518.9 um2 (47,310)
   * - Clock cells (``make cell-area``)
     - 927, 274.7 um2
     - 927, 274.7 um2
     - 1,057, 294.9 um2
   * - Register clock spread, SS (own script)
     - not read
     - 35.0 ps
     - 51.6 ps
   * - Copy skew worst, median; credit median (FF, final)
     - 35.8, 26.9; 12.4 ps
     - 35.8, 26.9; 12.4 ps
     - 31.9, 24.1; 18.4 ps
   * - Power in the window: total, clock tree, registers, combinational,
       leakage
     - 58.08, 4.12, 5.75, 4.66, 1.39 mW
     - 58.07, 4.12, 5.75, 4.65, 1.39 mW
     - 58.30, 4.37, 5.74, 4.64, 1.39 mW
   * - SLVT share
     - not read
     - 3.42%
     - 4.23%
   * - IR drop VDD, VSS
     - 0.455% (worst rail)
     - 0.45%, 0.44%
     - 0.35%, 0.44%
   * - Wire length
     - 434,563 um
     - 433,924 um
     - 437,510 um
   * - Edges over the derated capacity, over the physical (global route)
     - 18, 0
     - 18, 0
     - 24, 0
   * - DRC
     - 0
     - 0
     - 0

Both locked goals are met, and so are the hold cells (1,450 against 1,661),
the register file's share (57 against a quarter of 1,720), setup, the loop,
SLVT, IR and DRC. Three of the project's targets are missed and stay open:

- Power in the window is 58.30 mW against 58.07, and the clock tree 4.37
  against 4.12 mW. By instance (``make cell-area`` with each run's power
  table), the clock cells draw 4.235 mW against 3.987: the branch buffers
  and the trees below them draw 1.348 mW where run 74's main tree drew the
  share that now draws 0.823 mW of 1.948, 0.223 mW more, and the active
  gates 0.033 mW more. The branches' own trees reach 70 gates each over a
  curve's area on the free-running clock.
- 24 edges over the derated capacity after the global route's repair,
  against 18 (11 beside the macros, 9 in the logic area, 4 over the
  macros, with clock, scan and LUT read nets on them; ``make
  congestion-report COMPACT=b``). None is over the physical capacity and
  the detailed route has no DRC.
- The register clock spread is reported, not bounded: 51.6 ps at SS
  against run 74's 35.0 ps, because the branches' trees end later than the
  main tree's leaves. The port registers stay within sign-off's port-skew
  bound (31.4 of 47.1 ps).
