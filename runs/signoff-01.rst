signoff-01: first whole sign-off run
====================================

The sign-off command ran in full at 16:05 on layout run 24: the RTL of
commit 421b484 synthesized at 64 segments (41,752 cells), placed, given its
clock tree, routed with no violations, filled, and repaired for hold by the
ECO stage (commit 787ba86). The verdict was SIGNOFF FAIL.

Passed: lock, design, bench, coverage, mutants, gate simulation, size,
equivalence, RTL check, placement, macros, grid, routing, power, DRC, LVS,
corners, parasitics, slack, clocks, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Throughput, latency (bench)
     - 1000 pixels per kilocycle, 16 cycles on both ports
   * - Coverage, lines and branches
     - 99.3%, 97.9%
   * - Mutants caught, all and control
     - 93.3%, 90.0%
   * - Placed cells, utilization
     - 54,045, 59.8% of a 284.7 x 69.1 um core
   * - Wire, vias
     - 424 mm, 590,388
   * - Power in the workload (macros)
     - 92.0 mW (83.5 mW)
   * - Static IR drop
     - 3.34% (23.4 mV) on VDD

The failures:

::

  structure   constant_output: m_axis_out0_tdata[30], [31], m_axis_out1_tdata[30], [31]
              unread_input: apb_pwdata[30], apb_pwdata[31]
  crossings   unlisted/func: 5417 crossings with no [[crossing]] entry
  ir          drop/VDD: 3.3427 % (at most 3), 23.4 mV at u_lut_banks.u_lut_bank2.u_macro
  electrical  slew/func/SS: 20 pins over; worst u_output_crossbar.port1[6]$_DFF_P_/SE 0.3982 ns (at most 0.32)
  record      runs/signoff.csv has no row for tone_engine

The structure items are the zero padding of the 10:10:10 word and the two
APB write bits that no register holds, both as the interface document gives
them, so they are listed under ``[[allow]]``. The crossings were unlisted;
once listed, all but one group passed (run of 16:15). That group is the raw
``rst_n`` reaching 5,333 flops and gate enables through the test-mode bypass
of the reset synchronizer: synthesis had folded the bypass into the
downstream logic in consensus form, ``(~tm | raw)(tm | sync)(raw | sync)``,
so with ``test_mode`` held at 0 the raw reset still appears in the third
term. The bypass is now built from kit cells that synthesis keeps as one
select. The IR drop sits on the LUT banks and the slew on the ``scan_en``
branch that reaches the output crossbar; both go to the layout.
