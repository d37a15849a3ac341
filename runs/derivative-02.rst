derivative-02: the 2:1 derivative's respin
==========================================

``tone_engine_2to1_b`` is revision 3 synthesized whole, from release 1.0's
RTL with the patches of eco1, eco2 and lp1, and laid out anew in run 57's
slot with its pins and macro places. It takes tone_engine_lp's SRAM clock
gates, the compact strip's register-file branches (run 81), the third
layout's routed ECO with the power recovery (run 89) and fresh spare cells.

Reason and area before the layout
---------------------------------

Run 57, the derivative as released, clocks every SRAM pin in every cycle and
pads the curve knots' active copies with over two thousand hold cells. The
respin must bring the SRAMs under 48 mW in the streaming window and keep its
standard cells within the derivative's 8,588 um2 while it adds the SRAM
gates and the branches. This section gives run 57's power, hold cells and
area by class, and the area that the respin is estimated to take. Run 57's
figures are read on its final layout in ``build/2to1``, whose DEF is the
released one byte for byte.

Power in the window
~~~~~~~~~~~~~~~~~~~

The study configuration ``signoff/study/tone_engine_2to1_window.toml`` is
run 57's released configuration judged with the respin's locked limits,
which add the workload's streaming window (65,205 to 107,362 ns). Its power
check passed alone in 773 s, and the split by kind sets it beside the
released whole-run figures (``make power-split``)::

    mW                              full    power_window
    total                          91.52           98.13
    macro                          83.49           83.52
    macro clock pins               57.17           57.17
    macro other pins                1.31            1.35
    macro added                    25.00           25.00
    clock tree                      3.16            4.02
    registers                       3.08            6.20
    combinational                   1.80            4.38
    leakage                         1.38            1.37
    power_window: 20 of 20 macro clock pins toggle; ... 2.86 each

As on run 55 (power-01), all twenty SRAM clock pins toggle in every cycle at
2.86 mW each. They draw 57.17 of the window's 98.13 mW, and the SRAMs draw
83.52 mW against the respin's goal of 48 mW.

