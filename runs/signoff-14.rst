signoff-14: the compact strip's third layout, tone_engine_compact_c, signed off
===============================================================================

``tone_engine_compact_c`` signed off on layout run 89 (power-02) with
``signoff run signoff/tone_engine_compact_c.toml --record``, 25 min, on the
working tree of commit a02442b. The run wrote the layout's rows of
``runs/signoff.csv``, so its record check had nothing to compare and is not
applicable; later runs compare with those rows.

The project's checks ran on the same layout beside it. ``make
check-floorplan pin-table-check floorplan-run74 signoff-scripts
copy-paths-check recovery-check constant-tree-slew four-state white-box
white-box-mutants COMPACT=c`` passed: the compact strip's floorplan check,
the placed design's die, rows, macros and pins equal to run 74's, the Vt
share (SLVT 2.37%), utilization (62.3%), clock arrival with the macro line,
pin sides, scan chains (the scan_en tree's largest fanout 18), scan shift
through all 16 chains, macro clocks at SS and FF, the loop's slack (+97.8 ps
on the flow's extracted wires), the copy-path check (147 copy paths over
15 ps of skew less credit, 430 allowed; none under 13.5 ps on the flow's
wires), the recovery check (all 2,039 changed cells keep 55 ps or more,
worst 58.6 ps) and the constant trees' slew with the constants lifted
(``scan_en`` worst 208.7 ps, ``test_mode`` 195.1 ps, limit 320 ps). The
four-state run, the eleven white-box runs and the white-box mutant runs
passed on tone_engine_lp's RTL: mutants 6, 14, 97, 901, 902 and 903 each
caught by 11 of 11 runs. ``make views views-check COMPACT=c`` passed with
the LEF equal to run 74's (and failing with a pin moved by one track), and
the models within 1.0 ps of the block on 170 ports at SS and FF. ``make
signoff-scripts-bad COMPACT=c`` showed every check failing on its bad
input, 19 cases, the recovery check on ``_060675_`` sized from AND2x4 to
AND2x2 on one of the worst paths (34.0 ps through it) and the constant
trees with the ``scan_en`` tree's heaviest buffer made a delay cell among
them.

::

  PASS  lock         3 of 3 items passed
          files: 0 of 42 locked files are missing or changed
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
          setup/func/SS: 0.060857 ns (at least 0), u_register_file.matrix_active[46]$_SDFF_PP0_/QN to u_color_matrix.product[133]$_DFF_P_/D
          hold/func/FF: 0.01069 ns (at least 0), s_axis_pix_tuser to u_frame_tags.token[1]$_SDFF_PP0_/D
          hold/shift/FF: 0.01069 ns (at least 0), s_axis_pix_tuser to u_frame_tags.token[1]$_SDFF_PP0_/D
  PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst hold6521/Y 0.2936 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk: 0.025018 ns (at most 0.04705), 0 of 213 port registers over
          slew/func/TT: 30.746 ps (at most 60); 0 of 11682 pins over
  PASS  power        4 of 4 items passed
          total: 58.03 mW on the run test=workload,seed=1, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.391 % (at most 3)
          drop/VSS: 0.43914 % (at most 3)
  PASS  goals        8 of 8 items passed
          die_area_um2: 19575 (at most 19575)
          macro_power_mw: 43.553 (at most 48)
          hold_slack_ns: 0.01069 (at least 0.01)
          cell_area_um2: 8485 (at most 8544)
          logic_power_mw: 14.472 (at most 14.5)
          setup_slack_ns: 0.060857 (at least 0.05)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS tone_engine_compact_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both new goals are met: logic power in the window 14.472 mW against at most
14.50, and setup +60.9 ps against at least +50. Hold is +10.7 ps, 0.7 ps
over the goal, at a frame tag register behind the pixel port's ``tuser``,
which the ECO padded at the clock's 10 ps of uncertainty. The pixel input's
own registers, which took 15.3 ps in the ECO, no longer set the worst hold.

The split by class (``make logic-power-split COMPACT=c``) adds to the same
14.472 mW and gives the clock tree's parts against run 81's: branches,
leaves and the buffers below them 0.882 against 1.348 mW, main tree 0.970
against 0.823 mW, shadow gates 0.306 against 0.226 mW. The comparison with
runs 74 and 81 is in power-02.

Not checked: antenna (the kit has no rules). Paths through the SRAMs rest
on their typical-only timing view, as on every layout of the block.
