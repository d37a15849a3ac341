power-02: logic power recovery of the compact strip
===================================================

Run 81 (``tone_engine_compact_b``, signed off in signoff-13) draws 58.30 mW
in the workload's streaming window (42,157 ns). The SRAMs take 43.55 mW and
the logic 14.75 mW. The third layout of the compact strip is to lower the
logic's share with a leaner tree below the register file's branches and a
power recovery in the routed ECO. Every power figure here is from
sign-off's power check at TT, read from the instance table of the run that
signed the layout off (signoff-13 for run 81, signoff-12 for run 74).

Split of run 81
---------------

We split the logic power by instance. A layout session reads the final
database with its extracted SPEF, in function and shift mode at both
corners, and writes one row for every standard cell: its class, its worst
setup slack, the clock that reaches it and the next weaker master of the
same function and threshold (``scripts/logic_power_split.tcl``). The join
with sign-off's instance table is ``scripts/logic_power_split.py``. Clock
cells are classed by where they stand in the tree with the kinds of
``scripts/cell_area_split.py``, hold cells as ``scripts/hold_cells.py``
counts them, repair cells by the names that the layout gives them, and the
rest by cell type.

Three checks hold on both runs:

- the classes add to sign-off's power less the macros, within 0.01 mW,
- the clock, register and combinational classes equal sign-off's own
  ``clock_power_mw``, ``sequential_power_mw`` and
  ``combinational_power_mw``,
- the hold cells equal the count of ``scripts/hold_cells.py`` on the same
  DEF (1,450 and 1,661).

::

    Sign-off (report.json): power less macros 14.748 mW, here 14.748 mW
    Sign-off clock_power_mw 4.369, clock cells here 4.369
    Sign-off sequential_power_mw 5.739, register cells here 5.739
    Sign-off combinational_power_mw 4.639, combinational cells here 4.639
    Hold cells: 1450, as hold_cells.py counts them in .../compact_b/.../6_final.def

The bad case (``make logic-power-split-bad``) drops the first logic
instance from run 81's power table, and the split stops on it:

::

    FAIL logic power: 1 cells not in the power table, first _045299_
    logic power split failed as it should

By class
~~~~~~~~

.. list-table:: Logic power in the window by class (mW)
   :header-rows: 1

   * - Class
     - Run 74 cells
     - Run 74
     - Run 81 cells
     - Run 81
   * - Clock, main tree
     - 174
     - 1.948
     - 92
     - 0.823
   * - Clock, feeder and SRAM clock buffers
     - 15
     - 0.189
     - 15
     - 0.195
   * - Clock, branch buffers
     - 
     - 
     - 8
     - 0.105
   * - Clock, trees below the branches
     - 
     - 
     - 126
     - 1.243
   * - Clock, register file active gates and copies
     - 8
     - 0.008
     - 32
     - 0.041
   * - Clock, register file shadow gates
     - 399
     - 0.252
     - 399
     - 0.226
   * - Clock, other gates
     - 78
     - 0.609
     - 78
     - 0.609
   * - Clock, trees below the gate copies
     - 
     - 
     - 120
     - 0.001
   * - Clock, trees below other gates
     - 241
     - 1.093
     - 174
     - 1.112
   * - Clock, ``pclk`` tree
     - 22
     - 0.018
     - 23
     - 0.015
   * - **Clock cells**
     - 937
     - 4.118
     - 1,067
     - 4.369
   * - Registers on gated clocks
     - 11,010
     - 4.933
     - 11,010
     - 4.918
   * - Registers on free-running clocks
     - 672
     - 0.821
     - 672
     - 0.821
   * - **Registers**
     - 11,682
     - 5.754
     - 11,682
     - 5.739
   * - Hold cells
     - 1,661
     - 0.094
     - 1,450
     - 0.127
   * - Repair cells (``rebuffer``, ``remap``, ``load_slew``, ``input``, ``output``)
     - 2,303
     - 0.680
     - 2,049
     - 0.660
   * - Scan enable tree
     - 812
     - 0.003
     - 818
     - 0.003
   * - Other logic
     - 30,321
     - 3.868
     - 30,244
     - 3.849
   * - **Logic**
     - 47,716
     - 14.517
     - 47,310
     - 14.748

