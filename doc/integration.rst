Integration notes
=================

``tone_engine`` is delivered as one flat ASAP7 hard macro with 64 curve
segments (``CURVE_SEGMENTS = 64``). It sits in the ISP back end between the
demosaic partition to the north and the statistics block to the south, and
each of the SoC's two ISP pipes holds one copy. Every figure below comes from
the signed-off layout (layout run 50, signoff-05) unless another run is
named. The 2:1 derivative, ``tone_engine_2to1``, has a section of its own,
and so have its revision 3, the power recovery (``tone_engine_lp``), the
compact strip (``tone_engine_compact``) and its second and third layouts
(``tone_engine_compact_b`` and ``tone_engine_compact_c``), and the
derivative's respin (``tone_engine_2to1_b``).

Views
-----

``make views`` builds the hand-off set into ``build/views`` from the final
layout, and ``make views GRADE=1200`` the 833 ps grade's into
``build/1200/views``, with the same file names. The views are generated and
are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``tone_engine.gds``
     - the SRAM macros stay references to ``fakeregfile_128x64``, because
       the kit has no layout for them
   * - Abstract
     - ``tone_engine.lef``
     - 289.872 x 73.440 um, signal pins on M4 on the west and east edges,
       M1 to M9 obstructed, supply pins ``VDD`` and ``VSS`` on M9
   * - Timing, slow
     - ``tone_engine_ss.lib``
     - SS 0.63 V 100 C, from the extracted layout
   * - Timing, fast
     - ``tone_engine_ff.lib``
     - FF, from the extracted layout, in a session of its own
   * - Netlist
     - ``tone_engine.v``
     - the final netlist with its scan chains
   * - Parasitics
     - ``tone_engine.spef``
     - from the final stage's extraction; ASAP7 has one set of RC rules,
       so one file serves both corners
   * - Constraints
     - ``tone_engine_func_ss.sdc``, ``tone_engine_func_ff.sdc``,
       ``tone_engine_shift_ss.sdc``, ``tone_engine_shift_ff.sdc``
     - the block's own constraints for each mode, in ps and fF, with the
       port delays' reference register resolved at each corner, so that
       they read in any timer session (run views-02)

The timing models are written with the block's clocks propagated and its
5% OCV derates, without the input driving cell. Their input setup and hold
checks carry the derates, and their clock to output arcs do not, so the
parent must derate the model's cell delays by 0.95 early and 1.05 late, as
it does any other cell's. Read that way in a parent session, with the block
as its only instance, the models gave every pixel and APB input and every
writer output within 1.0 ps of the block's own timing at SS and at FF (run
views-01, ``make views-check``).

The SRAM timing rests on a typical-only view with a 10% derate, so every
figure through a macro is an estimate.

Outline and pins
----------------

The die is 289.872 x 73.440 um (21,288 um2) and the core 285.552 x 69.120
um. The long edges carry no pins, so the neighbors to the north and south
may abut. Every signal pin is on M4, and the pins of each group are spread
evenly over their stretch of the edge, each bus from bit 0 in the south.

.. list-table::
   :header-rows: 1

   * - Edge and stretch
     - Pins, south to north
   * - West, middle
     - ``clk``, with 2 um free on each side
   * - West, south half
     - ``scan_in[0]`` to ``[7]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``pclk``, ``presetn``
   * - West, north half
     - ``rst_n``, ``s_axis_pix_tvalid``, ``s_axis_pix_tuser``,
       ``s_axis_pix_tlast``, ``s_axis_pix_tdata``,
       ``s_axis_pix_tready``, ``scan_en``, ``test_mode``, ``scan_in[8]`` to
       ``[15]``
   * - East, whole height
     - ``scan_out[0]`` to ``[7]``, ``m_axis_out0_tvalid``,
       ``m_axis_out0_tuser``, ``m_axis_out0_tlast``, ``m_axis_out0_tdata``,
       the same four of ``m_axis_out1``, ``scan_out[8]`` to ``[15]``

That is 158 pins on the west edge and 86 on the east edge.

Clocks and resets
-----------------

