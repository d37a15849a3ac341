area-01: the compact strip, from run 66's area split to the kept floorplan
===========================================================================

``tone_engine_compact`` is run 66's netlist (``tone_engine_lp``) in a slot
of 266.544 x 73.440 um, 23.328 um shorter than release 1.0's. This record
gives run 66's area split, which is the reason and the baseline, the five
floorplans taken to global route in the slot (runs 67 to 71), and the
routing of the kept one (runs 70, 72, 73 and 74). Every run is at 8 threads,
made by ``make global-route`` or ``make final`` with ``COMPACT=1``; a trial
is rebuilt with ``COMPACT_TRIAL=N`` in ``build/compact_trialN``. Trials 1
and 5 were first made at 7 threads and gave the same figures at 8.

Area split of run 66
--------------------

``make area-split LP=1`` (``scripts/area_split.tcl``) on run 66's
floorplan, placement and final databases:

::

    Core: 285.552 x 69.120 um, 19737.4 um2
    Macro row with halos: 139.800 um wide, 59.776 to 199.576 um, 35.600 um high from 35.680 um
    Macro row block: 139.800 x 35.640 um, 4982.5 um2 (macros, channels and halos, from the core's north edge down to the band)
    Band under the row: 124 rows, 33.480 um high, 139.800 x 33.480 um, 4680.5 um2
    Logic columns: 145.752 um, 10074.4 um2
    Placeable area: 14550.4 um2 (row sites less hard blockages over rows)
    Core less the macro row block: 14754.9 um2, 204.4 um2 more than the placeable area
    Cells at placement: 8306.1 um2 (3_place.odb)
    Density at placement: 57.1% of the placeable area, 56.3% of the core less the macro row block
    Cells at sign-off: 8625.3 um2 (6_final.odb)
    Density at sign-off: 59.3% of the placeable area, 58.5% of the core less the macro row block

The cells are every instance but macros, taps, decap and filler. The
tapcell step cuts the rows beside the row 5 um clear of the outer macros,
which is the 204 um2 between the two areas.

Each channel's nets, counted on the floorplan after tie repair with a net
shared by both banks once, against the vertical tracks on M3, M5 and M7
inside the channel, less the straps and the M5 keep-out over the pin edge,
and at the router's derating of 25% (the platform's global-route setting):

::

      channel pair                       width  rdata  raddr  wdata  waddr  wmask enable  clock    tie  other  total
      0       hist_bank0 hist_bank1     10.216    128     14     32      7      4      4      4      0      0    193
      1       lut_bank0 lut_bank1       10.216    120     14     60      7      0      4      4    136      0    345
      channel layer    raw straps keepouts   left  derated   nets  margin
      1       all      657     44        9    604      452    345     107
      4       all      657     53        9    595      445    345     100

Each LUT pair's 136 tie nets are its 128 mask bits tied high and 8 spare
data bits tied low, each with its own tie cell. The four LUT channels leave
100 to 107 derated tracks over their 345 nets.

``make congestion-report LP=1`` on the congestion report that run 66's
global route wrote after its repair:

::

    Congestion: 18 gcell edges over the adjusted capacity in congestion_post_repair_timing.rpt
      beside the macros, Horizontal                9 edges
      beside the macros, Vertical                  1 edges
      logic area, Horizontal                       3 edges
      over the macros, Horizontal                  5 edges

The router's own summary of the stage counts 19 edges over the adjusted
capacity, every one with free tracks left (``tools/excerpts.rst``). Run 66
therefore has 18 edges over the derated capacity in its congestion report
and none over the physical capacity. These are the figures that each trial
is held to, from the same report and the same summary.

Floorplans at global route
--------------------------

