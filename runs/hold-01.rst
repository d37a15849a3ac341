hold-01: hold fixed at its cause
================================

Sign-off of the frozen RTL (signoff-03, layout run 29) passed with 8,148 hold
cells and +6.6 ps of hold at FF. Layout run 30 repeated run 29 with two new
reports, ``4_hold_causes.rpt`` and ``4_clock_tree.rpt`` (``flow/hold_causes.tcl``
and ``flow/clock_stats.tcl``), and came out identical: the same 8,148 hold
cells and the same slacks in ``6_corners.rpt``. Layout runs 31 to 51 changed
one cause at a time, and run 50 is the layout signed off in signoff-05.

Cause
-----

Hold before any repair, after the tree, in every scene (run 30):

::

  Hold misses at the tree, before repair (all scenes, 5510 ends under the margin, ...)
    SRAM input              363 misses  worst   -55.7  total    -7079.4
    flop D                  149 misses  worst   -39.1  total    -3387.6
    scan input              670 misses  worst   -24.1  total    -1909.1

The scan inputs, sorted by where the launch and capture clock paths part:

.. list-table::
   :header-rows: 1

   * - Common point of the clock paths
     - Scan inputs, run 30
     - Misses
     - Under 10 ps
     - Scan inputs, run 50
     - Misses
   * - Same leaf net
     - 4,121
     - 0
     - 14
     - 10,752
     - 0
   * - 1 or 2 levels up
     - 1,980
     - 8
     - 264
     - 716
     - 0
   * - 3 or more levels up, through a clock gate
     - 5,385
     - 642
     - 4,076
     - 65
     - 2
   * - 3 or more levels up, no gate between
     - 44
     - 6
     - 36
     - 0
     - 0
   * - Launch not found (first flop after a port)
     - 19
     - 14
     - 16
     - 16
     - 2

Neighbours on a chain under one leaf never missed. The chains were stitched
in height bands before the tree existed, so more than half of the
neighbours sat under different gates, and the skew and clock-path OCV between those
branches outweighed a direct QN-to-SI path at FF. The SRAM inputs need about
50 ps of hold of their own and were padded with strings of BUFx2 and BUFx4.

Fixes
-----

- After the tree, ``flow/scan_restitch.tcl`` stitches the chains again in
  the order of a walk down each clock tree, cut into 15 chains of 764 or 765
  flops on ``clk`` and chain 15 (87 flops) on ``pclk``. 10,752 of 11,533
  neighbours now share a leaf net (93.2%). No chain ends on a synchronizer,
  and the scan shift simulation passes through all 16 chains on the final
  netlist.
- Hold is padded with the kit's delay cells HB1 to HB4 (``HOLD_DELAY_CELLS``
  in ``flow/config.mk``). They are freed for the setup repair too, because
  run 44 showed that it pads hold itself (1,238 BUFx2 and BUFx4).
- The hold repair pads only the ends under its margin (run 37: 2,296 cells
  against 3,571 after the global route).
- The global route's repair runs in ``flow/route_repair.tcl``, so that it
  uses the delay cells and reports hold before and after.
- The routed ECO reads the constraints on extracted wires and takes hold to
  13.5 ps and setup to 50 ps. Read before the extraction, the port budgets
  took a register 5.6 ps early at FF as their reference, and the input ports
  read hold that much better than sign-off (run 48: +12.5 in the flow, +8.5
  at sign-off).
- The buffer trees of ``test_mode`` and ``scan_en`` keep their cells. Run 45
  failed sign-off on a test_mode buffer that the setup repair had sized down
  to HB1 (387 ps of slew against 320).

Skew
----

Spread of the latest clock arrival over the 11,464 ``clk`` registers at SS,
from ``4_clock_tree.rpt``, ``5_clock_tree.rpt`` and ``make signoff-clocks``:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 30 (ps)
     - Run 50 (ps)
   * - The tree builder's tree
     - 20.0
     - 20.0
   * - SRAM clock buffers hung on the tree
     - 40.6
     - 40.6
   * - Their branch drivers swapped to BUFx12f
     - 26.5
     - 26.5
   * - Repair and legalization
     - 26.6
     - 26.5
   * - Global route wires
     - 53.4
     - 50.4
   * - The tree evened out on the global route
     -
     - 37.3
   * - Final, extracted, SS and FF
     - 40.0 and 31.8
     - 36.8 and 27.3

The SRAM clock buffers load the branches they hang on and make the
registers behind them about 20 ps late, and the branch-driver swap takes
back most of it. The larger step comes with real wires: the builder's
estimate leaves the long gated branches, whose gates sit up to 100 um from
their leaves, about 25 ps late on the global route. The 13.7 ps of run 7
(grt-01) is ``report_clock_skew``'s own figure on an earlier tree, and the
builder's tree measures 20.0 ps here. The layout tool's repair of a standing
tree (``tools/clock_tree.tcl``) now evens the tree out on the global route's
wires before the repairs. Tried and dropped:

- clock gates moved to the centre of their registers (run 31, 63.8 ps on the
  global route against 48.4 without, run 35);
- tree buffers at most 40 um apart (run 34, 57.7 ps);
- the SRAM buffer placed at its branch driver with no swap (run 40, 53.1 ps);
- the clock-wire estimate taken from M4 and M5 (run 33, identical to run 31,
  so the estimate does not reach the tree builder);
- the same tree repair again on the routed design in the ECO (run 43, no
  round kept).

Layout runs
-----------

Each run changed what the one before it left open. Hold cells are counted at
the end of the run, hold and setup are the flow's extracted figures unless
sign-off is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - 31
     - chains restitched, delay cells for hold, gates moved, M4/M5 clock
       wire estimate
     - 2,450 cells after the tree (6,631 before), 3,496 after the global
       route; skew 63.8 ps on the global route
   * - 32
     - the global route's repair in the flow's own hook
     - sign-off on slack and clocks only: setup +52.4 ps, hold +9.6 ps
   * - 33
     - run 31 without the wire estimate
     - identical to run 31, estimate dropped
   * - 34
     - tree buffers at most 40 um apart
     - 3,222 cells after the tree, skew 57.7 ps, dropped
   * - 35
     - clock gates left where placement put them
     - 2,091 cells after the tree, skew 48.4 ps, kept
   * - 36
     - no setup repair on the global route
     - setup +37.3 ps, loop +43.0 ps, dropped
   * - 37
     - hold repair of missed ends only
     - 2,296 cells after the global route against 3,571
   * - 38
     - setup repair on the global route again
     - 2,308 cells, setup +38.4 ps
   * - 39
     - setup margin of 20 ps before the ECO
     - setup +34.1 ps, dropped
   * - 40
     - SRAM clock buffer at its branch driver, no swap
     - skew 53.1 ps, 2,812 cells, dropped
   * - 41
     - ECO aimed at 50 ps setup and 12 ps hold
     - setup +51.3 ps, hold +11.9 ps
   * - 42
     - tree evened out on the global route
     - skew 49.4 to 37.1 ps, 2,213 cells, setup +50.4 ps
   * - 43
     - the same in the routed ECO
     - no round kept, dropped
   * - 44
     - a first hold pass with HB3 and HB4 only
     - no change, which showed the setup repair padding hold itself
   * - 45
     - delay cells freed for the setup repair
     - 1,609 cells; signoff-04 failed on electrical, hold +9.5 ps
   * - 46
     - test control trees kept, nets included
     - 25 slew violations on the ``scan_en`` tree, nets freed again
   * - 47
     - ECO hold margin 14 ps
     - 2,341 cells
   * - 48
     - ECO hold margin 13 ps
     - 1,855 cells, sign-off hold +8.5 ps at an input port
   * - 49
     - constraints read on extracted wires in the ECO
     - 1,862 cells, sign-off hold +9.9 ps
   * - 50
     - hold margin 5 ps before the ECO, 13.5 ps in it
     - 1,837 cells, sign-off hold +10.6 ps (signoff-05)
   * - 51
     - hold margin 10 ps before the ECO, 13.5 ps in it
     - 2,056 cells, dropped

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03, run 29
     - signoff-05, run 50
   * - Hold cells (HB delay cells and repair buffers)
     - 8,148 (6,603 BUFx2, 1,544 BUFx4, 1 BUFx3)
     - 1,837 (1,402 HB1, 140 HB2, 98 HB3, 162 HB4, 35 buffers)
   * - of them after the tree, on the global route, in the ECO
     - 6,631, 1,517, 0
     - 818, 46, 973
   * - Hold WNS at FF, func and shift
     - +6.6 ps, +6.6 ps
     - +10.6 ps, +10.6 ps
   * - Hold TNS at FF, func and shift
     - 0, 0
     - 0, 0
   * - Setup WNS at SS
     - +46.3 ps
     - +56.4 ps
   * - clk insertion at SS, min, mean and max
     - 307.1, 322.7, 347.1 ps
     - 293.1, 312.9, 329.9 ps
   * - clk insertion at FF, min, mean and max
     - 181.7, 194.2, 213.5 ps
     - 177.3, 191.1, 204.7 ps
   * - Sign-off clock skew and port skew
     - 40.9 ps, 25.2 ps
     - 36.1 ps, 15.8 ps
   * - Placed cells
     - 54,419
     - 47,896
   * - Workload power
     - 92.4 mW
     - 92.2 mW
   * - Histogram loop slack (flow)
     - +110.3 ps
     - +102.3 ps
   * - SLVT share
     - 6.09%
     - 8.28%

The aim of fewer than 2,000 hold cells and +10 ps of hold at FF is met. The
ECO adds about half of the cells: a margin of 13.5 ps on extracted wires
costs about 500 more cells than one of 12 ps (run 45, 1,609 cells and +9.5 ps
at sign-off), and a margin of 10 ps on estimated wires before it about 220
more (run 51, 2,056 cells).

Not checked here: figures through an SRAM rest on its typical-only view
with the 10% derate.