``clk`` (941 ps) and ``pclk`` (5 ns) are asynchronous to each other. In scan
shift every clock port runs at 5 ns. Insertion is the latest clock arrival
at the registers' clock pins from the block's pin, with the extracted wires
and the 5% derate (``make signoff-clocks``). The two modes give the same
figures.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - SS min, mean, max (ps)
     - SS skew (ps)
     - FF min, mean, max (ps)
     - FF skew (ps)
   * - ``clk``, 11,464 registers
     - 293.1, 312.9, 329.9
     - 36.8
     - 177.3, 191.1, 204.7
     - 27.3
   * - ``clk``, 20 SRAM clock pins
     - 304.0, 311.7, 321.4
     - 17.4
     - 192.7, 197.7, 204.4
     - 11.8
   * - ``pclk``, 89 registers
     - 116.6, 119.6, 120.9
     - 4.4
     - 70.3, 71.5, 72.7
     - 2.4

The port budgets count from the mean clock arrival at the block's registers:
the constraints take a register near that mean as the reference of every
port delay. The pixel inputs and ``s_axis_pix_tready`` have 376 ps, the
writer ports 425 ps and the APB ports 2.5 ns, each against its own clock.
The parent's tree should therefore deliver ``clk`` to the block's pin about
313 ps (SS) and 191 ps (FF) ahead of its own registers that face the block.

Both clocks must run while either reset is asserted, for at least 32 ``clk``
cycles for ``rst_n`` and 8 ``pclk`` cycles for ``presetn``. Each reset passes
a two-flop synchronizer in its own domain. ``test_mode`` bypasses both
synchronizers.

The writers must sample both ports in the same cycle, with no backpressure.
A pixel leaves 16 cycles after the input accepts it, on both ports.

Power
-----

``VDD`` and ``VSS`` are M9 straps, 26 and 27 pin shapes. The workload of the
bench at 941 ps draws 92.2 mW at TT, of which 83.6 mW are the ten SRAMs by
their Liberty view's own power figures (about 8.4 mW each). The static IR
analysis instead takes 2.5 mW for each SRAM, the figure of the limits, with
every M9 strap as a source, and gives 0.68% (4.7 mV) on each rail. The drops
add, so the parent's grid and bumps may take 2.3% of the 3% budget. With the
SRAMs at their view's figure the block's own drop would be higher, and no
bump positions were given, so both figures are estimates.

Test
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Scan ports
     - ``scan_in[15:0]`` (west), ``scan_out[15:0]`` (east), ``scan_en``,
       ``test_mode``
   * - Chains
     - 16: chains 0 to 14 on ``clk``, 764 or 765 flops each, chain 15 on
       ``pclk``, 87 flops
   * - Shift
     - 200 MHz on both clocks, ``scan_en`` = 1, ``test_mode`` = 1
   * - Chain order
     - along each clock tree, so neighbours share a leaf driver; a chain
       inverts at every flop, because the scan flops have only QN
   * - Flops on no chain
     - the 4 reset synchronizer stages, which must stay plain flops fed by
       the raw reset

Scan shift was simulated through all 16 chains on the final netlist. No
ATPG pattern set and no fault coverage were made.

Speed grade 1200
----------------

