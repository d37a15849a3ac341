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