In run 81 the registers draw 39% of the logic power, the clock cells 30%
and the combinational cells 31%. Nearly all register power (4.870 of 5.739
mW) is internal, and 11,010 of the 11,682 registers sit on gated clocks.
Of the other logic, the full adders draw 0.981 mW, the inverters 0.785,
OA332 0.392 and AO332 0.280 mW. The hold cells include every kit delay cell,
wherever the repairs placed it (233 of them are named ``rebuffer``).

Against run 74
~~~~~~~~~~~~~~

Run 74 has no branches, and its main tree drives the same gates and
free-running flops that run 81 reaches through its main tree, branch
buffers and the trees below them:

- The ungated tree from the feeder down draws 2.171 mW in run 81 (0.823 in
  the main tree, 0.105 in the branch buffers and 1.243 below them) against
  1.948 mW in run 74, so the branches cost 0.223 mW.
- The active gates and their 24 copies draw 0.033 mW more, and the trees
  below the copies 0.001 mW.
- The shadow gates draw 0.026 mW less and the trees below other gates
  0.019 mW more.

In all the clock cells draw 0.251 mW more, and the logic 0.231 mW more
(14.748 against 14.517 mW). The hold cells draw 0.033 mW more with fewer
cells (1,450 against 1,661). Registers, repair cells and the rest of the
logic each change by 0.020 mW or less.

``scripts/cell_area_split.py`` sums the same tables to 3.987 and 4.235 mW of
clock cells, 0.131 and 0.134 mW under sign-off's clock power. Its kinds take
the ten SRAM clock buffers (``u_*_macro_clock_buffer``) for logic, because
their names do not start with ``clk``. The split here puts them with the
feeder, and the ``pclk`` tree on a line of its own.

Combinational cells by slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell's slack is the worst ``slack_max`` over its output pins in all four
scenes. Run 81's worst setup is 55.2 ps at SS and 269.3 ps at FF, both in
function mode, and shift mode keeps over 1,600 ps. Below 269 ps the slack
of a cell is therefore the slow corner's. Every
timed combinational cell thus keeps 55 ps today, and the 55 ps limit
leaves out only the untimed cells (the ``scan_en`` tree, the tie cells and
six others).

.. list-table:: Run 81's combinational cells by worst setup slack (mW)
   :header-rows: 1

   * - Cells
     - Count
     - Power
   * - Untimed
     - 1,372
     - 0.003
   * - Under 55 ps
     - 0
     - 0
   * - 55 ps and over, with a weaker master, LVT
     - 1,941
     - 0.659
   * - 55 ps and over, with a weaker master, SLVT
     - 338
     - 0.086
   * - 55 ps and over, smallest size already, LVT
     - 29,504
     - 3.486
   * - 55 ps and over, smallest size already, SLVT
     - 1,406
     - 0.405

84% of the combinational power over 55 ps is in cells with no smaller
master that synthesis and the layout may use. OA222x2, OA332x1, FAx1,
INVx1, AND2x2 and OR2x2 are the smallest of their functions once the
``*xp*`` and ``*x1p*`` masters are barred. A weaker master must be
equivalent to the cell by the timer's ``sta::equiv_cells`` and have the
same threshold, and among equal drives the same suffix is taken (BUFx16f
goes to BUFx12f).

Estimate of the moves
~~~~~~~~~~~~~~~~~~~~~

We estimate what each move would save on the cells over 55 ps, from the TT
Liberty files of the kit and sign-off's activity:

- Internal power is scaled by the ratio of the two masters' internal
  energy per transition. The energy is read from each arc's table at the
  instance's own input slew and output load, as the layout session reports
  them at SS, and each arc is weighted by the rate of its input pin.
- Switching power falls by half the supply squared, times the change of
  each input pin's capacitance, times that pin's rate. This power is booked
  to the drivers of those pins in sign-off's table.
- Leakage is scaled by the ratio of the masters' leakage without a state
  condition (the mean over the states where a cell has none).

.. list-table:: Run 81, estimated saving over 55 ps (mW)
   :header-rows: 1

   * - Move
     - Cells
     - Power now
     - Internal
     - Switching
     - Leakage
     - Saved
   * - One size down
     - 2,279
     - 0.745
     - 0.042
     - -0.001
     - 0.003
     - 0.044
   * - SLVT to LVT at the same size
     - 1,744
     - 0.492
     - 0.049
     - 0.007
     - 0.017
     - 0.073
   * - Both, where a cell allows
     - 3,685
     - 1.150
     - 0.088
     - 0.006
     - 0.018
     - 0.113