``tone_engine_1200`` is the same block closed at 833 ps (1.2 GHz) at SS
0.63 V 100 C with 5% OCV: the same RTL, SRAMs, bench and outline, the same
pins in the same order on the same edges and layers, and supply pins on M9,
so it replaces release 1.0 in its parent without a change to the parent's
floorplan (the sign-off command's frozen check holds pins, pin order and
outline to release 1.0's final layout, signoff-06). Only its netlist, which
synthesis built for 833 ps, and its layout differ. Its figures come from
layout run 52 and signoff-06. The grade is signed off since release 1.2:
SIGNOFF PASS in signoff-07, on the same layout, with every bench run,
gatesim, coverage and mutant run at 833 ps.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - SS min, mean, max (ps)
     - SS skew (ps)
     - FF min, mean, max (ps)
     - FF skew (ps)
   * - ``clk``, registers
     - 302.6, 319.6, 334.0
     - 31.5
     - 183.2, 195.8, 205.7
     - 22.5
   * - ``clk``, 20 SRAM clock pins
     - 311.3, 324.5, 334.9
     - 23.6
     - 197.5, 208.8, 217.4
     - 19.9
   * - ``pclk``, registers
     - 145.1, 147.8, 149.7
     - 4.6
     - 84.3, 86.4, 88.2
     - 3.9

The parent's tree should deliver ``clk`` to the block's pin about 320 ps
(SS) and 196 ps (FF) ahead of its own registers that face the block, about
7 ps (SS) and 5 ps (FF) earlier than for release 1.0; the port budgets are
release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1200 (833 ps)
     - Release 1.0 (941 ps)
   * - Setup slack at SS, hold slack at FF
     - +53.9 ps, +11.6 ps
     - +56.4 ps, +10.6 ps
   * - Workload power at TT (SRAMs by their view)
     - 100.3 mW (91.0 mW)
     - 92.2 mW (83.6 mW)
   * - Static IR drop per rail, 2.5 mW per SRAM
     - 0.74% (5.2 mV)
     - 0.68% (4.7 mV)
   * - SLVT share of cells
     - 8.85% of 48,979
     - 8.28% of 47,896
   * - Hold cells
     - 2,429
     - 1,837

The limits' 2.5 mW per SRAM is the figure at 1.0625 GHz. At 1.2 GHz the
same energy per access gives 2.83 mW, so the grade's 0.74% is an estimate
at 2.5 mW. Scaled to 2.83 mW, the drop is at most 0.74% x 2.83 / 2.5 =
0.83% (5.8 mV) on each rail: the scaling takes the whole drop as SRAM
current, while the cells' share of it is already at 833 ps, so the true
figure lies between the two. The parent's grid and bumps may then take
2.17% of the 3% budget. No IR analysis was run at 2.83 mW.

Revision 2
----------

Revision 2 (release 1.3) adds a window to the luminance histogram, so the
auto-exposure firmware can meter a rectangle of the frame and leave out
letterbox bars, a dark sensor border or a fixed overlay. It is an ECO on
release 1.0's routed layout (run 55 on run 50, signoff-08): the ports,
pins, pin order, outline, latency, pixel path and timing budgets are
release 1.0's, and no cell of release 1.0 moved. ``make views ECO=eco1``
writes its views into ``build/eco1/views`` under the macro name
``tone_engine``, with the same file names; the LEF's 246 pins are those of
release 1.0's LEF, shape for shape (the two LEFs are the same file), so
revision 2 drops into the parent with no change to its floorplan. Its
timing models match the block's own port timing within 1.0 ps at SS and FF
(``make views-check ECO=eco1``, release-1.3).

Registers. Revision 2 adds two registers and changes the ID; the rest of
the map is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - ``0x54520002``
     - revision 2 (release 1.0 reads ``0x54520001``)
   * - ``0x0C0``
     - HIST_WINDOW_X
     - ``0x0FFF0000``
     - [11:0] first column, [27:16] last column; shadowed
   * - ``0x0C4``
     - HIST_WINDOW_Y
     - ``0x0FFF0000``
     - [11:0] first line, [27:16] last line; shadowed

Firmware use. Firmware that reads ID 1 must leave the window registers
alone: on release 1.0 they are unmapped and an access completes with
PSLVERR. On revision 2 it writes the window with the rest of the frame's
parameters and then COMMIT, as for ROUTE. The next SOF pixel carries the
token, and that frame is the first counted with the new window, its SOF
pixel included. A window write while commit is pending is refused with
PSLVERR and must be retried after the pending bit clears. The frame counter,
the swap flag and the bank swap still follow every SOF pixel, inside the
window or not, so the interrupt and the histogram reads work as before.
The reset window counts every pixel of a frame up to 4096 x 4096, which is
release 1.0's histogram; columns and lines past 4095 count as 4095.

Figures that changed against release 1.0 (signoff-08 and eco1-01):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2
     - Release 1.0
   * - Setup slack at SS, hold slack at FF
     - +36.1 ps, +7.7 ps
     - +56.4 ps, +10.6 ps
   * - ``clk`` at registers, SS min, mean, max
     - 296.7, 315.9, 341.2 ps (spread 44.4 ps)
     - 293.1, 312.9, 329.9 ps (spread 36.8 ps)
   * - ``clk`` at registers, FF min, mean, max
     - 179.5, 192.7, 210.4 ps (spread 30.9 ps)
     - 177.3, 191.1, 204.7 ps (spread 27.3 ps)
   * - Placed cells, SLVT share
     - 48,558, 8.31%
     - 47,896, 8.28%
   * - Workload power at TT, static IR drop per rail
     - 92.2 mW, 0.68% (4.7 mV)
     - 92.2 mW, 0.68% (4.7 mV)
   * - Scan chains on ``clk``
     - 764 to 781 flops
     - 764 to 765 flops

The parent's tree should deliver ``clk`` to revision 2's pin about 316 ps
(SS) and 193 ps (FF) ahead of its own registers that face the block, 3 ps
and 2 ps earlier than for release 1.0. The 1.2 GHz grade stays revision 1.

The 2:1 derivative
------------------

``tone_engine_2to1`` is revision 2 laid out anew for a parent slot with a
2:1 outline, with spare cells for a later metal-only change. Its function,
registers (ID ``0x54520002``), ports, pin order on each edge, latency, port
budgets and scan ports are revision 2's, and firmware treats it as revision
2 in every respect. Its outline, pin positions and layout are its own, so it
does not fit the strip's place. The figures below come from layout run
57 and signoff-09.

Views. ``make views DERIVATIVE=2to1`` writes the
hand-off set into ``build/2to1/views``, the same views as release 1.0's
under the macro name: ``tone_engine_2to1.gds``, ``tone_engine_2to1.lef``,
``tone_engine_2to1_ss.lib``, ``tone_engine_2to1_ff.lib``,
``tone_engine_2to1.v``, ``tone_engine_2to1.spef`` and the four SDCs
``tone_engine_2to1_func_ss.sdc``, ``_func_ff.sdc``, ``_shift_ss.sdc`` and
``_shift_ff.sdc``. The LEF macro, the Liberty cells and libraries, the GDS
top cell, the netlist module and the parasitics' design are renamed
together, so the derivative and the strip can sit in one parent library.
``make views-check`` with the same variables checks the names and compares
the models with the block's own port timing, which they match within
0.7 ps at SS and FF.

Outline and pins. The die is 204.768 x 103.680 um (21,230 um2) and the core
200.448 x 99.360 um, with 2.16 um margins. The north and south edges carry
no pins, so the neighbors there may abut. Every signal pin is on M4, and
each bus runs from bit 0 in the south. The pins of each stretch are spread
evenly, one at the middle of each equal share, and each is snapped to the
nearest free M4 track at the die edge. The stretches run from 1 um above the
core's bottom edge to 1 um below its top edge, with ``clk`` in the middle of
the west edge and 2 um free on each side of it.

.. list-table::
   :header-rows: 1

   * - Edge and stretch (y, um)
     - Pitch
     - Pins, south to north
   * - West, 51.84
     - 
     - ``clk``
   * - West, 3.16 to 49.84
     - 0.497 um
     - 94: ``scan_in[0]`` to ``[7]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``pclk``, ``presetn``
   * - West, 53.84 to 100.52
     - 0.741 um
     - 63: ``rst_n``, ``s_axis_pix_tvalid``, ``s_axis_pix_tuser``,
       ``s_axis_pix_tlast``, ``s_axis_pix_tdata``, ``s_axis_pix_tready``,
       ``scan_en``, ``test_mode``, ``scan_in[8]`` to ``[15]``
   * - East, 3.16 to 100.52
     - 1.132 um
     - 86: ``scan_out[0]`` to ``[7]``, ``m_axis_out0_tvalid``,
       ``m_axis_out0_tuser``, ``m_axis_out0_tlast``, ``m_axis_out0_tdata``,
       the same four of ``m_axis_out1``, ``scan_out[8]`` to ``[15]``

Supply pins. ``VDD`` and ``VSS`` are M9 straps over the full height, 18 and
19 pin shapes, laid by release 1.0's grid rules from the core origin. The
workload of the bench at 941 ps draws 91.5 mW at TT. The static IR
analysis, with 2.5 mW for each SRAM and every M9 strap as a source, gives
0.77% (5.4 mV, VSS) on each rail, so the parent's grid and bumps may take the rest
of the 3% budget.

Clocks. Insertion is measured as for release 1.0 (``make signoff-clocks
DERIVATIVE=2to1``), and the two modes give the same figures.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - SS min, mean, max (ps)
     - SS skew (ps)
     - FF min, mean, max (ps)
     - FF skew (ps)
   * - ``clk``, 11,639 registers
     - 261.3, 271.7, 287.4
     - 26.1
     - 158.0, 165.1, 174.6
     - 16.6
   * - ``clk``, 20 SRAM clock pins
     - 260.4, 267.8, 274.6
     - 14.1
     - 165.2, 170.0, 176.1
     - 10.9
   * - ``pclk``, 89 registers
     - 115.2, 116.0, 116.9
     - 1.7
     - 66.2, 67.3, 68.8
     - 2.6

The port budgets are release 1.0's and count from the mean clock arrival at
the block's registers, so the parent's tree should deliver ``clk`` to the
derivative's pin about 272 ps (SS) and 165 ps (FF)
ahead of its own registers that face the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 derivative
     - Revision 2
   * - Setup slack at SS, hold slack at FF
     - +55.2 ps, +10.4 ps
     - +36.1 ps, +7.7 ps
   * - Placed cells, SLVT share
     - 48,647, 1.56%
     - 48,558, 8.31%
   * - Utilization, routed
     - 57.2%
     - 57.9%
   * - Scan chains on ``clk``
     - 775 to 776 flops
     - 764 to 781 flops

Test. The scan ports and the shift are revision 2's. The chains are
stitched anew by location, with the 54 spare flops on the ``clk`` chains.

Spare cells. The derivative holds 27 groups of spare cells on a grid of
about 25 um, which a later metal-only change can draw on. Every site of
every row lies within 28.1 um (Manhattan) of a spare cell of
each kind. The spare cell report (``make spare-report DERIVATIVE=2to1``)
lists each group's position.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Total
   * - ``nand2``
     - NAND2x1_ASAP7_75t_L
     - 2
     - 54
   * - ``nor2``
     - NOR2x1_ASAP7_75t_L
     - 2
     - 54
   * - ``inv``
     - INVx1_ASAP7_75t_L
     - 2
     - 54
   * - ``and2``
     - AND2x2_ASAP7_75t_L
     - 1
     - 27
   * - ``or2``
     - OR2x2_ASAP7_75t_L
     - 1
     - 27
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_L
     - 1
     - 27
   * - ``oai22``
     - OAI22x1_ASAP7_75t_L
     - 1
     - 27
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 1
     - 27
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 2
     - 54
   * - ``tie``
     - TIELOx1_ASAP7_75t_L
     - 1
     - 27
   * - All
     - 
     - 14
     - 378

The cells of group ``NN`` (00 to 26) are named ``spare_gNN_<kind>_<i>`` and
``spare_gNN_tie``, and their tie net ``spare_gNN_low``. Gate inputs and flop
D pins are tied low and gate outputs are open, so the spare cells change no
function. The specification (*The 2:1 derivative*) describes how a change
uses them.

The derivative's views were checked against its own timing on the same
layout only, as release 1.0's were, and no ATPG was run on it.

Revision 3 of the 2:1 derivative
--------------------------------

Revision 3 adds a commit interrupt to ``tone_engine_2to1``, so firmware can
wait on ``apb_irq`` for a commit to complete in place of polling STATUS. It
is a metal-only change of run 57 on the derivative's spare cells: every
cell keeps its master, place and orientation, and the ports, pins, pin
order, outline and clock tree are run 57's. Revision 3 exists only as the
derivative. The strip's ``tone_engine`` and the 1.2 GHz grade have no
revision 3.

Views. ``make views DERIVATIVE=2to1 ECO=eco2`` writes the hand-off set into
``build/2to1_eco2/views`` under the same macro name, ``tone_engine_2to1``,
and the same file names as the derivative's. The LEF is run 57's, and
``make views-check DERIVATIVE=2to1 ECO=eco2`` fails if it differs in any
byte. The Liberty models, the netlist, the parasitics and the GDS are new,
so a parent that takes revision 3 swaps those four and keeps its floorplan.

Registers. Revision 3 changes the ID and adds bit 1 to two registers. The
rest of the map is revision 2's.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - ``0x54520003``
     - revision 3 (revision 2 reads ``0x54520002``)
   * - ``0x010``
     - IRQ_STATUS
     - 0
     - [0] swap flag, [1] commit flag, write 1 to clear
   * - ``0x014``
     - IRQ_ENABLE
     - 0
     - [0] swap interrupt enable, [1] commit interrupt enable

Firmware use. ``apb_irq`` now also carries the commit interrupt, as one level
with the swap interrupt. Firmware that reads ID 3 may set IRQ_ENABLE bit 1,
write its shadows and COMMIT, and wait for the interrupt. The commit flag
is set at the edge at which commit pending clears, so the next parameter
set may be written as soon as the flag is seen. Firmware reads IRQ_STATUS
to learn which flag is set and clears the commit flag by writing 1 to bit
1. It writes 1 only to the bits it has handled, because a 1 in bit 0
clears the swap flag too. A COMMIT refused while a commit is pending sets
no flag of its own. On revision 2, bit 1 of both registers reads zero and
is ignored, so firmware that reads ID 2 must poll STATUS as before.

Spare cells after the change. Revision 3 uses 17 spare cells in 4 of the 27
groups (16, 15, 17 and 01). Group 16, nearest the IRQ registers, keeps only
its BUF and tie free. A used spare stays placed and fixed where it was. The
spare cell report lists each used spare with the function it took and
judges the reach to free spares against the bound in the specification
(*Tone rendition engine specification*, section *Revision 3*).

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed
     - Used
     - Free
   * - ``nand2``
     - 54
     - 2
     - 52
   * - ``nor2``
     - 54
     - 2
     - 52
   * - ``inv``
     - 54
     - 3
     - 51
   * - ``and2``
     - 27
     - 4
     - 23
   * - ``or2``
     - 27
     - 1
     - 26
   * - ``aoi22``
     - 27
     - 2
     - 25
   * - ``oai22``
     - 27
     - 1
     - 26
   * - ``buf``
     - 27
     - 0
     - 27
   * - ``flop``
     - 54
     - 2
     - 52
   * - ``tie``
     - 27
     - 0
     - 27
   * - All
     - 378
     - 17
     - 361

The ties of the four groups still drive their free spares, and one of them
holds the unused input of the OAI22 that revision 3 uses.

The power recovery
------------------

``tone_engine_lp`` (release 1.6) is a drop-in replacement for revision 2 on
the strip. Its function, registers, ID (``0x54520002``), ports, pin order,
latency and port budgets are revision 2's, and firmware sees no
difference. ``make views LP=1`` writes its views into ``build/lp/views``
under the macro name ``tone_engine``, with the same file names. The LEF is
run 55's, byte for byte (``make views-check LP=1`` compares it), so the
parent's floorplan stays as it is. The timing models match the block's own
port timing within 1.0 ps on 170 ports at SS and FF.

Inside, each SRAM clock pin is gated by its accesses, four LUT banks are
read for each pixel, and the read registers are clocked only for the banks
read. The parent supplies nothing new: ``scan_en`` opens the macro gates in
shift as it opens every gate of the block.

Figures that changed against revision 2 (signoff-11, power-01):

.. list-table::
   :header-rows: 1

   * - Figure
     - tone_engine_lp (run 66)
     - Revision 2 (run 55)
   * - Power at TT in the streaming window: total, SRAMs
     - 58.2 mW, 43.6 mW
     - 99.5 mW, 83.8 mW
   * - Power at TT over the whole workload: total, SRAMs
     - 41.1 mW, 33.1 mW
     - 92.2 mW, 83.6 mW
   * - Static IR drop per rail (window power)
     - 0.45%
     - 0.68% (whole run)
   * - Setup slack at SS, hold slack at FF
     - +55.3 ps, +7.3 ps
     - +36.1 ps, +7.7 ps
   * - ``clk`` at registers, SS and FF mean
     - 334.0 ps, 199.2 ps
     - 315.9 ps, 192.7 ps
   * - Placed cells, SLVT share
     - 48,857, 3.10%
     - 48,558, 8.31%

The parent's tree should deliver ``clk`` to the variant's pin about 334 ps
(SS) and 199 ps (FF) ahead of its own registers that face the block, 18 ps
and 6 ps earlier than for revision 2. Both figures include the 2.5 mW for
each SRAM that the limits add, and the window is the workload's streaming
part, the block's operating point.

The compact strip
-----------------

``tone_engine_compact`` (release 1.7) is ``tone_engine_lp`` in a shorter
slot on the strip. Its RTL, bench and netlist are those of
``tone_engine_lp``, so its function, registers, ID (``0x54520002``), ports,
pin order, pin layer (M4), height, latency and port budgets are the same,
and firmware sees no difference. ``make views COMPACT=1`` writes its views
into ``build/compact/views`` under the macro name ``tone_engine``, with the
same file names, and the netlist's module is ``tone_engine`` too, so it
takes the place of ``tone_engine_lp`` in the parent's library.

Outline and pins. The die is 266.544 x 73.440 um (19,575 um2) and the core
262.224 x 69.120 um, with 2.16 um margins. The west edge and the height are
those of run 66, and the east edge stands 23.328 um further west, so the
writers' neighbour moves west by that much and the demosaic partition and
the statistics block keep their rows. The pins follow run 66:

- west pins at exactly their positions in run 66, so the upstream stage
  abuts as before;
- east pins at their y and order in run 66, on the new east edge;
- no pins on the north and south edges.

``make views-check COMPACT=1`` holds the LEF's size and pins to the slot,
and fails on run 66's LEF.

Inside, the macro row with its 10.216 um channels, the power grid and the
clock are built as in ``tone_engine_lp``, and the parent supplies nothing
new. Power is reported as for the power recovery, at TT in the workload's
streaming window, with the 2.5 mW for each SRAM that the limits add: the
block draws 58.07 mW there, the SRAMs 43.6 mW of it, against run 66's
58.20 mW (signoff-12). The timing models match the block's own port timing
within 1.0 ps at SS and FF on 170 ports.

The compact strip's second layout
---------------------------------

``tone_engine_compact_b`` (release 1.8) is a drop-in replacement for
``tone_engine_compact``: the same netlist, function, registers, ID
(``0x54520002``), latency, outline (266.544 x 73.440 um), ports, pins, pin
order and port budgets, laid out with a new clock tree inside. ``make views
COMPACT=b`` writes its views into ``build/compact_b/views`` under the macro
name ``tone_engine``, with the same file names and module name, and ``make
views-check COMPACT=b`` holds its LEF equal to run 74's (a pin moved by one
track fails). Its timing models match the block's own port timing within
1.0 ps at SS and FF on 170 ports (run 81).

