signoff-15: the derivative's respin, tone_engine_2to1_b, signed off
===================================================================

``tone_engine_2to1_b`` signed off on layout run 91 (derivative-02) with
``signoff run signoff/tone_engine_2to1_b.toml --record``, 21 min, on the
files of commit b3f3627 (the routed ECO's round for a slew violation and the
recovery's count of spare cells, committed after the run). The run wrote
the level's rows of ``runs/signoff.csv``, so its record check had nothing to
compare and is not applicable; later runs compare with those rows.

The project's checks ran on the same layout beside it. ``make
check-floorplan pin-table-run57-check signoff-scripts DERIVATIVE=2to1_b``
passed: the derivative's floorplan check against the slot (macros in run
57's rows and orientations, read pins on M4 tracks, halos, channels, cut
rows, 244 pins on the west and east edges), the pins equal to run 57's
table, SLVT 3.02%, utilization 56.6%, clock arrival with the macro line
(``clk`` registers at SS from 248.7 to 280.1 ps, spread 31.4 ps, SRAMs
+9.5 ps against them), pin sides, scan chains (16, the ``scan_en`` tree's
largest fanout 17), scan shift through all 16 chains, the spare cells (27
groups, 378 cells, all free, tied and fixed, reach 28.08 um against 30 um),
macro clocks at SS and FF, the loop's slack (+109.2 ps on the flow's
extracted wires), the copy-path check (108 copy paths over 15 ps of skew
less credit, 430 allowed; none under 13.5 ps on the flow's wires), the
recovery check (all 1,895 changed cells keep 55 ps or more, worst 56.5 ps)
and the constant trees' slew with the constants lifted (``scan_en`` worst
204.3 ps, ``test_mode`` 74.5 ps, limit 320 ps). ``make views views-check
DERIVATIVE=2to1_b`` passed with the LEF equal to run 57's (and failing with
a pin moved by one track) and the models within 1.0 ps of the block on 170
ports at SS and FF (largest difference 0.8 ps). ``make signoff-scripts-bad
DERIVATIVE=2to1_b`` showed every check failing on its bad input, 18 cases,
among them the recovery check on ``_69209_`` sized from XOR2x2 to XOR2x1
(44.2 ps of setup through it), the macro clocks with ``u_lut_bank3``'s read
gate as ICGx1 (284.5 ps of transition against 227 ps), the constant trees
with the ``scan_en`` tree's heaviest buffer as a delay cell, and the pins
with ``apb_irq`` moved by one M4 track against run 57's table. Once the
record was written, ``make signoff DERIVATIVE=2to1_b`` ran every step of
the level on the same layout, the four-state run, the white-box runs and
the white-box mutants 6, 14, 98, 901, 902 and 903 among them, and gave
SIGNOFF PASS with the record 19 of 19 (24 min 46 s).

::

  PASS  lock         3 of 3 items passed
          files: 0 of 43 locked files are missing or changed
  PASS  frozen       4 of 4 items passed
          ports: 0 changes
          pins: 0 changes
          pin_order: 0 changes
          outline: 0 changes
  PASS  equiv        6 of 6 items passed
          registers: 11722 of 11722 registers' next states proved equal to the synthesised netlist
          clocks: 11684 of 11684 registers' clocks and edges proved equal to the synthesised netlist
          macros: 1460 of 1460 macro inputs proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
          random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     4 of 4 items passed
  PASS  mutants      2 of 2 items passed
          all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.059994 ns (at least 0), u_register_file.matrix_active[12]$_SDFF_PP0_/QN to u_color_matrix.product[53]$_DFF_P_/D
          hold/func/FF: 0.012561 ns (at least 0), g_rendition[1].u_tetra_interp.channel[20]$_DFF_P_/QN to g_rendition[1].g_curve[2].u_tone_curve.offset[0]$_DFF_P_/D
          hold/shift/FF: 0.012561 ns (at least 0), g_rendition[1].u_tetra_interp.channel[20]$_DFF_P_/QN to g_rendition[1].g_curve[2].u_tone_curve.offset[0]$_DFF_P_/D
  PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst hold4192/Y 0.3152 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk: 0.012697 ns (at most 0.04705), 0 of 213 port registers over
          slew/func/TT: 32.48 ps (at most 60), 0 of 11738 pins over
  PASS  power        4 of 4 items passed
          total: 58.08 mW on the run test=workload,seed=1, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.62371 % (at most 3)
          drop/VSS: 0.51757 % (at most 3)
  PASS  goals        7 of 7 items passed
          die_area_um2: 21230 (at most 21231)
          macro_power_mw: 43.518 (at most 48)
          hold_slack_ns: 0.012561 (at least 0.01)
          setup_slack_ns: 0.059994 (at least 0.05)
          cell_area_um2: 8459.2 (at most 8588)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS tone_engine_2to1_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The four locked goals of the respin are met: the SRAMs draw 43.52 mW in
the streaming window against at most 48 (run 57: 83.52), hold is +12.6 ps,
setup +60.0 ps, and the standard cells take 8,459.2 um2 against at most
8,588. The worst hold is an interpolator channel register into a tone
curve, no longer the frame tags behind the pixel port, which the ECO now
pads with the pixel input's gap.

The split by class (``make logic-power-split DERIVATIVE=2to1_b`` on this
run's tables) adds to the same 14.562 mW of logic power in the window
against run 57's 14.608 mW: clock cells 4.250 mW (branch buffers and the
trees below them 1.380), registers 5.861 mW with the spare flops' 0.072,
combinational cells 4.451 mW. The comparison with runs 57 and 89 is in
derivative-02.

Not checked: antenna (the kit has no rules). Paths through the SRAMs rest
on their typical-only timing view, as on every layout of the block.