Sizing down raises the switching power slightly, because XOR2x1 and
XNOR2x1 have larger inputs than their x2 masters. The saving lies mostly
near the margin:

.. list-table:: Run 81, cells with a move, by worst setup slack (mW)
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Power now
     - Saved by both moves
   * - 55 to 75
     - 690
     - 0.214
     - 0.038
   * - 75 to 105
     - 589
     - 0.254
     - 0.027
   * - 105 to 155
     - 921
     - 0.190
     - 0.021
   * - 155 to 255
     - 600
     - 0.290
     - 0.015
   * - 255 and over
     - 885
     - 0.202
     - 0.011

Run 74 gives 0.055 mW for one size down, 0.061 mW for SLVT to LVT and 0.111
mW for both, on 3,948 cells.

What the estimate leaves out:

- Timing. A move uses slack, and a cell that falls under the margin will
  not be moved; nothing here tells how many would.
- The slower output transition of a weaker or LVT cell, which raises the
  internal power of its loads.
- The difference between the flow's extraction, from which the loads are
  taken, and sign-off's own at TT, and the slews at SS in place of TT.

Commands
~~~~~~~~

Each layout session took about 25 s and the join about 12 s, at 4 threads.

::

    make logic-power-split              # run 81, into build/compact_b/power_split
    make logic-power-split-bad
    make logic-power-split COMPACT=1    # run 74, into build/compact/power_split
    python3 scripts/cell_area_split.py $FLOW_HOME/platforms/asap7/lef \
      build/compact/layout/results/asap7/tone_engine/base/6_final.def:build/compact/signoff/full/power/instances.tsv \
      build/compact_b/layout/results/asap7/tone_engine/base/6_final.def:build/compact_b/signoff/full/power/instances.tsv

Aim
---

The aim is derived from the split, share by share, before any layout:

- The free-running tree from the feeder down draws 0.223 mW more in run 81
  than in run 74. A tree below the branches as lean as run 74's part of the
  main tree gives that back, so the share is 0.22 mW.
- The moves over 55 ps are estimated at 0.113 mW. The recovery keeps
  60 ps, not 55, and the cells between 55 and 60 ps hold about 0.01 mW of
  it, so the share is 0.10 mW.
- The registers are not sized, and the hold cells, the gate copies and
  the rest of the logic are taken as they are in run 81.

That gives 14.748 - 0.22 - 0.10 = 14.43 mW, inside the 14.25 to 14.50 mW
that the plan leaves for it. The locked goal stays 14.50 mW.

The flow's estimate against sign-off's
--------------------------------------

