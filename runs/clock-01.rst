clock-01: the compact strip's hold recovery, from the copy paths to the kept tree
=================================================================================

``tone_engine_compact_b`` is run 74's netlist (``tone_engine_lp``) in run
74's slot and floorplan, with a new placement and clock tree and release
1.0's routed ECO hold margin. This record gives the hold report on runs 72
and 74, which is the cause and the baseline, the trees taken to global route
(runs 75 to 77), the routed ECO and its corrections (runs 77 to 80), and the
kept layout, run 81. Every run is at 8 threads, made by ``make final`` or
``make global-route`` with ``COMPACT=b``; an earlier tree is rebuilt with
``COMPACT_TRIAL=N`` in ``build/compact_b_trialN``, and run 72 with ``make
final COMPACT=1 COMPACT_TRIAL=72``.

Baseline: run 72 at sign-off
----------------------------

Run 72 is run 74's database up to the ECO, padded to release 1.0's 13.5 ps
of hold with setup taken to 50 ps. Rebuilt from committed files it holds
2,845 hold cells as before, and ``signoff run
signoff/study/tone_engine_compact_run72.toml`` (the second layout's limits)
passes every check but the record and two goals::

    FAIL  goals        4 of 6 items passed
            fail hold_slack_ns: 0.009753 (at least 0.01)
            fail cell_area_um2: 8613.6 (at most 8544)

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - Run 72 (ECO hold 13.5 ps)
     - Run 74 (ECO hold 11.5 ps)
   * - Setup SS, hold FF (both modes)
     - +55.3 ps, +9.75 ps
     - +60.3 ps, +8.8 ps
   * - Histogram loop, global route and sign-off
     - +63.5 ps, +67.1 ps
     - +63.5 ps, +64.0 ps
   * - Standard-cell area
     - 8,613.6 um2
     - 8,544.1 um2
   * - Hold cells
     - 2,845
     - 1,661
   * - Power in the window: total, clock tree, registers, combinational,
       leakage
     - 58.08, 4.12, 5.75, 4.66, 1.39 mW
     - 58.07, 4.12, 5.75, 4.65, 1.39 mW

Run 72's hold cells by what they reach (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Hold cells reaching
     - Run 72
     - Run 74
   * - the register file's D inputs
     - 1,720
     - 858
   * - scan inputs
     - 422
     - 163
   * - SRAM inputs
     - 290
     - 287
   * - the pixel input's D inputs
     - 104
     - 100
   * - other registers' D inputs
     - 111
     - 59
   * - output ports
     - 42
     - 42
   * - logic, behind which registers or SRAM inputs
     - 156
     - 152
   * - all
     - 2,845
     - 1,661

The area goal is 8,544 um2, just under run 74's 8,544.14 um2. At release
1.0's margin the layout must therefore shed 69.6 um2 from run 72's 8,613.6
um2, and more by whatever clock cells the cure adds. Run 72's standard cells
split into 8,176.8 um2 of logic, 274.7 um2 of clock cells (927) and 162.1
um2 of cells that the routed ECO named as hold cells (2,632; the rest of the
2,845 came from the tree's and the global route's repairs and are counted
with the logic). Run 74 has the same logic and clock cells and 92.8 um2 of
ECO hold cells. A cure that leaves run 74's ECO hold area must add at most
about 23 um2 of clock cells over the logic's share (``make cell-area`` on the
final DEFs with the kit's LEF sizes, ``scripts/cell_area_split.py``).

The copy paths
--------------

``make copy-paths`` (``scripts/copy_paths.tcl``) times every copy path of
the register file. Runs 72 and 74 are one database before the ECO, so the
report on run 74's ``5_3_fillcell.odb``, extracted as the ECO extracts it,
serves both. At FF:

::

    group   paths skew worst/med credit min/med    level min  slack worst  slack med   under 13.5
    curve0    650   25.3 /  20.5    9.1 /  11.8            5          9.3       19.9           41
    curve1    650   30.8 /  26.6   12.4 /  12.4            6          6.1       14.7          220
    curve2    650   33.4 /  27.0   12.4 /  12.4            6          4.7       13.8          304
    curve3    650   34.9 /  27.8   12.4 /  12.4            6          5.7       14.2          275
    curve4    650   35.7 /  27.4   11.8 /  11.8            6          3.7       13.3          340
    curve5    650   35.4 /  29.3   11.8 /  11.8            6          2.4       11.9          452
    matrix     99   31.9 /  26.9   15.1 /  15.1            7         12.7       30.0            1
    window     48   26.5 /  25.3   17.8 /  17.8            8         14.7       20.8            0
    route       2   23.5 /  23.5   11.8 /  11.8            6         30.5       33.7            0
    FIGURE copy_paths 4049, skew worst 35.7 median 26.9 ps, credit median 12.4 ps, under 13.5 ps: 1633
    Data path (clock to output and inverter) shortest 39.6 median 44.8 ps, library hold time median 6.1 ps
    skew   10 to   15:    17
    skew   15 to   20:   253
    skew   20 to   25:   735
    skew   25 to   30:  2554
    skew   30 to   35:   482
    skew   35 to   40:     8

Skew is the capture (active) flop's late clock arrival less the launch
(shadow) flop's early one, with the 5% derates. Credit is the reconvergence
credit of the shared part. The level is the count of cells from the clk
port to where the two clock paths part: level 6 is the feeder's five
buffers and the tree's first, so a shadow and its active copy share nothing
below the first level of the tree. At SS the median skew is 47.1 ps against
21.1 ps of credit, and no copy path is under the margin (the shortest data
path is 75.9 ps there).

A copy path needs no padding at the ECO's 13.5 ps when its skew less its
credit is at most the launch flop's clock to QN and the inverter (44.8 ps,
the median at FF) less the flop's hold time (6.1 ps), the clock's 10 ps of
hold uncertainty and the margin, which is 15 ps. The check in ``make signoff
COMPACT=b`` (``copy-paths-check``) allows 430 copy paths over 15 ps, a
quarter of run 72's 1,720 hold cells on the register file's D inputs, on the
final layout at FF. Run 74 is its bad case and fails with 1,823.