The logic power split (``make logic-power-split DERIVATIVE=2to1``, on the
study run's tables) adds to 14.608 mW, which is sign-off's total less the
SRAMs. Its clock, register and combinational cells equal sign-off's 4.023,
6.202 and 4.383 mW, and it counts the same 3,635 hold cells as
``scripts/hold_cells.py``. Runs 81 and 89 are from power-02.

.. list-table:: Power in the window by class (mW)
   :header-rows: 1

   * - Class
     - Run 57 cells
     - Run 57
     - Run 81
     - Run 89
   * - SRAMs (sign-off's ``macro_power_mw``)
     - 10
     - 83.523
     - 43.553
     - 43.553
   * - of which clock pins
     - 20 pins
     - 57.17
     - 17.16
     - 17.16
   * - Clock, main tree
     - 153
     - 1.888
     - 0.823
     - 0.970
   * - Clock, feeder and SRAM clock buffers
     - 13
     - 0.383
     - 0.195
     - 0.189
   * - Clock, branches, leaves and the trees below them
     - 
     - 
     - 1.348
     - 0.882
   * - Clock, register file active gates and copies
     - 8
     - 0.008
     - 0.041
     - 0.060
   * - Clock, register file shadow gates
     - 399
     - 0.210
     - 0.226
     - 0.306
   * - Clock, other gates
     - 58
     - 0.444
     - 0.609
     - 0.601
   * - Clock, trees below gates and gate copies
     - 190
     - 1.069
     - 1.113
     - 1.063
   * - Clock, ``pclk`` tree
     - 19
     - 0.020
     - 0.015
     - 0.017
   * - **Clock cells**
     - 840
     - 4.023
     - 4.369
     - 4.087
   * - Registers on gated clocks
     - 11,010
     - 5.325
     - 4.918
     - 4.934
   * - Registers on free-running clocks
     - 664
     - 0.804
     - 0.821
     - 0.822
   * - Spare flops
     - 54
     - 0.072
     - 
     - 
   * - **Registers**
     - 11,728
     - 6.202
     - 5.739
     - 5.756
   * - Hold cells
     - 3,635
     - 0.111
     - 0.127
     - 0.105
   * - Repair cells
     - 1,425
     - 0.441
     - 0.660
     - 0.611
   * - Scan enable tree
     - 813
     - 0.003
     - 0.003
     - 0.003
   * - Spare gates and ties
     - 324
     - 0.000
     - 
     - 
   * - Other logic
     - 29,882
     - 3.828
     - 3.849
     - 3.911
   * - **Combinational cells**
     - 36,079
     - 4.383
     - 4.639
     - 4.630
   * - **Logic**
     - 48,647
     - 14.608
     - 14.748
     - 14.472
   * - **Total** (sign-off's ``power_mw``)
     - 
     - 98.131
     - 58.30
     - 58.03
   * - Leakage, included above (sign-off), of which cells
     - 
     - 1.375, 0.086
     - 1.39, 0.103
     - 1.38, 0.091

Against the compact strip's layouts by class:

- The SRAMs are the whole difference that matters. lp1's gates and
  four-bank read took them from 83.8 to 43.6 mW on the strip, and the
  respin takes the same RTL.
- Run 57's clock cells draw less than either strip layout. Its main tree
  alone reaches the register file's gates (1.888 mW), where run 81 spends
  2.171 mW and run 89 1.852 mW on the main tree and the branches together.
  The ten SRAM clock buffers drive the macro pins directly and draw 0.353
  mW, against 0.134 mW in run 81, where they drive the SRAM gates. The
  twenty gates add about 0.16 mW to the other gates on the strip.
- The gated registers draw 0.40 mW more than on the strip. Revision 2
  clocks every stage-8 read register for each pixel, and lp1's gates on
  those registers saved 0.35 mW on the strip (power-01).
- The 54 spare flops sit on the free-running clock and draw 0.072 mW. The
  spare gates and ties draw nothing.
- Hold cells, repair cells and the other logic are within 0.22 mW of the
  strip's.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-classes DERIVATIVE=2to1`` ran on the final database and on the
routed database before the ECO (``HOLD_LAYOUT`` set to ``5_3_fillcell.odb``).
The classes are those of clock-01. A cell that reaches an SRAM pin counts as
SRAM, one that reaches only the register file's (or only the pixel input's)
D pins counts there, other register D pins count as other registers, and
every cell behind logic counts once as behind logic.

.. list-table:: Hold cells by what they reach
   :header-rows: 1

   * - Class
     - Run 57 before the ECO
     - Run 57
     - Run 81
     - Run 89
   * - Register file
     - 308
     - 2,128
     - 57
     - 18
   * - Scan inputs
     - 12
     - 430
     - 454
     - 555
   * - SRAM inputs
     - 481
     - 481
     - 361
     - 416
   * - Pixel input
     - 55
     - 75
     - 136
     - 131
   * - Other registers
     - 74
     - 242
     - 125
     - 114
   * - Output ports
     - 115
     - 115
     - 50
     - 41
   * - Behind logic
     - 163
     - 164
     - 267
     - 199
   * - All
     - 1,208
     - 3,635
     - 1,450
     - 1,474

The 3,635 of derivative-01 reconcile as follows:

- Before the ECO the layout holds 1,208 hold cells, the 922 of the tree's
  repair and the 286 of the global route's.
- The ECO inserted 2,425 and resized two input buffers (``input614``,
  ``input677``) from BUFx2 to HB1xp67, which count as hold cells: 2,427 more.
- Of the register file's 2,128, 2,121 pad the D pins of the curve knots'
  active copies and the other 7 pad shadow flops. Of the 2,121, 305 were in
  place before the ECO, so the ECO added 1,816 there. The 2,120 that
  derivative-01 gives as the ECO's share is the final layout's count, all
  stages together.

The split by target register comes from tracing each hold cell's loads in
the final DEF and in a DEF written from ``5_3_fillcell.odb``. That trace was
a one-off query, not a project script. The register file's 2,128 hold cells
are 2,106 HB1xp67 and 22 HB2xp67, 124.4 um2 in all, 0.0585 um2 each.

Standard-cell area
~~~~~~~~~~~~~~~~~~

``make cell-area DERIVATIVE=2to1`` splits run 57's 8,588.1 um2 (sign-off's
8,588.09) into the kinds of ``scripts/cell_area_split.py``::

  clock: feeder and macro buffers            16       3.4
  clock: main tree                          153      27.3
  clock: other gates                         59      33.5
  clock: register file active gates           8       5.2
  clock: register file shadow gates         399     116.7
  clock: under other gates                  195      47.3
  hold cells (routed ECO)                  3403     211.4
  logic                                   44036    8096.0
  spare cells                               378      47.2
  clock cells                               830     233.5
  all                                     48647    8588.1

In run 57 the tree's and the global route's hold repairs also name their
cells ``hold*``, so that kind holds all three stages. The table below moves
the 232 delay cells that the repairs named ``input``, ``output`` and
``rebuffer`` (13.6 um2) from the logic to the hold cells, and splits off the
register file's.

The respin moves each class as follows:

- The cured copies. The branches took the register file's hold cells from
  1,720 to 57 on the strip (clock-01). We take the respin at the 430 that
  the copy-path check allows (a quarter of run 72's 1,720), at run 57's
  0.0585 um2 a cell.
- Revision 3's function. Synthesis of revision 3 (``build/2to1_eco2/synth``)
  has 7,036.2 um2 of standard cells against revision 2's 7,042.6
  (``build/eco1/synth``, run 57's netlist), 6.4 um2 less.
- lp1's gates. The respin's synthesis (``build/2to1_b/synth``) has 7,042.8
  um2 against revision 3's 7,036.2, 6.6 um2 more, of which 5.2 um2 are the
  twenty ICGx1 SRAM gates. The layout sizes those gates to ICGx8DC, as in
  runs 66, 74, 81 and 89, so they take 14.0 um2 among the clock cells, and
  1.4 um2 stays with the logic.
- The branches. Run 81's clock cells stand 20.3 um2 over run 74's.
- The routed ECO with the recovery and the third layout's tree. Run 89
  stands 33.9 um2 under run 81: clock cells 20.6 um2 less, hold cells 12.3
  um2 more, logic 25.6 um2 less.
- The spare cells. The respin places the same 27 groups of 14 cells.

.. list-table:: Standard-cell area by class (um2)
   :header-rows: 1

   * - Class
     - Run 57
     - Respin estimate
     - Reason
   * - Hold cells on the register file
     - 124.4 (2,128)
     - 25.1 (430)
     - cured copies, -99.3
   * - Other hold cells
     - 100.5 (1,507)
     - 112.9
     - run 89's routed ECO against run 81's, +12.3
   * - Clock cells
     - 233.5 (830)
     - 247.1
     - SRAM gates +14.0, branches +20.3, run 89's tree -20.6
   * - Spare cells
     - 47.2 (378)
     - 47.2
     - same groups
   * - Logic
     - 8,082.4 (43,804)
     - 8,051.8
     - revision 3 -6.4, lp1 +1.4, recovery -25.6
   * - All
     - 8,588.1
     - 8,484.1
     - 103.9 under the locked 8,588

The estimate leaves 103.9 um2 against the goal, and the cured copies give
99.3 um2 of it. The other moves nearly cancel. lp1's gates, the branches and
run 89's hold cells add 48.0 um2, and revision 3, run 89's tree and the
recovery take 52.6 um2 off, so without the cure the respin would stand only
4.6 um2 under run 57. At run 81's 57 hold cells on the register file the
estimate would be 22 um2 lower still.

Not counted, and open until the first layout:

- On the strip, curing the copies moved hold cells to other classes. The
  other classes grew from 1,125 (run 72) to 1,393 (run 81) at the same ECO
  margin, about 16 um2 at this cell size, which the estimate leaves out.
- The moves of the branches, the tree and the recovery were measured on the
  strip with tone_engine_lp's netlist and floorplan, and are taken here one
  for one.
- Synthesis areas are taken one for one as layout areas, apart from the
  SRAM gates' sizing.

Commands
~~~~~~~~

Each layout session ran at 4 threads or fewer. The split's own session took
about 25 s.

::

    signoff run signoff/study/tone_engine_2to1_window.toml --only power -j 4 \
      --out build/2to1/signoff/power_window
    make power-split POWER_RUNS="build/2to1/signoff/full build/2to1/signoff/power_window"
    make logic-power-split DERIVATIVE=2to1 LOGIC_POWER_SIGNOFF=build/2to1/signoff/power_window
    make logic-power-split-bad DERIVATIVE=2to1 LOGIC_POWER_SIGNOFF=build/2to1/signoff/power_window
    make hold-classes DERIVATIVE=2to1
    make hold-classes DERIVATIVE=2to1 \
      HOLD_LAYOUT=build/2to1/layout/results/asap7/tone_engine/base/5_3_fillcell.odb
    make cell-area DERIVATIVE=2to1

The bad case leaves the first logic instance out of run 57's power table,
and the split stops on it::

    FAIL logic power: 1 cells not in the power table, first _44883_
    logic power split failed as it should