Every trial keeps the slot, the pins, release 1.0's grid pitches and
tone_engine_lp's clock arrangement. The placement density is set by
``PLACE_DENSITY_LB_ADDON`` 0.12 from the computed lower bound (0.630 and
then 0.640, so 0.684 and 0.693), since release 1.0's 0.62 lies under it.
Setup is the worst slack after the route's setup repair, the loop's slack
is ``make loop-slack`` on the global-route database, the hold cells are
those in the tree report after the route's repair, and the read words are
``make lut-reads`` (half perimeter of the 480 LUT read nets).

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Edges over derated (physical)
     - Setup (ps)
     - Loop (ps)
     - Hold cells
     - Read words (um), crossbar x
   * - 66
     - release 1.0's outline
     - 18 (0)
     - +21.1
     - +22.8
     - 498
     - 24,509, 211.0 um
   * - 67, trial 1
     - 10.216 um channels, a tie cell a pin
     - 28 (0)
     - +25.8
     - +48.2
     - 656
     - 24,653, 197.1 um
   * - 68, trial 2
     - 8.056 um channels, one tie cell a macro for each value, SRAM input
       branches, loop target
     - 267 (0)
     - +11.6
     - +56.6
     - 1,009
     - 25,817, 198.5 um
   * - 69, trial 3
     - trial 2 and the crossbar region
     - 48 (0)
     - +19.1
     - +93.0
     - 1,234
     - 12,127, 131.0 um
   * - 70, trial 4 (kept)
     - trial 1 and the loop target
     - 18 (0)
     - +20.7
     - +63.5
     - 630
     - 24,659, 197.1 um
   * - 71, trial 5
     - trial 4, one tie cell a macro for each value and the crossbar
       region
     - 45 (0)
     - +27.6
     - +79.6
     - 375
     - 11,288, 133.1 um