Other ends and the extraction gap
---------------------------------

On the final layouts, beside sign-off's table of slacks for the same mode
and corner (FF, function mode), end by end. The gap is the flow's
extracted hold less sign-off's at the same end, worst over all ends, median,
at sign-off's worst end of the class, and worst over the ends that the flow
reads under 20 ps:

::

    run 74
    class                    ends   worst here     sign-off   gap worst/med/at its gap under 20.0
    SRAM inputs              1440         11.8          8.8        7.9 / 2.3 / 3.0       4.9 (63)
    pixel input registers     144         13.8         11.5        3.1 / 1.6 / 2.6       3.1 (45)
    output ports              122         40.9         49.8     2.4 / -11.1 / -8.8              -
    copy paths               4049         11.1         10.2        7.5 / 0.7 / 1.7     2.2 (2776)
    run 72
    SRAM inputs              1440         13.3          9.8        7.8 / 2.3 / 4.6       4.9 (43)
    pixel input registers     144         14.1         12.4        4.2 / 1.0 / 1.8       2.1 (41)
    output ports              122         40.9         49.8      2.4 / -9.2 / -8.8              -
    copy paths               4049         13.1         11.7        7.5 / 0.7 / 2.2     2.3 (1910)

The worst hold at sign-off is at an SRAM input behind a gated clock in both
runs (run 74: ``h2_count[7]`` into histogram bank 1's ``wdata_in[7]``; run
72: LUT bank 3's ``wdata_in[22]``), where sign-off reads up to 4.9 ps worse
than the flow among the ends near the margin, more than the 3.5 ps that a
13.5 ps target leaves over +10. That is why run 72 signed off at +9.75 ps.
Sign-off extracts with its own via resistances, and the long wires to the
macro row carry the most vias. We pad those ends by the measured gap rather
than copy sign-off's extraction into the ECO: the ECO's hold repair takes
15 ps of hold uncertainty at the 20 gated SRAM clock pins
(``ECO_MACRO_HOLD_UNCERTAINTY``), 5 ps over the clock's. The copy paths and
the pixel input stay within the 3.5 ps, and the output ports read better at
sign-off. The figure at 20 ps counts only ends with a match in sign-off's
table, which lists 896 of the 1,440 SRAM inputs.

Trees at global route
---------------------

Each tree was taken through the clock tree to global route and judged by
every end under the ECO's 13.5 ps before the ECO (``make hold-ends``, both
modes at FF on the global route's wires), the hold cells after the global
route's repair by class (``make hold-classes``), the copy paths (``make
copy-paths``), setup, the loop, the clock cells, the clock's spread at the
registers and the edges over the derated capacity. The clock power figure
is the timer's with its default activities at SS, for comparing trees on
one netlist only; the streaming window's figure comes from sign-off.