The parent sees the same abstract, so no placement or routing in the parent
changes. Inside, the hold margin is release 1.0's again: hold at FF is
+11.4 ps at sign-off against the compact strip's +8.8 ps, and setup at SS
+62.2 ps. Power is reported at TT in the workload's streaming window with
the 2.5 mW for each SRAM that the limits add: the block draws 58.30 mW
there, 0.23 mW more than ``tone_engine_compact``, of which the clock tree
4.37 mW (signoff-13). The SRAMs draw 43.6 mW as before.

The compact strip's third layout
--------------------------------

``tone_engine_compact_c`` (release 1.9) is a drop-in replacement for
``tone_engine_compact`` and ``tone_engine_compact_b``, with the same
netlist, function, registers, ID (``0x54520002``), latency, outline,
ports, pins, pin order and port budgets. ``make views COMPACT=c`` writes its
views into ``build/compact_c/views`` under the macro name ``tone_engine``,
with the same file names and module name, and the LEF is equal to run 74's.
Its timing models agree with the block's own port timing within 1.0 ps at
SS and FF on 170 ports (signoff-14).

The parent sees the same abstract, and supplies nothing new. Inside, the
clock tree below the register file's branches is built for power, cells with
setup to spare are sized down in the routed ECO, and the pixel input's
registers are padded for the gap to sign-off's extraction. The locked goals
keep hold at FF at least +10 ps and setup at SS at least +50 ps. A new tree
can move the clock arrival that the port budgets count from, so port skew is
checked again at sign-off against its 47.05 ps bound.

