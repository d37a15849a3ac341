reset-01: a write refused at a core reset, its test, and the respin's fix (run 93)
===================================================================================

The fault
---------

A write that the core performed in the core cycle before its synchronous
reset acted could complete with PSLVERR, and a curve knot or LUT node kept
the value that was reported as refused. The register file's reset branch
cleared ``access_acknowledge`` at once. The acknowledge then stood for one
``clk`` period (0.94 ns), between two ``pclk`` edges, the APB side's
synchronizer never saw it, the bridge saw the core in reset and refused
the access (``refuse = core_reset_seen && (start || (busy && !complete))``
in ``apb_bridge.sv``). Registers with a reset were cleared by the same
reset, which hid the fault; a knot's shadow and a LUT word have no reset
and kept the write. The fault is in release 1.0's register file, so every
level has it.

The test
--------

``eco/ack1/bench.patch`` adds ``reset_write_trial`` to the ``reset_core``
run of the respin's bench. A CURVE knot write and a LUT_HDR node write (after
LUT_INDEX and LUT_SDR) start on a fixed ``pclk`` phase, and ``rst_n`` alone
falls at one of 45 steps, a core cycle apart, from before the setup edge to
past the completion, so that the reset acts at every core edge of the
request's round trip. After the reset (held for its 32-cycle minimum) the
knot is read back, and four pixels in the cell whose lowest corner is the
node, one on the node itself, are rendered and compared on both ports. A
write that completed without PSLVERR must have taken effect and one that
completed with PSLVERR must have changed neither the knot nor the node; the
run fails unless both outcomes occur for both writes and every pixel was
compared. ``serve_write`` and ``reset_edge_trial`` no longer forget the
node at a core reset: they take the new word where the write completed
without PSLVERR and keep the old one where it completed with it, and forget
it only where ``presetn`` fell too and cut the access short.
``eco/ack1/model.patch`` keeps the knots' shadows through ``rst_n`` and
loads the active knots from them, as the RTL does, where the model had
forgotten every knot at a core reset.

Before the fix. ``make reset-writes-bad DERIVATIVE=2to1_b`` takes
``eco/ack1/rtl.patch`` back out of a copy of the respin's sources and runs
``reset_core`` (``+seed=8``, 941 ps) in the simulator. It failed, as it
should:

::

  ERROR 124033.274 ns test=reset_core seed=8: knot 16ec reads 00000134 after a write of 00000134 that completed with PSLVERR at rst_n step 15, expected 000002cb
  ERROR 124268.931 ns test=reset_core seed=8: port 0 pixel 29052 of frame 603 (input 000001000010, SOF 1) is 384ab321 (R 801 G 684 B 900), expected 2437629d (R 669 G 472 B 579)
  reset write trials failed on the sources without the fix, as they should

The case was run at ``CURVE_SEGMENTS`` 64 only, the respin's value; the
configuration at 16 segments was not built.

The fix
-------

``eco/ack1/rtl.patch``, applied after ``eco/lp1`` for the respin alone,
keeps the ACKNOWLEDGE state and ``access_acknowledge`` through the core
reset while the synchronized request is high (``keep_acknowledge``), so
they fall with the request. The acknowledge rises a core edge before
``core_in_reset``, both cross on two-flop synchronizers, and the bridge
sees the acknowledge no later than the flag and completes the access
normally; PSLVERR at a core reset now means not performed, for every
register and the LUT node write. No crossing, synchronizer or reset length
changed, and the crossings' reasons in the sign-off configuration stand.
Release 1.0's sources and the patches of ``eco/eco1``, ``eco/eco2`` and
``eco/lp1`` are unchanged; every other level keeps the fault. The change
was laid out by the respin's own flow as a new layout, not as an ECO or
metal change of run 91, so no ECO script or metal-change patch was written
for it and none that the respin used before left its build.

With the fix the simulator and the sign-off's bench both gave, in
``reset_core``:

::

  reset sweep over 45 clk cycles
  reset writes over 45 steps: knots 30 performed, 15 refused; nodes 30 performed, 15 refused; 45 knots read back, 720 port outputs checked
  BENCH PASS

All twelve runs passed in the sign-off's bench (16 of 16 items), the
four-state run gave X-CHECK PASS, and the twelve white-box runs and the
white-box mutants 6, 14, 98 and 901 to 903 passed and were caught as
before.

Synthesis
---------

The respin was synthesized again with its settings at 941 ps into
``build/2to1_b/synth``: 42,106 standard cells and 7,060.1 um2 against run
91's 42,009 and 7,042.8 um2 (derivative-02), both read from
``cells.rpt`` less the ten macros. Nothing of the flow changed.

Layout run 93
-------------