Trial 1 (run 75) hung each copy group under a buffer of its own, placed at
the middle of its gates before the tree and kept by the tree builder
(``flow/register_file_branches.tcl``): a curve's 65 shadow gates with its
active gate, the matrix's nine with its active gate, and the window's two
with the histogram window's. Kept together with its net, the buffer drove
its 66 gates unbuffered, with 303 ps of slew on curve 5's, and the whole
tree came out 70 ps deeper; with the net left open the builder built each
group's tree below it. The credit rose from 14.5 to 17.7 ps, but the
builder fed each active gate straight off its branch and the shadows two
levels lower, and the active gate's own two levels still put its flops
30.6 ps after their shadows. 804 copy paths stayed under the margin.

Trial 2 (run 76) cut the active side's depth instead of delaying the
shadows: each curve's active gate is copied once for each further five
knots, each copy with the gate's enable and scan override and placed at the
middle of its 50 flops, so that a gate drives its flops through one level
of leaf buffers. ``signoff run signoff/tone_engine_compact_b.toml -D
stage=4_cts.odb --only equiv`` passed on trial 2's netlist before it went
on (11,682 of 11,682 registers' clocks proved). The copy paths under the
margin fell to 18 and every end under it to 535, but the 72 copies, given
as ICGx8DC, raised the clock power estimate by 0.93 mW. Trial 3 (run 77)
gave the copies the small gate (2.3 against 6.2 fF of clock pin).

.. list-table::
   :header-rows: 1

   * - At global route, FF unless named
     - Run 74
     - Trial 1, run 75
     - Trial 2, run 76
     - Trial 3, runs 77, 78
     - Run 79
     - Run 80
     - Run 81 (kept)
   * - Copy paths under 13.5 ps
     - 1,755
     - 804
     - 18
     - 32
     - 19
     - 148
     - 50
   * - Copy skew, credit (medians)
     - 29.2, 14.5 ps
     - 30.6, 17.7 ps
     - 24.4, 20.3 ps
     - 24.7, 22.1 ps
     - 23.0, 21.2 ps
     - 30.7, 21.9 ps
     - 26.5, 19.8 ps
   * - Ends under 13.5 ps, function / shift
     - 2,360 / 2,361
     - 1,408 / 1,409
     - 535 / 536
     - 564 / 565
     - 599 / 599
     - 667 / 667
     - 651 / 652
   * - of which copies, other register file, pixel input, other registers,
       scan inputs, SRAM inputs, output ports (function)
     - 1,755, 19, 33, 105, 404, 44, 0
     - 804, 0, 21, 112, 429, 42, 0
     - 18, 0, 12, 78, 382, 45, 0
     - 32, 14, 2, 90, 371, 55, 0
     - 19, 0, 32, 127, 376, 45, 0
     - 148, 0, 0, 73, 404, 42, 0
     - 50, 6, 6, 108, 442, 39, 0
   * - Hold cells after the route's repair
     - 630
     - 839
     - 780
     - 689
     - 807
     - 853
     - 799
   * - Setup SS, loop
     - +20.7, +63.5 ps
     - +22.1, +89.2 ps
     - +27.2, +147.4 ps
     - +20.1, +83.1 ps
     - +24.1, +94.4 ps
     - +32.0, +101.7 ps
     - +24.8, +87.8 ps
   * - Clock cells (gates), area
     - 937 (486), 277.3 um2
     - 988 (486), 273.2 um2
     - 1,214 (558), 342.6 um2
     - 1,211 (558), 353.9 um2
     - 1,211 (558), 334.8 um2
     - 1,058 (558), 314.1 um2
     - 1,067 (510), 297.5 um2
   * - Clock power estimate
     - 6.41 mW
     - 6.67 mW
     - 7.34 mW
     - 7.55 mW
     - 7.38 mW
     - 6.74 mW
     - 6.63 mW
   * - Register clock spread SS, 5% to 95% (all)
     - 19.3 (36.7) ps
     - 12.7 (25.0) ps
     - 23.4 (56.9) ps
     - 25.9 (52.4) ps
     - 21.8 (42.8) ps
     - 13.3 (51.3) ps
     - 18.3 (52.0) ps
   * - Edges over the derated capacity (physical)
     - 18 (0)
     - 27 (0)
     - 22 (0)
     - 32 (0)
     - 16 (0)
     - 30 (0)
     - 24 (0)

Trial 1's loop, clock cells, spread and edges were read on its rebuild
(``COMPACT_TRIAL=1``), whose global route database is the first run's byte
for byte, after the folder of the first run had been overwritten. No shadow group was delayed in any trial, so the chains' restitch is the
compact strip's, and the scan inputs under the margin stay near run 74's in
both modes.

Routing and the ECO
-------------------

Trial 3 was routed with the ECO's new settings (run 77): hold to 13.5 ps
with 15 ps of hold uncertainty at the gated SRAM clock pins, setup to 55 ps,
the hold repair keeping 50 ps of setup and the loop target through both
repairs. The hold repair reached its margin on 535 ends, but sizing for
slew afterwards made the delay cells on two LUT address nets fast again,
and the route left them at 6.2 ps (LUT bank 1's ``waddr_in[0]`` behind
``lut_write_address[0]``). ``signoff run --only power,slack`` read hold
+1.6 ps at FF there and setup +58.7 ps at SS; its power part was stopped.
The hold repair now runs again after such sizing, three times at most
(``ECO_HOLD_ROUNDS``), and run 78 ended its ECO at 13.5 ps.

Run 78 failed the project's scan chain check: each curve's twelve copies
took their scan override from the active gate's scan_en net, which then
drove 40 loads against the tree's 16 (limit 32). Run 79 puts each curve's
copies behind a BUFx6f of their own, the tree's leaf cell.

Counted from the final DEFs (``make cell-area``), the standard cells were
still over the goal:

.. list-table::
   :header-rows: 1

   * - um2
     - Run 72
     - Run 74
     - Run 78
     - Run 79
     - Run 80
     - Run 81 (kept)
   * - Logic
     - 8,176.8
     - 8,176.7
     - 8,181.0
     - 8,159.0
     - 8,197.8
     - 8,150.7
   * - Clock cells
     - 274.7
     - 274.7
     - 351.2
     - 332.2
     - 311.5
     - 294.9
   * - ECO hold cells
     - 162.1
     - 92.8
     - 68.8
     - 69.8
     - 73.9
     - 73.3
   * - All
     - 8,613.6
     - 8,544.1
     - 8,601.1
     - 8,561.0
     - 8,583.2
     - 8,518.9

In run 79 the register file's 80 active gates took 55.6 um2 against run
74's 5.2 um2 for its eight: the tree's repairs had sized every copy up to
ICGx8DC (0.700 um2 against ICGx4's 0.306), which marking them could not
stop, because the tree builder must connect their clock pins. Run 80 kept
each copy's own net from the tree builder instead, so that it drove its 50
flops with no leaf buffers; the clock cells fell by 20 um2, but the slow
copies came later than their shadows (148 copies under the margin at global
route, median skew 30.7 ps) and the logic grew by 39 um2. Run 81 copies the
gate once for each further 13 knots: five gates a curve, 24 copies in all,
each driving 130 flops through leaf buffers. Its clock cells stand 20.2
um2 over run 74's, and its standard cells 25.1 um2 under the goal.

The kept layout, run 81
-----------------------

Run 81 signs off in signoff-13 with both locked goals (hold +11.4 ps,
8,518.9 um2) and SIGNOFF PASS. Its ECO padded 701 ends with 642 cells in
the first pass and, after sizing for slew, 7 more ends with 3 cells, and
ended at setup 55.2 ps and hold 13.2 ps on its extracted wires. The copy
paths on the final layout at FF, beside sign-off's table:

::

    group   paths skew worst/med credit min/med    level min  slack worst  slack med   under 13.5
    curve0    650   27.4 /  23.9   15.1 /  18.4            7         13.8       22.2            0
    curve1    650   30.9 /  24.2   16.5 /  16.5            7         13.7       22.5            0
    curve2    650   30.7 /  24.7   15.8 /  18.6            7         13.7       22.3            0
    curve3    650   31.9 /  25.2   15.8 /  18.9            7         13.7       22.8            0
    curve4    650   29.1 /  22.5   15.3 /  18.3            7         13.6       23.4            0
    curve5    650   29.3 /  24.7   15.1 /  18.8            7         13.8       22.8            0
    matrix     99   26.8 /  24.4   18.4 /  18.4            8         22.5       35.0            0
    window     48   21.8 /  20.2   17.7 /  17.7            8         19.1       26.0            0
    route       2   24.5 /  24.4   23.9 /  23.9           10         36.8       39.8            0
    FIGURE copy_paths 4049, skew worst 31.9 median 24.1 ps, credit median 18.4 ps, under 13.5 ps: 0
    class                    ends   worst here     sign-off   gap worst/med/at its gap under 20.0
    SRAM inputs              1440         17.9         14.7        8.4 / 2.4 / 3.2       3.8 (11)
    pixel input registers     144         14.2         11.4        5.3 / 2.9 / 2.8       3.8 (47)
    output ports              122         41.3         49.4     2.1 / -14.6 / -7.7              -
    copy paths               4049         13.6         12.7        5.8 / 0.7 / 1.1     1.9 (1038)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 72
     - Run 74
     - Run 81
   * - Hold FF, both modes; setup SS
     - +9.75 ps; +55.3 ps
     - +8.8 ps; +60.3 ps
     - +11.4 ps; +62.2 ps
   * - Loop, global route and final (flow's wires)
     - +63.5, +67.1 ps
     - +63.5, +64.0 ps
     - +87.8, +116.1 ps
   * - Hold cells: register file, scan, SRAM, pixel input, other
       registers, output ports, behind logic
     - 2,845: 1,720, 422, 290, 104, 111, 42, 156
     - 1,661: 858, 163, 287, 100, 59, 42, 152
     - 1,450: 57, 454, 361, 136, 125, 50, 267
   * - Standard-cell area; clock cells
     - 8,613.6 um2; 927, 274.7 um2
     - 8,544.1 um2; 927, 274.7 um2
     - 8,518.9 um2; 1,057, 294.9 um2
   * - Register clock spread SS (own script)
     - not read
     - 35.0 ps
     - 51.6 ps
   * - Copy skew worst, median; credit median (FF, final)
     - 35.8, 26.9; 12.4 ps
     - 35.8, 26.9; 12.4 ps
     - 31.9, 24.1; 18.4 ps
   * - Power in the window: total, clock tree, registers, combinational,
       leakage
     - 58.08, 4.12, 5.75, 4.66, 1.39 mW
     - 58.07, 4.12, 5.75, 4.65, 1.39 mW
     - 58.30, 4.37, 5.74, 4.64, 1.39 mW
   * - SLVT; IR drop, worst rail
     - not read; 0.455%
     - 3.42%; 0.45%
     - 4.23%; 0.44%
   * - Wire length; edges over the derated capacity (physical)
     - 434,563 um; 18 (0)
     - 433,924 um; 18 (0)
     - 437,510 um; 24 (0)

The register file's copies went from 1,720 hold cells (run 72) to 57, and
the scan inputs and SRAM inputs took more than run 74's at the higher
margin, as in run 72. The saving needed for the area goal came from the
ECO's hold cells (162.1 to 73.3 um2) and 26.1 um2 of logic, against 20.2
um2 more clock cells.

What failed or was not checked
------------------------------

- Power in the window (58.30 against 58.07 mW) and the clock tree (4.37
  against 4.12 mW) miss the targets. The branches' own trees on the
  free-running clock take 0.22 mW more than the part of the main tree they
  replace (signoff-13). A shallower tree below each branch was not tried.
- 24 edges over the derated capacity at global route against run 74's 18,
  none over the physical; the edges moved with each tree (16 to 32 over
  runs 75 to 81) and no tree was chosen for them.
- The register clock spread at SS rose from 35.0 to 51.6 ps. It is reported,
  not bounded, and sign-off's port skew passes.
- Five trees went to global route (trials 1 to 3 and runs 80, 81) where the
  plan asked for one or two, and three routed attempts (runs 77 to 79)
  were corrected before run 81; each is above with the report that led to
  the next.
- Marking the gate copies to keep the small cell through the repairs
  stopped the tree at its first copy, because the tree builder connects
  their clock pins (``tools/excerpts.rst``); it was dropped.
- Run 77's sign-off run was stopped after its slack check, and runs 78 to
  80 were not signed off.
- The separate equivalence run before global route was made on trial 2's
  netlist (a copy for each further five knots). The kept tree's netlist
  (a copy for each further 13 knots) went to global route without one, and
  its equivalence, every register's clock included, was proven by
  signoff-13's run.
- The copy-path check's bad case (run 74) runs in ``make
  signoff-scripts-bad COMPACT=b`` with the other bad cases, not inside
  ``make signoff COMPACT=b``.
- The extraction gap is measured at the ends that sign-off's table lists
  (896 of 1,440 SRAM inputs), on runs 72, 74 and 81.
- The clock power estimates at global route use the timer's default
  activities and serve only to compare trees.
