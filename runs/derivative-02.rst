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

Sources, bench and mutants
--------------------------

``make DERIVATIVE=2to1_b`` copies release 1.0's RTL, model and bench to
``build/2to1_b/source`` and applies the eight patch files of eco1, eco2 and
lp1 in that order, each without fuzz. The design file
(``design_2to1_b.json``) is revision 3's with the respin's paths, so the
bench's twelve runs, the model and the window are revision 3's, and lp1's
bench patch adds only the white-box probes on the SRAM gates.

.. list-table:: Bench and synthesis of the respin
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off's bench check on the RTL
     - 12 of 12 runs pass (16 of 16 items)
   * - Gate-level runs, synthesized and final netlists (sign-off's gatesim)
     - 12 of 12 runs on each from all four starts (24 of 24 items,
       signoff-15)
   * - Coverage
     - lines 100% (450 of 450), branches 100% (164 of 164)
   * - ``make white-box``, ``make four-state``
     - 12 of 12 runs, 48 gates and 20 SRAM gates checked; X-CHECK PASS
   * - Synthesis at 941 ps, release 1.0's settings
     - 42,009 standard cells, 7,042.8 um2, SLVT 4.4% (revision 3: 41,962,
       7,036.2 um2, 4.6%; tone_engine_lp: 42,375, 7,085.0 um2, 5.0%);
       11,684 flops and 486 clock gates, tone_engine_lp's plus revision
       3's two commit registers; worst slack -3.6 ps with ideal clocks

The sign-off's mutants on the respin's RTL catch 93.3% (28 of 30) and 95%
of the control mutants (19 of 20, mutant 106 proved equivalent and
replaced). The survivors are 6, 14 and 98, the three clock-gate enables held
open (luma weight, output crossbar, tone curve) under the respin's own
numbers, which match no earlier table. ``scripts/plant_mutant.py`` now tells
the respin's RTL apart by the commit flag beside lp1's read gate (it was
read as tone_engine_lp's) and gives it a table of its own, 6, 14 and 98 with
the power-only mutants 901 to 903, which ``tools/sim.mk`` selects for
``build/2to1_b/source``. ``make white-box-mutants DERIVATIVE=2to1_b``
catches each of the six in 12 of 12 runs, and the no-op bad case
(``make white-box-mutants-bad``) ends in "mutant 14: not caught by 12 of 12
runs". The other revisions' tables and selection did not change.

Floorplans at global route
--------------------------

Both floorplans keep run 57's slot, macros, halos, cut rows, grid, pins and
spare cells, with the SRAM gates, the histogram feed and the branches, and
were taken to global route at 8 threads. Trial 1 (run 91) holds the
crossbar's 268 flops to a 24 x 8.1 um region at the band's middle, about
half full. It met every figure of the plan at this stage, and the read
words came out longer than run 57's (12,362 against 10,117 um of half
perimeter). Trial 2 (run 92, ``DERIVATIVE_TRIAL=2``) widened the region to
40 um, over most of the cluster's 54 um, so that each bank's share of the
crossbar could stand nearer its own read pins. The placer used the room to
pull the crossbar east again: its mean moved from x 61.0 to 68.2 um, the
farthest read pin went over the bound (52.6 um), the words grew to 13,405
um, the loop lost 51 ps and the edges over the derated capacity rose to 23.
Trial 1 was kept.

.. list-table:: Global route, FF unless named (flow's global-route wires; ``make loop-slack``, ``lut-reads``, ``hold-ends``, ``copy-paths``, ``congestion-report``)
   :header-rows: 1

   * - Figure
     - Run 57
     - Run 91 (trial 1, kept)
     - Run 92 (trial 2)
   * - Setup at SS
     - +41.5 ps
     - +25.1 ps
     - +25.8 ps
   * - Histogram loop at SS
     - +70.3 ps
     - +130.4 ps
     - +79.5 ps
   * - Hold ends under 13.5 ps, func and shift
     - 2,772, 2,772
     - 884, 884
     - 778, 779
   * - of which register-file copies, other register file, pixel input
     - 2,101, 10, 51
     - 90, 15, 0
     - 84, 12, 4
   * - of which other registers, scan inputs, SRAM inputs, outputs
     - 185, 425, 0, 0
     - 114, 505, 160, 0
     - 102, 502, 74, 0
   * - Copy paths: skew worst and median, credit median
     - 34.9, 27.1, 11.8 ps
     - 34.2, 25.1, 18.4 ps
     - 34.6, 22.1, 15.5 ps
   * - Register clock spread at SS, all and 5% to 95% (flow's report)
     - 30.6, 20.0 ps
     - 31.6, 13.4 ps
     - 40.5, 17.7 ps
   * - Crossbar's mean position, farthest read pin
     - x 83.6, y 50.4 um, 69.0 um
     - x 61.0, y 51.4 um, 45.3 um
     - x 68.2, y 51.3 um, 52.6 um
   * - Read words, half perimeter of 480 nets
     - 10,117 um
     - 12,362 um
     - 13,405 um
   * - Overflow, edges over the derated capacity (physical)
     - 9 tracks on 9 edges, 6 (0)
     - 35 tracks on 34 edges, 15 (0)
     - 42 tracks on 42 edges, 23 (0)
   * - Port skew at SS on ``clk`` and ``pclk`` (``make port-skew``)
     - 11.0, 1.9 ps
     - 7.9, 4.2 ps
     - 9.0, 2.5 ps
   * - Clock cells
     - 840, 236.1 um2
     - 980, 274.2 um2
     - 1,028, 275.0 um2

Setup at global route is 16 ps under run 57's. The worst path in both is
the interpolator's product (``fraction_stage11`` to ``product``), whose
data path is about the same (817 against 820 ps). Its launch and capture
gates hang on branches that part at the feeder in the respin and one level
lower in run 57, so the common path's credit fell from 19.2 to 9.8 ps and
the capture clock came 5.5 ps earlier. The routed ECO takes setup to 55 ps
as on the strip, where run 81 stood at +24.8 ps at global route. The
congestion of trial 1 lies on the region's east edge, where the
crossbar's outputs leave for the interpolators, and over the east LUT
column's write masks; none is over the physical capacity. Port skew at
global route comes from ``make port-skew`` (``scripts/port_skew.tcl``),
which takes the 213 ``clk`` and 82 ``pclk`` registers on the budgeted
ports that sign-off counts and their distance from their mean arrival. On
the final layouts it reads 11.8 ps on run 91 and 11.2 ps on run 57 where
sign-off reads 12.7 and 13.1 ps, so it stands 1 to 2 ps under sign-off's.
Its bad case is a placed test layout with no global route, on which it
fails for want of parasitics.

SRAM clocks
-----------

Each macro kept run 57's buffer beside its pin edge, fed one level above the
nearest register leaf, with its two ICGx8DC gates beside it. The histogram
banks' buffers hang on ``clknet_leaf_6``, the net that feeds
``u_histogram.u_h2_gate``, whose driver the branch repair took from BUFx3
to BUFx12f. ``make signoff-macro-clocks`` on the global route and on the
final layout gives each pin's transition and its arrival against the
registers on its port:

.. list-table:: SRAM clock arrivals, offset from the registers on the macro's ports (ps)
   :header-rows: 1

   * - 
     - Global route, SS
     - Global route, FF
     - Final, SS
     - Final, FF
   * - Histogram bank 0, rclk and wclk
     - -9.5, -12.3
     - -0.4, -1.2
     - -10.3, -12.9
     - -1.2, -2.9
   * - Histogram bank 1, rclk and wclk
     - -12.2, -12.7
     - -4.0, -2.3
     - -11.8, -11.8
     - -4.4, -2.6
   * - wclk less rclk, banks 0 and 1
     - -1.5, +0.8
     - -2.1, +0.6
     - -1.0, +1.5
     - -1.8, +1.6
   * - LUT banks, range of offsets
     - -4.7 to +13.5
     - +2.9 to +20.9
     - -8.2 to +11.2
     - +0.4 to +13.0

Both banks now come 10 to 13 ps before the count registers at SS, with
rclk and wclk within 1.5 ps of each other, where run 57 clocked bank 1
38 ps late. The loop gained 60 ps at global route and ends at +109.2 ps on
the flow's extracted wires (run 57: +73.8 ps). The SRAM pins' transitions
stay between 50 and 60 ps at SS against the macro's 227 ps.

Routing, ECO and recovery
-------------------------

Run 91 was routed once from its global route, and its ECO was run twice.
On the extracted wires it started at setup +21.7 ps and hold +1.6 ps. The
setup repair took setup to 55.2 ps, and the recovery changed 1,895 cells
at 60 ps (436 SLVT to LVT, 1,411 sized down, 48 both) in four passes,
leaving alone 378 spare cells, 12,194 registers, 835 dont-touch cells,
798 hold cells and 459 clock cells among others. The recovery's report in
the kept ECO's log (``5_4_eco.log``) lists the spare cells apart::

  Power recovery: 1895 cells changed at 60 ps
  Power recovery: left alone, no weaker master        26593
  Power recovery: left alone, under the margin         2154
  Power recovery: left alone, register                12194
  Power recovery: left alone, dont-touch                835
  Power recovery: left alone, macro or physical cell   2599
  Power recovery: left alone, spare cell                378
  Power recovery: left alone, hold cell                 798
  Power recovery: left alone, clock network             459
  Power recovery: left alone, no timed path               3

Routing 5,028 nets again left setup 54.7 ps, hold 13.0 ps and one slew violation, and the second
round (60 nets) left 55.1 ps, 13.5 ps and the same violation, a delay cell
``hold4198`` driving a write data net to LUT banks 4 and 7. The round loop stopped there because
both margins were met, and a sign-off run on that database failed
``electrical`` on it (325.7 ps against 320 ps at SS, both modes) beside a
record check with no row yet, with 28 checks passed, setup +60.0 ps and
hold +12.6 ps. The ECO now takes a round for a slew or capacitance
violation as well as for a margin. Its third round sized ``hold4198`` to a BUFx2, routed 2 nets again and
left none, with setup 55.1 ps and hold 13.5 ps, and no recovered cell was
changed again by the repairs. That database is the kept layout (DEF SHA-256
5ea101e8...). The change leaves every released layout as it was: runs 50,
52, 55, 57, 58, 66, 74, 81 and 89 were rebuilt from the clock tree on and
came out byte for byte.

Hold cells
~~~~~~~~~~

``make hold-classes DERIVATIVE=2to1_b`` counts 1,553 hold cells, with the
classes of the first section: register file 47, scan inputs 535, SRAM
inputs 489, pixel input 118, other registers 186, output ports 115, behind
logic 63. A trace of the final DEF (a one-off query, not a project script)
puts 32 of the register file's cells on the curve knots' active copies. The
copy-path check finds 108 of 4,049 copy paths over 15 ps of skew less
credit (430 allowed) and none under 13.5 ps on the flow's wires. The SRAM
inputs took 489 against run 57's 481, since the gates delay the macro
clocks, and the output ports took 115, as many as in run 57.

Area
~~~~

``make cell-area DERIVATIVE=2to1_b`` gives 8,459.2 um2 (sign-off's
8,459.23), 25 um2 under the estimate of the first section and 128.9 um2
under the locked 8,588: clock cells 271.6 um2 (estimate 247.1; the builder
put 96 buffers under the branches and 119 under the gate copies), hold
cells of the routed ECO 87.7 um2 for 1,383 cells (the tree's and global
route's are filed with the logic by this split), spare cells 47.2 um2, and
logic 8,052.7 um2.

Results
-------

.. list-table:: Run 57 (run 58 where it differs), the respin and run 89, sign-off unless named
   :header-rows: 1

   * - Figure
     - Run 57 (58)
     - Run 91, tone_engine_2to1_b
     - Run 89
   * - Power in the window: SRAMs, clock cells, registers, combinational (mW)
     - 83.52, 4.02, 6.20, 4.38
     - 43.52, 4.25, 5.86, 4.45
     - 43.55, 4.09, 5.76, 4.63
   * - Leakage (in the above), total (mW)
     - 1.38, 98.13
     - 1.38, 58.08
     - 1.38, 58.03
   * - Logic power in the window
     - 14.608 mW
     - 14.562 mW
     - 14.472 mW
   * - Setup at SS, hold at FF (func and shift alike)
     - +55.2, +10.4 ps (58: +10.5)
     - +60.0, +12.6 ps
     - +60.9, +10.7 ps
   * - Histogram loop, global route and final (flow's wires)
     - +70.3, +73.8 ps
     - +130.4, +109.2 ps
     - +76.0, +97.8 ps
   * - Hold cells: register file (on copies), scan, SRAM, pixel
     - 2,128 (2,121), 430, 481, 75
     - 47 (32), 535, 489, 118
     - 18, 555, 416, 131
   * - Hold cells: other registers, outputs, behind logic; all
     - 242, 115, 164; 3,635
     - 186, 115, 63; 1,553
     - 114, 41, 199; 1,474
   * - Standard-cell area: clock, spare, logic and hold; all (um2)
     - 233.5, 47.2, 8,307.4; 8,588.1
     - 271.6, 47.2, 8,140.4; 8,459.2
     - 274.3, none, 8,210.7; 8,485.0
   * - Spare cells, used
     - 378, none (58: 17)
     - 378, none, reach 28.1 um (limit 30)
     - none
   * - Farthest read pin from the crossbar, read words routed
     - 69.0 um, 10,433 um
     - 45.3 um, 12,781 um
     - not applicable
   * - Register clock spread at SS (own script)
     - 26.1 ps
     - 31.4 ps
     - 101.2 ps
   * - Port skew, func SS
     - 13.1 ps (58: 13.3)
     - 12.7 ps
     - 25.0 ps
   * - SLVT; IR drop, VDD and VSS
     - 1.56%; 0.77% (VSS)
     - 3.02%; 0.62%, 0.52%
     - 2.37%; 0.39%, 0.44%
   * - Wire length
     - 407,278 um (58: 407,666)
     - 421,307 um
     - 438,422 um
   * - Global route overflow; edges over the derated capacity (physical)
     - 9; 6 (0)
     - 35 tracks on 34 edges; 15 (0)
     - 23 edges (0)
   * - DRC
     - 0
     - 0
     - 0

Every locked goal is met (signoff-15): SRAM power 43.52 mW against 48,
hold +12.6 ps, setup +60.0 ps, 8,459.2 um2 against 8,588, die 21,230 um2.
The project's targets are met too: logic power 0.046 mW under run 57's,
setup over run 57's +55.2 ps, the loop over +73.8 ps at both stages, 1,553
hold cells against 1,837 with 32 on the copies against 430, the farthest
read pin at 45.3 um, the spread at 31.4 ps, SLVT, IR, no physical overflow,
0 DRC, port skew within its bound. The clock cells draw 0.23 mW more than
run 57's, the branches' own trees, which the budget carried; the registers
draw 0.34 mW less and the SRAMs 40 mW less.

What failed or stays open
-------------------------

- The first ECO of run 91 left a slew violation that the round loop did not
  see, and sign-off failed on it. The loop now counts violations.
- The read words are 2,348 um longer than run 57's (routed), although the
  farthest read pin came 23.7 um nearer: the region packs the crossbar at
  the band's middle, and each bank's word runs to it from its own pin
  edge. Trial 2's wider region made them longer still.
- Setup at global route stands 16 ps under run 57's, from the tree's
  shallower common path at the interpolators. The ECO repaired it, and
  sign-off reads +60.0 ps.
- Edges over the derated capacity rose from 6 to 15 (none physical).
- The split of hold cells by target register and the count on the copies
  come from one-off traces of the DEFs, not from a project script.