``make synth final DERIVATIVE=2to1_b`` laid the new netlist out with the
flow of commit fb3b0c5, whose layout settings and stage scripts are run
91's (commit b3f3627; only report targets were added since), in about 5
minutes at 8 threads. The routed ECO took two rounds: the first
left setup 52.9 ps and hold 13.2 ps on the extracted wires against its
13.5 ps margin, and the second ended at setup 55.1 ps and hold 13.5 ps with
no slew or capacitance violation and 0 DRC markers; the recovery changed
1,801 cells and none was changed again by the repairs. Final DEF SHA-256
f0262530...

.. list-table:: Global route and final layout, project's reports
   :header-rows: 1

   * - Figure
     - Run 91 (derivative-02)
     - Run 93
   * - Global route overflow (its log's last line); edges over the adjusted capacity (``make congestion-report``)
     - 35 tracks on 34 edges; 15
     - 8 tracks on 8 edges, 0 edges short of tracks; 4
   * - Crossbar's mean position, farthest read pin, read words (half perimeter, 480 nets), global route
     - x 61.0 y 51.4 um, 45.3 um, 12,362 um
     - x 56.8 y 51.2 um, 46.7 um, 13,728 um
   * - Port skew at SS on ``clk`` and ``pclk``, global route (``make port-skew``)
     - 7.9, 4.2 ps
     - 9.2, 1.2 ps
   * - Histogram loop on the flow's extracted wires, final
     - +109.2 ps
     - +102.9 ps
   * - Register clock spread at SS, final (own script)
     - 31.4 ps
     - 33.2 ps
   * - Hold cells (``make hold-classes``)
     - 1,553
     - 1,406
   * - Copy paths over 15 ps of skew less credit (430 allowed)
     - 108
     - 0
   * - SLVT share of cells (own script)
     - 3.02%
     - 1.48% of 47,043
   * - Spare cells, reach
     - 378, all free, 28.08 um
     - 378, all free, 28.08 um
   * - Constant trees' worst slew, ``scan_en`` (limit 320 ps)
     - 204.3 ps
     - 186.2 ps
   * - Recovery check: changed cells, worst setup through them
     - 1,895, 56.5 ps
     - 1,801, 55.1 ps

The project's checks of ``make signoff DERIVATIVE=2to1_b`` ran on run 93
beside the sign-off (``make check-floorplan pin-table-run57-check
signoff-scripts reset-writes-bad four-state white-box white-box-mutants
DERIVATIVE=2to1_b``, 2 min 50 s) and passed: the floorplan against the slot,
the pins equal to run 57's table, SLVT, utilization 56.7%, the clock
arrival, pin sides, 16 scan chains and scan shift through all of them, the
spare cells, the macro clocks, the loop, the copy paths, the recovery and
the constant trees, and the bad case of the reset write trials.

Sign-off
--------

``signoff run signoff/tone_engine_2to1_b.toml --record`` gave SIGNOFF PASS
on run 93 with its four goals (signoff-16):

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run 91 (signoff-15)
     - Run 93 (signoff-16)
   * - SRAM power in the window (goal at most 48 mW), total
     - 43.52, 58.08 mW
     - 43.52, 58.10 mW
   * - Logic power in the window (at most run 57's 14.608 mW)
     - 14.562 mW
     - 14.577 mW
   * - Setup at SS, hold at FF (goals at least +50 and +10 ps)
     - +60.0, +12.6 ps
     - +60.7, +12.5 ps
   * - Standard-cell area (goal at most 8,588 um2)
     - 8,459.2 um2
     - 8,480.3 um2
   * - Port skew, func SS on ``clk`` (bound 47.05 ps)
     - 12.7 ps
     - 9.7 ps
   * - IR drop, VDD and VSS
     - 0.62%, 0.52%
     - 0.67%, 0.64%
   * - Wire length
     - 421,307 um
     - 411,053 um
   * - Coverage, lines and branches
     - 100%, 100% (with the old exclusion)
     - 99.562%, 99.415% (no exclusion, coverage-01)
   * - Mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - DRC, LVS
     - 0, passed
     - 0, passed

Every project target of the respin's table (specification, *2:1
derivative, respin*, *Targets*) holds on run 93 too: logic power 0.031 mW
under run 57's, setup over run 57's +55.2 ps, the loop +102.9 ps over
+73.8 ps, 1,406 hold cells against 1,837, the farthest read pin 46.7 um
under 50 um, the spread 33.2 ps under 51.6 ps, the spare cells, SLVT, IR,
0 DRC and port skew. The hold cells on the register file's copies were not
traced on run 93; the copy-path check finds none over its bound.

What stays open
---------------

- Every level other than the respin keeps the fault, as released: release
  1.0, the 833 ps grade, revision 2, the derivative, revision 3,
  ``tone_engine_lp``, the compact strip's three layouts and release 1.10's
  run 91 of the respin. The integration notes give firmware of those
  levels the rewrite after a PSLVERR around a core reset.
- The read words at global route are longer again than run 91's (13,728
  against 12,362 um half perimeter), and the farthest read pin 46.7 um
  against 45.3 um, both under the 50 um target.
- The case was tested at 64 curve segments only.
