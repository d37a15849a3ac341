signoff-16: the respin with the acknowledge kept through a core reset, run 93
=============================================================================

``tone_engine_2to1_b`` with ``eco/ack1`` signed off on layout run 93
(reset-01) with ``signoff run signoff/tone_engine_2to1_b.toml --record -j 8
--out build/2to1_b/signoff/record16``, 43 min 4 s beside the coverage runs
of coverage-01 and the project's checks (signoff-15 took 21 min alone), on
the files of commit 937f4a0: the sources of fb3b0c5 and every configuration without a
coverage exclusion. The run wrote the level's rows of ``runs/signoff.csv``
in place of signoff-15's, so its record check had nothing to compare and is
not applicable; later runs compare with these rows.

The project's checks of ``make signoff DERIVATIVE=2to1_b`` ran on the same
layout beside it and passed (reset-01), and ``make coverage-uncovered
DERIVATIVE=2to1_b`` on this run's list of lines not covered passed with the
PERFORM line alone (``build/2to1_b/source/rtl/register_file.sv:116``).
``make views views-check DERIVATIVE=2to1_b`` passed: the LEF equal to run
57's (and the check failing with a pin moved by one track), the names on
``tone_engine_2to1``, the models within 1.0 ps of the block on 170 ports
at SS and FF, the four stand-alone SDCs equal to the block's constraints.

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
  PASS  rtl          7 of 7 items passed
          registers: 11035 of 11722 registers' next states proved equal to the RTL
          random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
          lines: 99.562 % (at least 90), 455 of 457 covered; not .../build/2to1_b/source/rtl/register_file.sv:116, ...:117
          branches: 99.415 % (at least 90), 170 of 171 covered; not .../build/2to1_b/source/rtl/register_file.sv:116 (elsif)
  PASS  mutants      2 of 2 items passed
          all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
          note: survivor 6 (all): .../luma_weight.sv:15: ... reset_n inverted in '~reset_n', in the logic of u_luma_weight.u_clock_gate.enable
          note: survivor 14 (all): .../output_crossbar.sv:18: '~reset_n' stuck at 1, in the logic of u_output_crossbar.u_clock_gate.enable
          note: survivor 97 (control): .../tone_curve.sv:25: ... reset_n stuck at 0 in '~reset_n', in the logic of g_rendition[1].g_curve[1].u_tone_curve.g_gate[15].u_clock_gate.enable
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.060666 ns (at least 0), g_rendition[1].g_curve[2].u_tone_curve.lower[0]$_DFF_P_/QN to g_rendition[1].g_curve[2].u_tone_curve.result[9]$_DFF_P_/D
          hold/func/FF: 0.012543 ns (at least 0), u_register_file.lut_hdr[29]$_SDFF_PP0_/QN to u_register_file.command_wdata[12]$_SDFF_PP0_/SI
  PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst hold4456/Y 0.2766 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk: 0.0096812 ns (at most 0.04705), 0 of 213 port registers over
          slew/func/TT: 30.215 ps (at most 60), 0 of 11738 pins over
  PASS  power        4 of 4 items passed
          total: 58.1 mW on the run test=workload,seed=1, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.67114 % (at most 3)
          drop/VSS: 0.63957 % (at most 3)
  PASS  goals        7 of 7 items passed
          die_area_um2: 21230 (at most 21231)
          macro_power_mw: 43.522 (at most 48)
          hold_slack_ns: 0.012543 (at least 0.01)
          setup_slack_ns: 0.060666 (at least 0.05)
          cell_area_um2: 8480.3 (at most 8588)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS tone_engine_2to1_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The four locked goals of the respin are met: the SRAMs draw 43.52 mW in
the streaming window against at most 48, hold is +12.5 ps, setup +60.7 ps,
and the standard cells take 8,480.3 um2 against at most 8,588. In the
window the block draws 58.10 mW, of which logic 14.577 mW (total less the
SRAMs; run 57 14.608, run 91 14.562): clock cells 4.188, registers 5.861,
combinational cells 4.527, leakage 1.375 mW. The wires are 411,053 um
(run 91 421,307).

The sign-off's mutant draw on the respin's RTL with ``eco/ack1`` numbers
the tone curve's stage 15 gate mutant 97, where it was 98 without the fix,
so the white-box table of ``scripts/plant_mutant.py`` gives the respin
tone_engine_lp's numbers, 6, 14 and 97; the mutant planted is the same, and
``make white-box-mutants DERIVATIVE=2to1_b`` caught 6, 14, 97 and 901 to
903 on all twelve runs with the table changed.

Not checked: antenna (the kit has no rules). Paths through the SRAMs rest
on their typical-only timing view, as on every layout of the block.