Power is reported at TT in the workload's streaming window with the 2.5 mW
for each SRAM that the limits add. The block draws 58.03 mW there, and its
logic (the total less the SRAMs) 14.47 mW, of which the clock tree
4.09 mW, against run 81's 58.30, 14.75 and 4.37 mW (signoff-14). Port skew
reads 25.0 ps against the 47.05 ps bound.

The 2:1 derivative's respin
---------------------------

``tone_engine_2to1_b`` is a drop-in replacement for revision 3 of the 2:1
derivative. Its function, registers, ID (``0x54520003``), commit interrupt,
ports, latency of 16 cycles on both writer ports and port budgets are
revision 3's. It is a new base-layer layout of revision 3, synthesized
whole with the power recovery's SRAM clock gating and four-bank LUT read,
in the derivative's slot.

It differs from revision 3 at a core reset alone: an access that the core
performed before the reset acted completes normally, and one that
completes with PSLVERR changed nothing (interface, *Requests that meet*).
Firmware that reads ID 3 cannot tell the two apart. On revision 3 and every
other level, a curve knot or LUT_HDR write that completes with PSLVERR
around a core reset may still have been performed, so firmware
writes that knot again after the reset, or that node with LUT_INDEX and
LUT_SDR before it; on the respin this is harmless.

