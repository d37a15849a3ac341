derivative-01: floorplan and placement of the 2:1 derivative
=============================================================

``tone_engine_2to1`` is revision 2 laid out anew in the parent's 2:1 slot,
from revision 2's synthesis (41,954 cells). This record covers the
floorplans that were judged at global route, the one that was kept, and
what its layout run to GDS gave before sign-off. Runs 56 and 57 were made
with the flow of commit 1e0f19a, run 56 with ``MACRO_CLUSTER_WEST`` at 0.4
and run 57 with the committed 0.21; run 57 went on to GDS and is the layout
that signoff-09 signs off. Each stage ran at 8 threads.

The floorplan
-------------

The slot fixes the die at 204.768 x 103.680 um and the core at 200.448 x
99.360 um. The floorplan script reported 7,893.6 um2 of cells with their
scan flops and 2,809.0 um2 of macros, 53.74% of the core, and the 27 spare
groups bring it to 53.97%. The LUT pairs stand in two rows round a band
from y 37.784 to 65.920 um. The read pins of all ten macros land on M4
tracks, the south pairs' at 0.024 um above the core edge, and the floorplan
check passes on the floorplan (27 items, the five chain items left to the
placed design) and on the placed design (32 items).

Two positions of the cluster were taken to global route, each a few minutes
at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure, at global route
     - Run 56, cluster share 0.4
     - Run 57, cluster share 0.21
     - Release 1.0, run 50
   * - Cluster x
     - 60.480 to 114.912 um
     - 32.400 to 86.832 um
     - row from 61.8 to 197.6 um
   * - Interpolators (mean x of their registers)
     - 42 and 48 um, west of the cluster
     - 102 and 101 um, east of it
     - 257 and 233 um, east of the row
   * - Corner crossbar (mean of its registers)
     - 61.2, 49.8 um
     - 83.6, 50.4 um
     - 226.5, 51.0 um
   * - Farthest LUT read pin from the crossbar (Manhattan)
     - 71.7 um
     - 69.0 um
     - 142.4 um
   * - LUT read words (half perimeter, 480 nets)
     - 10,162 um
     - 10,117 um
     - 34,402 um
   * - Global-route overflow (final report's total)
     - 26
     - 9
     - 425
   * - Wire length (global route)
     - 517,164 um
     - 517,991 um
     - 653,900 um
   * - Setup at SS after the route's repair
     - +58.2 ps
     - +41.7 ps
     - -34.1 ps

.. image:: ../doc/placement_2to1_run56.png
   :width: 800
   :alt: run 56's placement, the LUT cluster in the middle and logic filling the west end

.. image:: ../doc/placement_2to1_run57.png
   :width: 800
   :alt: run 57's placement, the histogram pair and the LUT cluster in the west half, logic east of it

With the cluster at 0.4 of the free width, 58 um of core west of it held
far more room than the matrix, shapers and histogram need, and the placer
filled it with both interpolators, against the plan's west-to-east flow;
the crossbar followed them to the cluster's west end. At 0.21 the
histogram pair stands at the west edge beside the luminance and histogram
logic, and the interpolators, tone curves and output crossbar lie east of
the cluster in that order. We kept 0.21: it follows the plan, and it left a
third of the overflow. Its setup is lower at this stage but positive, and
the route and the routed ECO took it to +55.2 ps at sign-off. A share of
0.2 was tried first and stopped in the macro script (FLW-0918), because the
histogram pair and its 2 um halo no longer fit west of the cluster.

In both positions the crossbar's registers sit at the end of the cluster
that faces the interpolators, not at the band's middle, so the farthest
read pin is about 70 um from them and not the plan's about 45 um, which
assumed the crossbar at the middle. The read words are still less than a
third of release 1.0's. The congestion report after the route's repair
lists six gcell edges over capacity, four over the macros (LUT write masks)
and two in the logic area (scan chain and logic), and detailed routing
closed with no violation.

The clock
---------

The feeder runs from x 4.2 to 59.5 um at y 51.9 um, the middle of the band,
and the tree starts at the middle of the south row. Each SRAM's clock
buffer sits on the band side of its macro. At SS after sign-off extraction
(``make signoff-scripts``) the ``clk`` registers arrive at 261.3 to
287.4 ps (mean 271.7, spread 26.1 ps) against release 1.0's 293.1 to
329.9 ps (mean 312.9, spread 36.8 ps), and the SRAMs 3.9 ps before the
registers' mean.

Run 57 to GDS
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold cells added
     - Figures
   * - Tree and its repair
     - 922
     - registers 268.3 to 291.4 ps at SS on estimated wires
   * - Global route and its repair
     - 286
     - setup +41.7 ps
   * - Detailed route
     - 0
     - 0 violations
   * - Routed ECO (extracted)
     - 2,425
     - before: setup -2.8 ps, hold -1.5 ps; after: setup +49.8 ps, hold
       +12.2 ps, 4,897 nets routed again, 0 DRC markers
   * - Final report
     -
     - setup +49.8 ps (SS), hold +12.2 ps (FF), histogram loop +73.8 ps

The layout has 3,635 hold cells against release 1.0's 1,837. Of the ECO's
2,425, 2,120 sit on the D pins of the curve knots' active copies in the
register file. Each curve's 650 active flops hang behind one gate and their
shadows behind a gate per knot, and the register file is spread over the
east two thirds of the core, so the two branches share only the tree's
first levels. On one such path (curve 3, knot 40 at FF) the reconvergence
credit is 8.5 ps against 16.0 ps on release 1.0, where both branches share
four levels; with the same data path, the ECO's 13.5 ps margin then pads
it. Placing each curve's shadow and active gates under one branch would
cure it; that was not tried.

The histogram loop's worst path starts at the histogram bank 1 macro,
clocked at 270.0 ps at SS, and ends at ``h2_count[31]``, whose gate branch
arrives at 232.2 ps: 38 ps of skew against the loop, where release 1.0's
worst loop path started at a register. The loop keeps +73.8 ps, against
+102.3 ps on release 1.0.

Not done here: no floorplan between 0.21 and 0.4 was tried, and the loop's
skew and the curve registers' hold cells were not worked on.