Trees are ranked with the flow's own estimate (``make tree-power``,
``scripts/tree_power.tcl``). It reads one stage in the function mode alone
at SS, gives every clock gate's enable and gated clock the rates of run 81's
workload (sign-off's activity table of signoff-13), and writes a table by
instance that ``scripts/cell_area_split.py`` sums by clock kind. On run 81:

.. list-table:: Run 81's clock cells, flow estimate against sign-off (mW)
   :header-rows: 1

   * - Kind
     - Global route, default rates
     - Global route, workload rates
     - Final, extracted, workload rates
     - Sign-off (TT)
   * - Branch buffers and the trees below them
     - 1.086
     - 1.086
     - 1.062
     - 1.348
   * - Main tree
     - 0.686
     - 0.686
     - 0.657
     - 0.823
   * - Shadow gates
     - 1.506
     - 0.384
     - 0.383
     - 0.226
   * - Trees below the gate copies
     - 1.036
     - 0.007
     - 0.007
     - 0.001
   * - All clock cells
     - 6.518
     - 3.810
     - 3.694
     - 4.235

With default rates the gated nets toggle at 10% of the clock, which is
where the 6.5 mW of the estimate comes from. With the workload's rates the
estimate stands 0.4 to 0.5 mW under sign-off's figure, mostly on the
free-running nets (the flow's SS libraries against sign-off's TT ones), so
trees are compared by their differences against run 81 at the same stage,
and the final figure is sign-off's. The kinds of ``cell_area_split.py``
leave the ten SRAM clock buffers with the logic, so its 4.235 mW stands
under sign-off's own clock figure of 4.369 mW.

Trees at global route
---------------------

Each tree went through the clock tree to global route at 8 threads
(``make global-route COMPACT=c COMPACT_TRIAL=N``) and was judged against
run 81 at the same stage: the estimate above, every end under 13.5 ps in
both modes (``make hold-ends``), the copy paths (``make copy-paths``),
setup at SS, the loop (``make loop-slack`` on the global route's wires), the
register clock spread and the edges over the derated capacity. The hook
that builds the trees is ``flow/register_file_branches.tcl``.

- Trial 1 (run 82) moved every gate of a group 60% of the way to its
  branch and left the tree below it to the builder. The builder put 139
  buffers below the branches, against 126 in run 81, because it aims its
  leaves at 32.6 ps of slew and a gate's clock pin is 2.27 fF. Pulling the
  gates in saves nothing while the builder builds below the branch.
- Trial 2 (run 83) had each branch, sized up to a BUFx16f, drive its 70
  gates with no buffer between and its net kept from the builder. Curve 5's
  branch net read 348 ps of slew at the tree and the tree's skew rose to
  79 ps; 2,154 copy paths fell under the margin.
- Trial 4 (run 86) hung the gates under three BUFx8 leaves a curve, each
  over a cluster of at most 24 gates, with branch and leaf nets kept. The
  active flops, a tree lower behind their gates, came 46.7 ps after their
  shadows at the median and 2,079 copy paths fell under the margin.
- Trial 5 (run 87) left the active gates and copies on the branch net, a
  level above the shadows' leaves. The copy paths recovered (66 under the
  margin), but the pulled shadow gates now sat up to 30 um from their flops,
  and the builder's tree over the kept branches came out with 101 ps of
  skew.
- Trial 6 (run 88) left the branch net to the builder, with the leaves and
  active gates as its sinks. The tree balanced (spread 47.6 ps), but the
  builder added 33 buffers to the main tree and the estimate came out level
  with run 81.
- Trial 7 (run 89) is trial 5 with the gates left at their flops, so the
  shadows' gated nets stay short. The copy paths and every other class of
  end came out at or under run 81's counts, with the lowest estimate.
- Trial 8 (run 90) is trial 6 with the gates left at their flops, to see
  whether the builder balances the unpulled leaves better. It did not: the
  active flops came 32.9 ps after their shadows.

.. list-table:: Trees at global route, FF unless named (estimate at SS with the workload's gate rates)
   :header-rows: 1

   * - 
     - Run 81
     - Trial 1, run 82
     - Trial 2, run 83
     - Trial 4, run 86
     - Trial 5, run 87
     - Trial 6, run 88
     - Trial 7, run 89 (kept)
     - Trial 8, run 90
   * - Gates pulled in; nets below the branch
     - no; builder's
     - yes; builder's
     - yes; kept, no leaf
     - yes; kept
     - yes; kept
     - yes; branch open, leaves kept
     - no; kept
     - no; branch open, leaves kept
   * - Clock cells (estimate, mW)
     - 1,057 (3.810)
     - 1,084 (3.851)
     - 916 (3.586)
     - 935 (3.532)
     - 966 (3.564)
     - 1,005 (3.803)
     - 962 (3.528)
     - 972 (3.575)
   * - Branch buffers, leaves and trees below them (mW)
     - 1.086
     - 1.127
     - 0.611
     - 0.695
     - 0.757
     - 0.833
     - 0.715
     - 0.782
   * - Main tree (mW)
     - 0.686
     - 0.742
     - 0.691
     - 0.704
     - 0.746
     - 0.793
     - 0.808
     - 0.742
   * - Tree skew at the builder (ps)
     - 21.2
     - 15.3
     - 79.1
     - 59.1
     - 101.3
     - 40.5
     - 90.4
     - 32.6
   * - Register clock spread at SS, 5% to 95% (all), ps
     - 18.3 (52.0)
     - 14.5 (49.3)
     - 56.0 (106.6)
     - 53.3 (75.3)
     - 89.4 (120.0)
     - 30.3 (47.6)
     - 92.4 (108.7)
     - 27.4 (62.2)
   * - Copy paths under 13.5 ps; skew and credit medians (ps)
     - 50; 26.5, 19.8
     - 82; 28.5, 21.0
     - 2,154; 55.0, 23.2
     - 2,079; 46.7, 24.7
     - 66; 4.9, 20.4
     - 229; 26.6, 18.3
     - 52; 4.9, 20.3
     - 1,205; 32.9, 19.0
   * - Ends under 13.5 ps, function / shift
     - 651 / 652
     - 704 / 705
     - 2,836 / 2,837
     - 2,740 / 2,741
     - 731 / 732
     - 926 / 927
     - 608 / 609
     - 2,025 / 2,026
   * - Setup at SS (ps)
     - +24.8
     - +25.0
     - +20.2
     - +36.6
     - +23.5
     - +33.7
     - +17.9
     - +23.2
   * - Loop on the global route's wires (ps)
     - +87.8
     - +80.8
     - +127.5
     - +119.6
     - +90.6
     - +118.4
     - +76.0
     - +69.5
   * - Edges over the derated capacity (physical)
     - 24 (0)
     - 32 (0)
     - 24 (0)
     - 25 (0)
     - 28 (0)
     - 29 (0)
     - 23 (0)
     - 26 (0)

Trial 3 kept run 81's tree and is the recovery's trial, below. Seven trees
went to global route where the plan asked for one or two: trials 1, 2 and 4
each failed on a cause that the run showed (the builder's slew aim, a
branch net's slew, the active flops a level late), and trials 6 and 8 tried
the builder's balance against the kept nets of trials 5 and 7. The spread
of 92 ps in trial 7 is the register file's: its shadows arrive about 25 ps
after the other registers and its active flops about 40 ps before them
(arrival medians at global route), which the hold repairs and the port
budgets absorb, as the routed figures below show.

Leaf buffers of curves 3, 4 and 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the picture of run 89 the leaves of curve 5 stand in a column at the
curve's right edge, next to its branch. We read every leaf in 4_cts.odb and
6_final.odb with ``make leaf-positions COMPACT=c`` (scripts/leaf_positions.tcl,
with the leaf nets' routed length and the gates' clock arrival at SS on
6_final.spef; run 81's layout, which has no leaves, is its bad case in
``make leaf-positions-bad``), and replayed the
tree stage from 3_place.odb outside the build folder, which ended on the
positions of 4_1_cts.odb exactly. The hook put every leaf at the mean
position of its gates as they stood after placement, with the clusters
taken by position, not in name order. The tree builder then moved 398 of
the 399 shadow gates, which are not dont-touch, onto their own flops, and
legalized the kept leaves by 0.8 um at most. No later step moved a leaf or
a gate. After placement 64 of curve 5's 65 gates stood between x = 58 and
70 um, so each cluster was a band of that column, and once the gates had
moved every cluster spread over both halves of the curve. Curve 3 shows the
same fault, while curve 4's leaves stand within 6 um of their gates' centre.
The matrix and window branches drive their gates directly. The released
layout stays as it is. A layout that keeps the builder's tree below each
branch gets no such leaves, because the builder places its buffers where it
puts the gates (in run 81 those below curve 5's branch stand within 3.4 um
of their gates' centre). Its branch buffers are placed by the same rule
before the tree, though, and in run 81 curve 5's branch stands 23.5 um from
its shadow gates' centre and curve 3's 22.8 um.

.. list-table:: Run 89's leaves by curve, ranges over the leaves (Manhattan distances between cell origins)
   :header-rows: 1

   * - Curves
     - Leaf to its gates' centre (um)
     - Farthest gate from the leaf (um)
     - Gates moved by the builder, mean (um)
     - Leaf net routed (um)
     - Arrival spread at the gates, SS (ps)
   * - 0, 1 and 2
     - 1.1 to 6.7
     - 14.9 to 46.8
     - 3.9 to 7.7
     - 52.3 to 89.5
     - 3.4 to 7.4
   * - 3
     - 20.7 to 27.1
     - 40.8 to 53.4
     - 21.1 to 27.6
     - 93.3 to 128.7
     - 10.5 to 15.9
   * - 4
     - 1.6 to 5.8
     - 20.0 to 26.0
     - 4.4 to 7.6
     - 45.2 to 77.4
     - 3.9 to 11.2
   * - 5
     - 21.3 to 28.1
     - 42.3 to 43.8
     - 22.9 to 28.8
     - 61.8 to 76.8
     - 8.3 to 9.3

The recovery
------------

The split puts the recoverable power in cells whose paths already keep
55 ps on the routed design, and the repairs before routing work to 0 ps
(run 81 stood at +24.8 ps at global route). A recovery before routing would
find few cells over the ECO's margin, and those the ECO would size up again
if the route took them under it. The recovery therefore runs once, in the
routed ECO (``flow/power_recovery.tcl``, called from ``flow/eco.tcl``), on
extracted wires, after the setup repair and before the hold repair, with
the count registers at the loop's setup target:

- a pass swaps every candidate one step (SLVT to LVT at its size, else the
  next lower drive of the same function and threshold), then puts back
  every swapped cell whose worst setup slack fell under 60 ps or whose
  output net went over 250 ps of slew; four passes;
- a step must not raise any input pin's capacitance;
- registers and clock gates, clock nets, the kit's delay cells and the hold
  repair's buffers, dont-touch cells (the ``scan_en`` tree, the branches and
  leaves) and cells with no timed path are left alone.

Trial 3 (run 84, then run 85) took it to the routed layout on run 81's own
tree, and showed three faults that the stage now avoids:

- Without the rule on input capacitance, an XNOR2x2 went to XNOR2x1, whose
  inputs take 1.43 fF against 0.90. It slowed a product path of the colour
  matrix that does not pass through it from +56.6 to +30.0 ps (run 84).
- Routing the changed cells' 5,111 nets again took setup from +55.8 to
  +43.4 ps and hold from 13.5 to 8.0 ps on the flow's extraction, and two
  changed cells from over 58 ps to 54.0 and 54.8 ps (run 85). The margin
  went from 58 to 60 ps, and the ECO now repairs again while setup or hold
  is under its margin after the route, three rounds at most
  (``ECO_ROUNDS``).
- A later repair sized two recovered cells up again, and the change table
  named masters that the layout no longer held. The table now lists the
  cells as the recovery left them, and counts the others.

In run 89 the recovery changed 2,039 cells over four passes (1,826, 612,
285 and 153 kept of 2,601, 1,039, 594 and 306 swapped). It left alone
26,626 cells with no weaker master, 2,837 under the margin, 12,192
registers and clock gates, 851 dont-touch cells, 849 hold cells, 431 cells
on clock nets and 3 with no timed path. The ECO's first round routed 5,323
nets again and ended at +53.8 ps of setup and 12.2 ps of hold; its second
routed 38 and ended at +55.4 and 13.6 ps, with no DRC marker.

Routing and sign-off
--------------------

Trials 3, 6, 7 and 8 were routed with the ECO and the recovery, and each
took a partial sign-off (``signoff run signoff/tone_engine_compact_c.toml
-D build=compact_c_trialN --only power,slack,clocks``, or ``--only power``
for trial 3). Power in the window at TT, mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Logic
     - Clock
     - Registers
     - Combinational
     - Setup SS, hold FF (ps)
     - Port skew func SS (ps)
   * - Run 81
     - 14.748
     - 4.369
     - 5.739
     - 4.639
     - +62.2, +11.4
     - 31.4
   * - Trial 3, run 85 (run 81's tree, recovery)
     - 14.711
     - 4.366
     - 5.734
     - 4.610
     - not read
     - not read
   * - Trial 6, run 88
     - 14.644
     - 4.302
     - 5.739
     - 4.603
     - +62.2, +12.5
     - 10.4
   * - Trial 7, run 89
     - 14.472
     - 4.087
     - 5.756
     - 4.630
     - +60.9, +10.7
     - 25.0
   * - Trial 8, run 90
     - 14.517
     - 4.138
     - 5.752
     - 4.628
     - +61.1, +12.1
     - 26.3

Run 85 gives the recovery's own share on run 81's tree: 0.037 mW, a third
of the 0.10 mW that the aim took from the estimate. The estimate on run 89's
table still finds 0.083 mW in cells over 55 ps, 0.053 of it between 55 and
75 ps, where the recovery's 60 ps and the slew guard stop it. The tree gives
the rest: run 89's clock cells draw 0.28 mW less than run 81's. The
branches, their leaves and the builder's buffers below them draw 0.882 mW
against 1.348, and the main tree 0.970 against 0.823 mW, because the
builder delays the other sinks to meet the kept branches.

Run 89 was kept and rebuilt in ``build/compact_c`` with the kept settings
(``make final COMPACT=c``); its final DEF came out byte for byte. Sign-off
is in signoff-14 (SIGNOFF PASS, 8 of 8 goals).

Against runs 74 and 81
----------------------

Sign-off figures unless noted; run 74 from signoff-12, run 81 from
signoff-13, run 89 from signoff-14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 74
     - Run 81
     - Run 89
   * - Logic power in the window: clock tree, registers, combinational,
       leakage; total
     - 4.12, 5.75, 4.65, 1.39; 14.52 mW
     - 4.37, 5.74, 4.64, 1.39; 14.75 mW
     - 4.09, 5.76, 4.63, 1.38; 14.47 mW
   * - Hold FF, function and shift
     - +8.8, +8.8 ps
     - +11.4, +11.4 ps
     - +10.7, +10.7 ps
   * - Setup SS, function
     - +60.3 ps
     - +62.2 ps
     - +60.9 ps
   * - Histogram loop, global route and final (flow's wires)
     - +63.5, +64.0 ps
     - +87.8, +116.1 ps
     - +76.0, +97.8 ps
   * - Hold cells: register file, scan, SRAM, pixel input, other
       registers, output ports, behind logic
     - 1,661: 858, 163, 287, 100, 59, 42, 152
     - 1,450: 57, 454, 361, 136, 125, 50, 267
     - 1,474: 18, 555, 416, 131, 114, 41, 199
   * - Standard-cell area
     - 8,544.1 um2
     - 8,518.9 um2
     - 8,485.0 um2
   * - Clock cells (``make cell-area``)
     - 927, 274.7 um2
     - 1,057, 294.9 um2
     - 962, 274.3 um2
   * - Cells changed by the recovery: SLVT to LVT, sized down, both
     - none
     - none
     - 362, 1,639, 38 (2,039)
   * - Port skew, function SS (sign-off)
     - 12.0 ps
     - 31.4 ps
     - 25.0 ps
   * - Register clock spread SS (own script)
     - 35.0 ps
     - 51.6 ps
     - 101.2 ps
   * - SLVT share
     - 3.42%
     - 4.23%
     - 2.37%
   * - IR drop VDD, VSS
     - 0.45%, 0.44%
     - 0.35%, 0.44%
     - 0.39%, 0.44%
   * - Wire length
     - 433,924 um
     - 437,510 um
     - 438,422 um
   * - Edges over the derated capacity at global route (physical)
     - 18 (0)
     - 24 (0)
     - 23 (0)

What failed or stays open
-------------------------

- The aim of 14.43 mW is missed by 0.04 mW (14.47). The recovery gave
  0.037 mW where the aim took 0.10 from the estimate.
- Hold cells 1,474 against run 81's 1,450 (target at most 1,450); the
  scan inputs took 555 against 454. The register file's copies take 18,
  well under the 430 allowed.
- Hold at sign-off is +10.7 ps, over the locked +10 but under run 81's
  +11.4, at ``u_frame_tags.token[1]`` behind ``s_axis_pix_tuser``, a class
  that keeps the clock's 10 ps of hold uncertainty in the ECO.
- The register clock spread doubled to 101.2 ps, and the builder's own
  skew at the tree reads 90.4 ps: the kept branches leave the shadows late
  and the active flops early, and the builder does not balance the time
  behind them as it does below an open branch (trial 6 kept the spread at
  47.6 ps at global route but saved no power). Port skew stays within its
  bound.
- The main tree grew from 92 to 119 cells (0.15 mW), delaying other sinks
  against the branches.
- Seven trees went to global route where the plan asked for one or two,
  and trials 3 and 6 to 8 were routed to read sign-off's power before one
  was kept.
- The recovery's three faults above were found on routed trials, not by
  a test of the stage alone.
- The estimate at global route ranked trial 4 lowest (3.532 mW) although
  it failed on the copy paths; power ranks only among trees that pass the
  hold and copy-path reports.
