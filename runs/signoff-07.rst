signoff-07: the 833 ps grade signed off, with the bench repaired
================================================================

The bench's reset inside ``rst_n`` could not run at 833 ps (signoff-06,
review finding H4). This record shows the two runs before and after the
repair, the other faults of the same kind that reading the bench found, the
runs at 941 ps that show the repair changes nothing there, the probes at
0.800 ns and 0.625 ns, and the grade's sign-off with every check run.

Layouts and RTL are unchanged: the grade's layout is run 52 (flow of commit
c4e6541, RTL of commit d1bb241) and release 1.0's is run 50. The bench
changes are commits 3f460b5 and 047fe87; the grade's pending rows were
removed in commit 851841f, and both sign-off runs below ran on that tree.

The repair
----------

``access_inside_reset`` drops ``rst_n`` clear of both clocks, makes an APB
write 13 ns later that must be refused with PSLVERR after one wait state,
then released ``rst_n`` by ``#(fall + 32 * clk_period - $realtime)``. The
refused write ends about 28.9 ns after the fall, a time that ``pclk`` sets,
so below a core period of about 0.90 ns the delay is negative. The task now
holds ``rst_n`` for the later of the two: at or above that period the delay
is the one it was, and below it ``rst_n`` rises at the first point clear of
both clocks after the write (35 cycles after the fall at 833 ps). The
checks of the task are unchanged: the write is refused with PSLVERR and one
wait state, the route register reads its reset value after the release,
and that read starts six ``pclk`` falls after the release, as before.