Views. ``make views DERIVATIVE=2to1_b`` writes the hand-off set into
``build/2to1_b/views`` under the macro name ``tone_engine_2to1``, with the
derivative's file names and module name. The LEF must be equal to run 57's,
so the outline (204.768 x 103.680 um), the pins, their order and layer and
the supply straps are those of the derivative and revision 3, and the
parent's floorplan stays as it is. The Liberty models, the netlist, the
parasitics and the GDS are new, and a parent that takes the respin swaps
those four, as for revision 3. ``make views-check DERIVATIVE=2to1_b``
checks the names and compares the models with the block's own port timing.

Inside. The parent supplies nothing new. ``scan_en`` opens the SRAM clock
gates in shift, as it opens every gate of the block, and the scan ports and
the number of chains (16) are revision 3's. The 27 groups of spare cells
are placed afresh with run 57's kinds, grid and names, and all 378 cells
are free, because revision 3's commit logic is now synthesized.

Power and timing. Power is reported at TT in the workload's streaming
window with the 2.5 mW for each SRAM that the limits add, as for the power
recovery and the compact strip, and not over the whole workload as for the
derivative and revision 3. The SRAMs are bounded at 48 mW in the window.
The clock tree is new, so the clock insertion that the port budgets count
from moves, and the parent's tree must take its lead on the block's pin from
the respin's own figures rather than revision 3's. Port skew is checked
again at sign-off against its 47.05 ps bound.