``doc/congestion_compact.png`` stacks the congestion maps of run 66 and
the five trials at one scale (red: horizontal edges over the derated
capacity, orange: vertical; the corner crossbar's registers in blue),
drawn by ``make compact-pictures``.

Trial 1 is release 1.0's floorplan rules in the slot. It gave 28 edges,
10 more than run 66, 12 of them in the logic area where the scan chain and
logic nets of the denser columns cross. Its loop path report (``make
loop-slack``) put +48.2 ps on ``h2_count[31]`` with two delay cells, HB4
and HB3 (151 ps), on the Q of the launch register ``h2_count[0]``, where
the hold repair had padded the SRAM write data that the register also
feeds.

Trial 2 was argued from that. The narrower channels give the logic
745 um2 more, shared tie cells take 128 nets out of each LUT channel
(``flow/shared_ties.tcl``), a buffer in front of the macro pins of each
SRAM input net that also loads logic moves the hold padding off the logic
(``flow/macro_inputs.tcl``, 50 nets), and the loop gets its own repair
target (below). It gave 267 edges, all horizontal, most at the east end
of the row: the crossbar sat at x 198.5 um beside the macros, 16 um past
the row's end, and all 480 read nets crossed over the macros to it. Hold
cells rose to 1,009.

Trial 3 held the crossbar's 268 registers in a region 24 um wide and 30
rows high under the LUT banks' middle, below the row's halo
(``flow/crossbar_region.tcl``). The read words halved to 12,127 um and the
edges over the macros went, but 39 of the 48 edges lay in the logic area
(scan chain and logic nets), and the hold cells rose to 1,234. Most of
the extra cells pad register-file and logic paths, not the SRAM inputs
the buffers were for.

Trial 4 went back to trial 1 and kept only the loop target, since trials
2 and 3 showed the branch buffers and narrow channels costing hold cells
and edges. It gave 18 edges, run 66's figure, the loop at +63.5 ps and
setup at +20.7 ps. Trial 5 tried the region once more with the wider
channels and shared ties and without the branch buffers: the fewest hold
cells (375) and the best setup, but 45 edges, 30 of them in the logic
area. Only trial 4 stays within run 66's edges, so it is the kept
floorplan, and the channel is release 1.0's 10.216 um with a tie cell a
pin.

Histogram loop target
---------------------

The setup repairs stop at zero slack, and run 66 left the loop at +22.8 ps
on the global route. ``LOOP_SETUP_UNCERTAINTY`` = 70 gives the count
registers (``u_histogram.h2_count*``) 70 ps of setup uncertainty, 40 ps
over the clock's, during the setup repairs of the tree and the global
route alone (``flow/loop_target.tcl``), and takes it off before each hold
repair. The constraints are not changed. The loop read +63.5 ps at global
route in run 70 against +48.2 ps in run 67, and +64.0 ps at sign-off in run 74
(the flow's report on extracted wires).

Routing the kept floorplan
--------------------------

Detailed routing of run 70 took 14 s and left no DRC marker. Its routed
ECO (``flow/eco.tcl``) padded hold to release 1.0's 13.5 ps and ran the
design repair again for one slew violation, but on extracted wires a
delay cell read 322.4 ps against the 320 ps limit, and sign-off failed
``electrical`` on ``hold5790/Y``. That second design repair now runs with
a 10% slew and capacitance margin (run 72). It runs only where the hold
repair leaves a violation, which none of the released layouts had, and run
66 rebuilt byte for byte after the change.

Run 72 then met every check but the record, which had no rows yet:
setup +55.3 ps, hold +9.8 ps, 58.08 mW in the window. But it held 2,845
hold cells against run 66's 2,492. In both layouts most of them pad the
register file's copy from a knot's shadow register to its curve's active
register. The shadow gates drive their ten flops from a leaf directly,
the curve's active gate drives hundreds through two more levels, and where
a shadow flop's leaf comes early and an active flop's late, the short copy
path (QN, one inverter, D) needs padding. One such path in run 72 had
21.2 ps of hold with one HB2 at FF. At the ECO, 2,179 ends were under the
13.5 ps margin and 2,211 cells went in, almost all on these paths.

The 13.5 ps margin is release 1.0's, for +10 ps at sign-off. The compact
strip's target is run 66's +7.3 ps, and run 66's own ECO ended at 11.3 ps
on its wires. With ``ECO_HOLD_MARGIN`` = 11.5 (compact strip only) the ECO
padded 1,003 ends with 1,029 cells, and run 73 held 1,657 hold cells and
hold +8.8 ps. Its setup came out at +55.17 ps, 0.1 ps under run 66's
+55.27 ps, so ``ECO_SETUP_MARGIN`` = 55 takes the ECO's setup repair 5 ps
past release 1.0's 50 ps. Run 74 signs off at setup +60.3 ps and hold
+8.8 ps with 1,661 hold cells and 8,544.1 um2 of standard cells
(signoff-12). Runs 72, 73 and 74 are the same database up to the ECO.

``make hold-classes`` classes each hold cell by what its output reaches
through further buffers and delay cells, or, behind logic, by the first
registers and SRAM pins beyond it:

.. list-table::
   :header-rows: 1

   * - Hold cells reaching
     - Run 66
     - Run 74
   * - the register file's D inputs
     - 1,440
     - 858
   * - scan inputs
     - 431
     - 163
   * - SRAM inputs
     - 234
     - 287
   * - the pixel input's D inputs
     - 105
     - 100
   * - other registers' D inputs
     - 168
     - 59
   * - output ports
     - 0
     - 42
   * - logic, behind which registers or SRAM inputs
     - 114
     - 152
   * - all
     - 2,492
     - 1,661

The output ports gain 42 cells because the east pins moved 23 um closer to
the logic that drives them, which shortened their wires and their hold
paths.

What failed or was not checked
------------------------------

- Shared ties, narrow channels, SRAM input branches and the crossbar
  region were each taken to global route and dropped, for the reasons
  above. The read words stay at run 66's length (28,533 um routed against
  28,796).
- The area split's placeable area counts row sites; the plan's 14,755 um2
  for run 66 is the core less the row block, which also holds 204 um2 of
  rows that the tapcell step cuts.
- No floorplan moved the row from release 1.0's 2/5 rule; the crossbar's
  position was changed only by the region.