Reading the rest of the bench for a wait or count in core periods against
``pclk`` or a fixed time found three more, all mended in the same way (the
intended point where it exists, the nearest one where it doesn't):

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Place
     - Fault at a shorter core period
     - Mend
   * - ``pclk_fall_after`` (the shadow-write, COMMIT-race, swap-read and
       reset-edge sweeps)
     - It searches forward, one ``pclk`` period a step, for a fall whose
       next rise lies at 0.50 to 0.65 of the ``clk`` cycle. At 0.800 ns
       ``pclk`` is 6.25 ``clk`` periods, so its rises take four phases a
       quarter apart, which can all miss the window: the search never ends.
       It did not end on seeds 2 and 10 (phases 0.98, 0.23, 0.48 and 0.73
       on seed 2, from a probe print).
     - The search ends after 1000 edges and takes the first fall whose
       rise lies the least after 0.50, the same phase in every trial.
   * - ``hist_read_reset_trial`` (``reset_apb``)
     - It searches for a request edge at 0.25 to 0.75 of the ``clk``
       cycle. At a core period that divides 5 ns (0.625 ns, for one)
       ``pclk`` always rises at one phase of ``clk``, and the search never
       ends if that phase is outside the window. Found by reading; no
       probe period hit it.
     - The search ends after 1000 edges and takes the first edge nearest
       the middle of the cycle.
   * - ``test_registers`` (``registers``)
     - The accesses during a gapless frame take ``pclk`` time, the frame
       2,400 ``clk`` cycles. At 0.625 ns the frame ended first: ``ERROR
       97639.428 ns test=registers seed=5: the accesses outlasted the
       gapless frame``.
     - The frame lasts at least as long as its 2,400 pixels at 0.800 ns
       (lines of ``600 x 0.8 / period`` pixels below 0.800 ns).

Waits read and left as they are, with why they hold at a shorter period:
the minimum-length hold of each reset (``hold_and_release``: ``presetn``'s
8 ``pclk`` periods outlast ``rst_n``'s 32 cycles at any period below
1.25 ns); the start-up reset of 70 cycles, which outlasts ``presetn``'s
minimum down to 0.572 ns; ``between_clocks`` and the sweeps' steps, which
count ``clk`` cycles from a ``pclk`` edge; the one-cycle tolerances around
an access or a swap; and the wait-state bounds, which grow looser as the
core period falls. The histogram-read trial's comment that the request is
high for "five or six clk edges" reads six at 833 ps and six or seven at
0.800 ns; the coverage exclusion's reason was made to say five at 941 ps
and six at 833 ps. Coverage at 833 ps is 100% of lines and branches, as at
941 ps.

The diff of ``tb/`` against release 1.1 (44443b2) is this repair only:
``tb/tone_engine_tb.sv``, 46 lines added and 11 removed.

Before and after: the two runs at 833 ps
----------------------------------------

Before (bench of 32407c0, the grade's configuration, ``--only bench``),
Verilator stops both runs at the negative delay::

  test reset_core seed 8 clk 0.833 ns pclk 5.000 ns
  reset sweep over 46 clk cycles
  %Error: .../verilated_timing.cpp:76: %Error: Encountered process that
  should've been resumed at an earlier simulation time. Missed a time slot?

  test reset_both seed 10 clk 0.833 ns pclk 5.000 ns
  reset sweep over 51 clk cycles
  %Error: (the same)

After (this sign-off's bench runs)::

  test reset_core seed 8 clk 0.833 ns pclk 5.000 ns
  reset sweep over 46 clk cycles
  checked 1184 pixel outputs, 1272 register reads, 138 histogram bins in 3690 accesses
  longest wait 5 pclk cycles for a register, 6 for a histogram read
  BENCH PASS

  test reset_both seed 10 clk 0.833 ns pclk 5.000 ns
  reset sweep over 51 clk cycles
  checked 1214 pixel outputs, 1382 register reads, 153 histogram bins in 3810 accesses
  longest wait 5 pclk cycles for a register, 6 for a histogram read
  BENCH PASS

The other eight runs at 833 ps print, line for line, what they printed
before the repair (compared with the simulator's own statistics lines,
those starting ``-``, left out). The same bench of 32407c0 with the pending
rows removed gives SIGNOFF FAIL (exit 1) on ``--only bench``, so CI's new
grade bench step (``make bench-run GRADE=1200``) fails on it.

Minimum reset lengths
---------------------

A probe copy of the repaired bench (commit 047fe87) outside the
repository, with a monitor added, printed the length of every low phase of
each reset (``reset_*`` runs, same seeds):

.. list-table::
   :header-rows: 1

   * - Run
     - 941 ps
     - 833 ps
   * - ``reset_core``
     - 66 ``rst_n`` lows of exactly 32.000 cycles, one of them the reset
       inside ``rst_n``
     - 66 of exactly 32.000 cycles; the reset inside ``rst_n`` 35.000
   * - ``reset_apb``
     - 67 ``presetn`` lows of exactly 8.000 ``pclk`` periods
     - 68 of exactly 8.000 ``pclk`` periods
   * - ``reset_both``
     - ``rst_n`` 35 of 32.000 cycles and 31 held with ``presetn`` for
       40.000 ns; ``presetn`` 61 of 8.000 periods
     - ``rst_n`` 38 of 32.000 cycles and 33 held with ``presetn`` for
       40.000 ns; ``presetn`` 67 of 8.000 periods

The one other low phase of each reset in each run is the random start's,
which waits for its accesses to stop before the minimum hold begins (37.2
to 40.2 cycles of ``rst_n``, 8.9 to 9.4 periods of ``presetn``). So
``reset_core``, ``reset_apb`` and ``reset_both`` apply each reset at exactly
its minimum length at both periods.

At 941 ps
---------

With the repaired bench, the ten runs at 941 ps print line for line what
they printed before (the same comparison), and the bench's figures are the
same: 1000 pixels per kilocycle, 16 cycles of latency, traffic from 65,205
to 107,362 ns. Release 1.0's ``make signoff`` gave SIGNOFF PASS, 29 passed,
record 19 of 19 against signoff-05's figures: setup +56.4 ps at SS, hold
+10.6 ps at FF, 100% of lines and branches, 93.3% and 95.0% of mutants
(survivors 7, 13 and 96, as before), gatesim 20 of 20, IR 0.68%, 92.2 mW.

Probes at 0.800 ns and 0.625 ns
-------------------------------

Outside sign-off, a copy of the tree with the design file's ``clk`` period
set to 0.800 ns, then 0.625 ns, ran ``signoff run --only bench``:

.. list-table::
   :header-rows: 1

   * - Bench
     - 0.800 ns
     - 0.625 ns
   * - Reset wait repaired only
     - 8 of 10; ``histogram`` and ``reset_both`` never ended (stopped by
       hand after two minutes at one simulated time)
     - not run
   * - Phase searches mended too
     - 10 of 10
     - 9 of 10; ``registers`` failed (the accesses outlasted the frame)
   * - The whole repair (commit 047fe87)
     - 10 of 10
     - 10 of 10

So the bench runs at 0.800 ns. That says only that the bench can serve a
grade there; no design was timed at 0.800 ns.

The grade's sign-off
--------------------

``make signoff GRADE=1200`` (02:37 to 03:02, beside release 1.0's
``make signoff``, 02:37 to 03:01) found every stage up to date (run 52),
ran the project's own scripts, the four-state run and the whole sign-off
command::

  PASS  bench        14 of 14 items passed
  PASS  coverage     4 of 4 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  frozen       3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS tone_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record passes against signoff-06's rows: no figure of the layout moved
(setup +53.9 ps at SS, hold +11.6 ps at FF, skew 32.4 ps, port skew
11.7 ps, IR 0.74%, 100.3 mW), so it was not renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-06 (before)
     - signoff-07 (after)
   * - Verdict
     - SIGNOFF OPEN (25 passed, 4 pending)
     - SIGNOFF PASS (30 passed)
   * - Bench runs passed at 833 ps
     - 8 of 10
     - 10 of 10
   * - Coverage, lines and branches
     - not run
     - 100%, 100% (the one exclusion, as on release 1.0)
   * - Mutants caught, all and control
     - not run
     - 93.3% (28 of 30), 95.0% (19 of 20)
   * - Gatesim runs passed (synthesized and final netlist)
     - 16 of 20
     - 20 of 20

The grade's three surviving mutants are release 1.0's, all clock-gate
enables that stay open: 7 (``rtl/luma_weight.sv:15``), 13
(``rtl/output_crossbar.sv:18``) and 96 (``rtl/tone_curve.sv:25``, gate 15
of rendition 1, curve 1). The sign-off bench sees only the ports, where an
open gate changes nothing. The white-box bench at 833 ps fails on each:

.. list-table::
   :header-rows: 1

   * - Run at 833 ps
     - Result
   * - ``make white-box GRADE=1200``, the ten runs
     - all pass, 48 gates checked in each, bins wrapped at 2^32
   * - Mutant 13: the forced-open run of ``make white-box GRADE=1200``
     - fails as it must: ``stage 16 clock gate u_output_crossbar.u_clock_gate
       passed an edge with the stage idle and no reset at cycle 74``
   * - Mutant 7 rebuilt in a scratch copy of the RTL
     - all ten runs fail: ``stage 5 clock gate u_luma_weight.u_clock_gate
       blocked an edge that loads the stage at cycle 7``
   * - Mutant 96 emulated by forcing its gate's enable high in a scratch
       copy of the bench
     - all ten runs fail: ``stage 15 clock gate
       g_rendition[1].g_curve[1].u_tone_curve.g_gate[15].u_clock_gate passed
       an edge with the stage idle and no reset at cycle 74``

Not checked here: the scratch copies for mutants 7 and 96 and the probe
copies are not in the repository, as for release 1.0 (bench-01). Since
release 1.4, ``make white-box-mutants GRADE=1200`` plants mutants 7, 13 and
96 in copies of the RTL and runs the white-box bench at 833 ps; each is
caught in all ten runs.