.. list-table:: The respin against revision 3 (run 93, signoff-16 and reset-01; run 58, signoff-10)
   :header-rows: 1

   * - Figure
     - Revision 3
     - Respin
   * - Power at TT in the streaming window, of which the SRAMs
     - 98.1 mW, 83.5 mW (run 57's study, derivative-02)
     - 58.1 mW, 43.5 mW
   * - ``clk`` insertion at SS, mean and spread (own script)
     - 271.8 ps, 26.5 ps
     - 254.0 ps, 33.2 ps
   * - ``clk`` insertion at FF, mean
     - 
     - 154.4 ps
   * - Setup at SS, hold at FF
     - +55.2 ps, +10.5 ps
     - +60.7 ps, +12.5 ps
   * - Port skew at SS
     - 13.3 ps
     - 9.7 ps
   * - Models against the block, SS and FF
     - within 1.0 ps
     - within 1.0 ps on 170 ports (largest 0.5 ps)

The clock reaches the respin's registers about 18 ps earlier at SS than
revision 3's, so a parent that closed its interface on revision 3's models
should time it again on the respin's.

What was not checked
--------------------

- Figures through an SRAM rest on its typical-only view.
- IR drop comes from every M9 strap, not from bump positions.
- The models were compared with the block's own timing on the same layout
  only, not in a parent with its own tree.
- No ATPG and no at-speed test were run.
- For the 1200 grade, the IR drop at 2.83 mW per SRAM is a scaled
  estimate.
- Revision 2's views were checked against the block's own timing on run 55
  only, as release 1.0's were, and no ATPG was run on its new flops either.
- The power recovery's power is that of the bench's workload with the
  macros' Liberty energies and the 2.5 mW a macro that the limits add; no
  other workload was run, and the macros' own power model is not checked.
