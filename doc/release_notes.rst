Release notes
=============

Release 1.11
------------

Release 1.11 corrects the register file of ``tone_engine_2to1_b``, the
2:1 derivative's respin, and lays it out again (layout run 93). An access
that the core performs just before a core reset now completes normally, and
an access that completes with PSLVERR has changed nothing, for every
register and for the LUT node write. The respin's function is otherwise
revision 3's (ID ``0x54520003``), its slot, pins and LEF are run 57's, and
``make DERIVATIVE=2to1_b`` builds it in ``build/2to1_b`` with the patches of
``eco/ack1`` applied after those of ``eco/lp1``.

- The core reset used to clear the acknowledge of an access that the core
  had just performed. Where no ``pclk`` edge sampled it in the one core
  cycle that it stood, the APB side saw the core in reset and completed the
  access with PSLVERR, while a curve knot's shadow or a LUT word kept the
  write. The core now keeps the acknowledge, and the ACKNOWLEDGE state,
  through the reset until the request falls.
- **Every other level keeps this fault, as released**: release 1.0, the
  833 ps grade, revision 2, the derivative, revision 3,
  ``tone_engine_lp``, ``tone_engine_compact``, ``tone_engine_compact_b``,
  ``tone_engine_compact_c``, and the respin as released in 1.10 (run 91).
  On them a CURVE or LUT_HDR write that completes with PSLVERR around a
  core reset may have been performed; firmware writes the knot, or the
  node with LUT_INDEX and LUT_SDR, again after the reset.
- The respin's bench writes a knot and a LUT node with ``rst_n`` falling at
  each of 45 core cycles across the access, reads the knot back and sends
  pixels through the node, and requires that a write completed with PSLVERR
  changed neither (``reset_core``). ``make reset-writes-bad
  DERIVATIVE=2to1_b`` runs it on the sources without the fix, where it
  fails. The bench and model no longer forget a node or knot at a core
  reset.
- No configuration excludes a line from coverage any more. The one line
  that no input reaches, the register file's PERFORM branch taken when the
  request is low, is named by file and line for each configuration in
  ``signoff/uncovered``, and ``make coverage-uncovered`` holds the
  sign-off's list of lines not covered to it. The exclusion it replaces
  also hid two lines that the bench reaches; coverage is now 99.5% of lines
  and 99.3 to 99.4% of branches in every configuration.
- The specification's reset table, clock and interrupt sentences and the
  interface's APB, CURVE and commit interrupt sentences now state what the
  design does where they left behaviour open.
- Layout run 93 signs off (signoff-16) with the SRAMs at 43.52 mW in the
  window, the logic at 14.577 mW, setup +60.7 ps, hold +12.5 ps and
  8,480.3 um2 of standard cells, its LEF equal to run 57's. The global
  route leaves 4 edges over the derated capacity (run 91: 15); the read
  words stay longer than run 57's (reset-01).

Release 1.10
------------

Release 1.10 adds ``tone_engine_2to1_b``, the 2:1 derivative's respin. It
is revision 3 in function (ID ``0x54520003``, the commit interrupt, latency
16 cycles on both writer ports), synthesized whole from release 1.0's RTL
with the patches of ``eco/eco1``, ``eco/eco2`` and ``eco/lp1`` applied in
that order and no new RTL, and laid out anew in run 57's slot and pins. It
is a drop-in for the derivative's revision 3, with the LEF equal to run
57's and views under the macro name ``tone_engine_2to1``, and ``make
DERIVATIVE=2to1_b`` builds it in ``build/2to1_b``. Every earlier level
stays as released, and each released layout rebuilds byte for byte.

- Each SRAM clock pin is behind a gate of its own, as in
  ``tone_engine_lp``. Run 57's SRAM clock buffer stays, fed and placed as
  before, with the macro's two gates beside it, and the histogram banks'
  buffers hang on the net that feeds the count registers' gate.
- The corner crossbar's registers stand in a region at the middle of the
  band between the LUT pairs, the register file's copy groups under branch
  buffers as in ``tone_engine_compact_b``, and 378 fresh spare cells on run
  57's grid, all free.
- The routed ECO is the compact strip's third layout's with its power
  recovery. Every register whose D cone starts at a pixel input port now
  takes the pixel input's measured hold gap, and a slew or capacitance
  violation left on the routed wires takes another repair round.
- The locked goals are the SRAMs at most 48 mW in the streaming window,
  hold at least +10 ps, setup at least +50 ps and standard cells at most
  run 57's 8,588 um2.
- ``make signoff DERIVATIVE=2to1_b`` runs the derivative's scripts, the pin
  table against run 57's, the compact strip's copy-path, recovery and
  constant-tree checks and the white-box runs with the respin's own mutant
  table, with their bad cases in ``make signoff-scripts-bad
  DERIVATIVE=2to1_b``.
- Layout run 91 signs off (signoff-15) with the SRAMs at 43.52 mW against
  run 57's 83.52 and the logic at 14.562 mW against 14.608. Setup is +60.0
  ps and hold +12.6 ps, with 1,553 hold cells against 3,635 and 8,459.2 um2
  of standard cells. The loop gains 35 ps on run 57 (+109.2 ps) and the
  farthest LUT read pin comes from 69.0 to 45.3 um. The read words' length
  and the edges over the derated capacity stay open (derivative-02).

CI runs the respin's bench in revision 3's step, in place of revision 3's,
beside the syntheses and early runs of both. The early run on the respin's
synthesized netlist meets the sign-off command's fault on the two scan
false paths and has a 'tool:' row. The LEF bad cases of the earlier views
checks did not move a pin (they rewrote its DIRECTION line) and now move it
by one M4 track.

Release 1.9
-----------

Release 1.9 adds ``tone_engine_compact_c``, the compact strip's third
layout, which keeps the second layout's register-file branches and hold
margin and takes their logic power back. It is ``tone_engine_lp``'s netlist
with no RTL change, with the same bench, ID ``0x54520002`` and latency of 16
cycles, in run 81's slot, floorplan, macro row, channels, pins, power grid,
placement density and branches. It is a drop-in for ``tone_engine_compact``
and ``tone_engine_compact_b``, with the LEF equal to run 74's and views under
the macro name ``tone_engine``, and ``make COMPACT=c`` builds it in
``build/compact_c``. Release 1.0, the 833 ps grade, revision 2, the
derivative, revision 3, ``tone_engine_lp``, ``tone_engine_compact`` and
``tone_engine_compact_b`` stay as released.

- The tree below each register-file branch takes the fewest buffers and
  levels that hold the clock slew limit, with leaf buffers sized to their
  load and the gates placed to shorten the branch nets on the free-running
  clock.
- The routed ECO has a power recovery between its setup and hold repairs.
  It sizes cells down, or moves SLVT cells to LVT, only where every path
  through them keeps 60 ps of setup at SS on extracted wires and the count
  registers keep the loop's target. The clock network, hold cells,
  dont-touch cells and the constant ``test_mode`` and ``scan_en`` trees are
  left alone, and hold is repaired in both modes afterwards with 55 ps of
  setup kept.
- The ECO's hold repair gives the pixel input's registers 15.3 ps of hold
  uncertainty, their measured extraction gap on top, as the gated SRAM
  inputs take 15 ps.
- The locked goals are the second layout's with logic power in the window
  (the total less the SRAMs) at most 14.50 mW and setup slack at least
  +50 ps. The aim under that is derived from a split of run 81's power by
  instance (power-02).
- ``make recovery-check`` holds every cell that the recovery changed to
  55 ps of setup on the final layout in both modes, with its bad case in
  ``make signoff-scripts-bad COMPACT=c``, and ``make constant-tree-slew``
  checks the ``scan_en`` and ``test_mode`` trees with the constants lifted.
- Layout run 89 signs off (signoff-14) at 58.03 mW in the window, 14.47 mW
  of it in the logic against run 81's 14.75, with the clock tree at
  4.09 mW against 4.37. Setup is +60.9 ps and hold +10.7 ps, with 2,039
  cells changed by the recovery and 8,485.0 um2 of standard cells. The
  aim of 14.43 mW, 1,474 hold cells against 1,450 and the register clock
  spread of 101.2 ps stay open (power-02).

Release 1.8's picture of the register file's gates and branches was not of
the released layout. The picture's make target hard-coded the lower panel's
label as run 78, and the panel showed about 13 active gates a curve, the
copy per five knots of runs 76 to 80, where run 81 has five a curve. It is
now drawn from run 81's final DEF. Each panel takes its label from the
drawn DEF's SHA-256 in a table of released layouts (``runs/layouts.tsv``),
and a DEF that the table does not hold is refused.

Release 1.8
-----------

Release 1.8 adds ``tone_engine_compact_b``, the compact strip laid out once
more with a new clock tree for the register file, so that its routed ECO
can pad hold to release 1.0's margin again. It is a drop-in for
``tone_engine_compact``: the same netlist, function, ID ``0x54520002``,
latency, LEF, pins and views under the macro name ``tone_engine``. Release
1.0, the 833 ps grade, revision 2, the derivative, revision 3,
``tone_engine_lp`` and ``tone_engine_compact`` stay as released.

- Each copy group of the register file hangs under a branch buffer of its
  own, and each curve's active gate is copied once for each further 13
  knots, so that the shadow and active flops share the clock down to the
  branch and the active side is no deeper than the shadows'. No RTL change;
  the gate copies keep their enable and scan override, and the equivalence
  check proves every register's clock (layout run 81, ``runs/clock-01.rst``).
- The routed ECO pads hold to 13.5 ps, the SRAM inputs behind gated clocks
  with the 5 ps by which sign-off reads them worse, takes setup to 55 ps,
  keeps 50 ps of setup and the loop's target through its hold repair, and
  repairs hold again after sizing for slew.
- Signed off in signoff-13 with its locked limits, hold at least +10 ps and
  standard cells at most 8,544 um2 among them: hold +11.4 ps at FF, setup
  +62.2 ps at SS, 8,518.9 um2, 1,450 hold cells (57 on the register file's
  copies against 1,720 at the same margin on the old tree), the loop +116.1
  ps, 58.30 mW in the window.
- Open: the power in the window is 0.23 mW over the compact strip's (the
  clock tree 4.37 against 4.12 mW), and global routing leaves 24 edges over
  the derated capacity against 18.
- The copy-path check holds the final layout's copies to 15 ps of skew less
  credit, with the compact strip's run 74 as its bad case; the floorplan
  compare holds the placed design to run 74's floorplan; views-check holds
  the LEF equal to run 74's.
- CI lays the second layout out through placement beside the compact
  strip's steps, with its floorplan and scan checks and early run.

Release 1.7
-----------

Release 1.7 adds ``tone_engine_compact``, ``tone_engine_lp``'s netlist laid
out again in a slot 8% smaller, 266.544 x 73.440 um (19,575 um2), for the
parent to take the area back. Its function, ID ``0x54520002``, ports, pin
order, pin layer, height and latency are ``tone_engine_lp``'s, and its
views carry the macro name ``tone_engine``. The west pins stand where run
66 put them, and the east pins keep run 66's y and order on the new east
edge, 23.328 um further west. Release 1.0, the 833 ps grade, revision 2,
the derivative, revision 3 and ``tone_engine_lp`` stay as released.

- Laid out with release 1.0's floorplan rules in the slot (layout run 74):
  10.216 um macro channels, a start of 59% of the core, and a placement
  density set from its computed lower bound. Five floorplans went to
  global route and only the one within run 66's edges over the derated
  capacity was kept (``runs/area-01.rst``).
- Signed off in signoff-12 with the compact strip's locked limits:
  setup +60.3 ps at SS, hold +8.8 ps at FF, the histogram loop +64.0 ps,
  1,661 hold cells and 8,544 um2 of standard cells, 58.07 mW in the window
  with the SRAMs at 43.6 mW, IR drop 0.45%, coverage 100%, mutants 93.3%
  and 95.0%. Each figure is at least as good as run 66's.
- The count loop has its own setup target in the repairs before routing,
  and the compact strip's routed ECO pads hold to 11.5 ps and setup to
  55 ps. The ECO's second design repair keeps a 10% margin.
- The floorplan check holds the slot, the start, the channel range and
  every pin to the compact strip's settings and run 66's pin table, and
  views-check holds the LEF to the slot, each with its bad cases.
- CI builds the compact strip's placement, checks it and runs the early
  sign-off on it inside the power recovery's step.

Release 1.6
-----------

Release 1.6 adds ``tone_engine_lp``, a power recovery of the strip with
revision 2's function: the same registers, ID ``0x54520002``, ports, pins,
pin order, outline, latency and port-level bench, under the macro name
``tone_engine``, so it drops into revision 2's slot. Release 1.0, the
833 ps grade, revision 2 (run 55), the derivative (run 57) and revision 3
(run 58) stay as released, and their layouts rebuild byte for byte.

- Each SRAM clock pin is behind its own gate in ``sram_128x64``, opened by
  the port's access (``rclk`` on ``read_enable``, ``wclk`` on
  ``write_enable``) and held open by ``scan_en``. A pixel reads only the
  four LUT banks that hold its tetrahedron's corners, which are exactly the
  banks the corner crossbar selects, and each stage-8 read register is
  clocked only after its bank was read. Every bank is read while the core
  reset holds, as revision 2 effectively did.
- The SRAMs draw 43.6 mW in the workload's streaming window at TT (the
  locked goal is at most 48 mW), against 83.8 mW for revision 2, and the
  block 58.2 mW against 99.5 mW. Over the whole workload, LUT load
  included, the block draws 41.1 mW against 92.2 mW. The reason and each
  step's figures are in ``runs/power-01.rst``.
- Laid out anew with release 1.0's flow and floorplan (layout run 66). Each
  macro keeps release 1.0's clock buffer, and its two gates, resized to
  ICGx8DC, stand behind it under the pin end; every macro clock pin has 50
  to 59 ps of transition at SS and arrives within -9 to +20 ps of the
  registers on its port.
- Signed off: SIGNOFF PASS in signoff-11 with the variant's locked limits,
  its frozen table keeping run 55's ports, pins, pin order and outline,
  setup +55.3 ps at SS, hold +7.3 ps at FF, IR drop 0.45%, coverage 100%,
  mutants 93.3% and 95.0%; the white-box bench catches the three sign-off
  survivors and the three power-only mutants.
- Views under ``tone_engine``, the LEF equal to run 55's, the models within
  1.0 ps of the block.
- The routed ECO now repairs design rules again where its hold repair left
  a violation. CI places the variant through its clock tree and runs the
  early sign-off on it, beside the other variants.

The runs from a clean clone of the release commit are in
``runs/release-1.6.rst``.

Known limits: against the baseline layout (revision 2 laid out anew with
the same flow), the variant's setup is 1.1 ps lower, its hold 1.4 ps lower,
its histogram loop slack +56.7 ps against +141.1 ps and its hold cells
2,492 against 2,167 (power-01); the flow's own power recovery stopped at
global route, so no logic recovery was made.

Release 1.5
-----------

Release 1.5 is block revision 3, on the 2:1 derivative only: IRQ_STATUS[1]
is a commit flag, set at the edge at which commit pending clears and
cleared by writing 1, IRQ_ENABLE[1] enables it onto ``apb_irq``, and the ID
reads ``0x54520003``. Firmware can wait on the interrupt instead of polling
STATUS before it writes the next frame's shadows. Ports, pins, clocks,
latency and datapath timing are revision 2's. Release 1.0, the 833 ps
grade, revision 2 on the strip and the derivative as released in 1.4 stay
as released, and their layouts rebuild byte for byte.

- The change is metal only: layout run 58 is run 57's routed database with
  the two new registers and 15 gates on 17 spare cells of groups 01, 15,
  16 and 17, three pins of run 57 moved, and the 34 nets whose pins changed
  routed again (the router moved two neighbours). No cell, fill included,
  was added, removed, moved or resized, and the clock tree is unchanged.
- The new read terms join the read-data OR tree at inputs with 132 to 175
  ps of slack, not in front of the read data flops; every touched net keeps
  at least +85.4 ps of setup at SS and +34.8 ps of hold at FF, and no clock
  sink moved by more than 0.41 ps, so no spare was spent on repair.
- Signed off: SIGNOFF PASS in signoff-10 on run 58, with the derivative's
  locked limits, revision 3's bench (twelve runs, ``commit_irq`` added),
  equivalence with revision 3's synthesis, the frozen table keeping the
  base layers with no exception, and goals of no cell change and at most
  40 nets routed again (36). Setup +55.2 ps at SS, hold +10.5 ps at FF,
  91.5 mW, IR drop 0.77%.
- Views under ``tone_engine_2to1``: the LEF equals run 57's; Liberty,
  netlist, SPEF and GDS are new, with the models within 0.6 ps of the
  block.
- The spare-cell report lists used spares with their functions and holds
  the free ones within 55 um of every site (50.6 um, AND2); 334 of 351
  spare gates and flops stay free. Review findings M1 to M5 are fixed and
  covered (the review table). CI applies revision 3's patches, runs its
  bench and synthesizes it, and its early run has its own 'tool:' row for
  the scan false paths on the unstitched netlist.

The runs from a clean clone of the release commit are in
``runs/release-1.5.rst``.

Known limits: the router moved two nets that the change did not touch,
which the nets cap allows; the reach to a free AND2 is 50.6 um near groups
15 to 17, whose AND2s the change took; the derivative's own known limits of
release 1.4 stand.

Release 1.4
-----------

Release 1.4 adds ``tone_engine_2to1``, block revision 2 laid out anew for a
parent slot of about 2:1 (die 204.768 x 103.680 um, 21,230 um2, within
release 1.0's area), with spare cells for later metal-only changes. Its
function, registers, ports, pin order on each edge, latency and port
budgets are revision 2's. Release 1.0, revision 2's ECO and the 833 ps
grade stay as released, and their layouts rebuild byte for byte.

- The LUT banks stand in four mirrored pairs round a middle band, two
  against each long edge, the south pairs turned over (R180 and MX) and
  0.024 um above the core edge so that their pins land on M4 tracks. The
  histogram pair is at the north edge west of them. The LUT read words are
  a fifth of release 1.0's in length, the farthest read pin is 69.0 um from
  the corner crossbar against 142.4 um, and the global route leaves 9
  against 425.
- The clock feeder ends at mid-height in the band and each SRAM's clock
  buffer is on the band side of its macro; the scripts find the macro rows
  by query, and release 1.0's tree is unchanged.
- 27 groups of 14 spare cells (2 NAND2, 2 NOR2, 2 INV, AND2, OR2, AOI22,
  OAI22, BUF, 2 scan flops and a tie), every site within 28.1 um of each
  kind. Gates and ties are fixed and ``dont_touch``; the spare flops are
  fixed, clocked by the tree and on the scan chains.
- Signed off: SIGNOFF PASS in signoff-09 on layout run 57, with its own
  locked limits (die area at most 21,231 um2), revision 2's bench and
  synthesis, equivalence with the spare cells in, setup +55.2 ps at SS and
  hold +10.4 ps at FF, 91.5 mW, IR drop 0.77%.
- Views under the macro name ``tone_engine_2to1`` (LEF macro, Liberty cell,
  GDS top cell, netlist module), models within 0.7 ps of the block.
- ``make white-box-mutants`` plants the three mutants that outlive the
  port-only bench and has the white-box bench catch each; it runs in every
  sign-off. Review findings D1 to D4 are fixed and covered (the review
  table). CI builds the derivative's floorplan, checks it and runs the
  early sign-off on it.

The runs from a clean clone of the release commit are in
``runs/release-1.4.rst``.

Known limits: the aim of equal or better slack than release 1.0 is not met
(setup 1.2 ps and hold 0.2 ps short, histogram loop +73.8 ps against
+102.3 ps, from 38 ps of skew between a histogram bank and the loop's
capture gate); the layout has 3,635 hold cells against 1,837, most of them
on the curve knots' active copies, whose gated branches share only the
tree's first levels; the farthest LUT read pin is 69.0 um from the
crossbar, not the plan's 45 um, because the crossbar sits at the cluster's
east end; the early run's 'tool:' row for its scan false paths on the
unstitched floorplan.

Release 1.3
-----------

Release 1.3 is block revision 2: the luminance histogram counts only the
pixels inside a window that firmware sets with HIST_WINDOW_X and
HIST_WINDOW_Y, moved by COMMIT like the other shadowed registers. The ID
reads ``0x54520002``. At the reset window the histogram is release 1.0's.

- The change is an ECO on release 1.0's routed layout (run 50), not a new
  implementation. Release 1.0's RTL, flow, constraints, synthesis settings
  and design file are unchanged, and its ``make signoff`` still gives
  SIGNOFF PASS. Revision 2's RTL, model and bench are patches in
  ``eco/eco1`` that ``make ECO=eco1`` applies to a copy.
- The gate-level change comes from revision 2 synthesized whole with
  release 1.0's settings: 125 new registers and clock gates with their
  cones (346 gates), and 76 gates that patch the read data, the error, H0's
  valid flop and H0's gate. The ECO stage adds 662 cells in all (goal at
  most 700) and moves, resizes or removes none of release 1.0's.
- Revision 2 is signed off: SIGNOFF PASS in signoff-08, with the frozen
  table against release 1.0's final layout, equivalence with revision 2's
  synthesis, the bench's new ``window`` run (interior, single-pixel, empty
  and past-the-edge windows, a commit that moves the SOF pixel out of the
  window, a refused window write, an SOF pixel outside the window, and two
  4,200-pixel saturation frames), gatesim on both netlists, 100% coverage
  and 93.3% of mutants. Setup +36.1 ps at SS, hold +7.7 ps at FF.
- Review findings E1 to E5 of the plan are fixed and covered (the review
  table). ``make white-box ECO=eco1`` is one of revision 2's checks.
- The hand-off views of revision 2 keep the macro name ``tone_engine`` and
  release 1.0's LEF pins.
- CI applies the patches, runs revision 2's bench and synthesis, and its
  early sign-off on the synthesized netlist.

The 1.2 GHz grade stays revision 1. The runs from a clean clone of the
release commit are in ``runs/release-1.3.rst``.

Known limits: those of release 1.2, and for revision 2 the wider ``clk``
spread (44.4 ps at SS, the position counters 21 ps after the mean), 46 hold
buffers that the ECO's margin put on paths of release 1.0's flops, and the
early run's 'tool:' row for its scan false paths on the synthesized
netlist.

Release 1.2
-----------

Release 1.2 signs off the 833 ps grade. Nothing of the design changed: the
RTL (commit d1bb241), the layouts (run 50 for release 1.0, run 52 for the
grade) and the constraints are those of release 1.1. The only change is to
the bench, whose reset inside ``rst_n`` could not run at 833 ps (review
finding H4).

- The bench repair: the reset inside ``rst_n`` in ``reset_core`` and
  ``reset_both`` is held for the later of 32 core periods and the end of
  the refused write inside it, where it waited 32 periods from the fall and
  the wait was negative below about 0.90 ns. Read for the same fault, two
  searches for a ``pclk`` edge at a set phase of ``clk`` now end after 1000
  edges (one never ended at 0.800 ns on two seeds), and the ``registers``
  run's gapless frame lasts at least as long as at 0.800 ns (at 0.625 ns it
  ended before its accesses). At 941 ps the ten runs print what they
  printed before, and release 1.0 gives SIGNOFF PASS with its record
  against signoff-05's figures.
- Grade 1200 is signed off: SIGNOFF PASS (signoff-07) with all ten bench
  runs at 833 ps, gatesim on the synthesized and the final netlist (20 of
  20), 100% of lines and branches, and 93.3% of all and 95.0% of control
  mutants caught. The three survivors are those of release 1.0, clock-gate
  enables stuck open, and the white-box bench fails on each at 833 ps. Its
  record passes against signoff-06's figures: the layout did not change.
- CI runs the grade's bench at 833 ps too.

The runs from a clean clone of the release commit are in
``runs/release-1.2.rst``.

Known limits: those of release 1.1 below, less the grade's open sign-off.
The bench was run at 0.800 ns and 0.625 ns only as probes; a grade there
would need its own sign-off.

Release 1.1
-----------

Release 1.1 adds a faster grade of the block beside release 1.0 and fixes
three hand-off findings. Release 1.0's RTL, layout and views are unchanged:
``make signoff`` with no grade named still builds layout run 50 and signs it
off as before. The runs from a clean clone of the release commit, 44443b2,
are in ``runs/release-1.1.rst``: ``make ci`` passed in 9 min, release 1.0
gave SIGNOFF PASS from ``make signoff`` and from the release run, and the
grade gave SIGNOFF OPEN from ``make signoff GRADE=1200`` and SIGNOFF FAIL
from its release run, on the four pending checks below; the views of both
passed ``make views-check``.

Grade 1200: ``tone_engine_1200``, the same RTL (commit d1bb241), SRAMs,
bench and outline closed at 833 ps (1.2 GHz) at SS, a drop-in replacement
for release 1.0 with the same pins in the same order on the same edges and
layers. Built by ``make ... GRADE=1200`` into ``build/1200`` from layout run
52 (flow of commit c4e6541), it meets every timing and layout target:
setup +53.9 ps at SS, hold +11.6 ps at FF in both modes, DRC clean, LVS
passed, 0.74% static IR drop at 2.5 mW per SRAM, 100.3 mW in the workload,
8.85% SLVT and 2,429 hold cells.

Sign-off verdict of the grade: SIGNOFF OPEN (signoff-06), so the grade is
**not signed off**. Two runs of the locked bench, ``reset_core`` and
``reset_both``, cannot run at 833 ps: the bench waits a fixed 32 core periods
across an APB access of about 28.9 ns, which is negative below about 0.91 ns,
and the simulator stops. Bench and gatesim (those two runs), and coverage and
mutants (which need every run to pass) are listed in ``signoff/pending``.
The equivalence checks prove the grade's netlists equal to the RTL, and the
other eight runs pass at 833 ps on the RTL and on both netlists.

Hand-off fixes:

- H1: the views' constraints no longer source the sign-off helper. ``make
  views`` writes ``tone_engine_func_ss.sdc``, ``tone_engine_func_ff.sdc``,
  ``tone_engine_shift_ss.sdc`` and ``tone_engine_shift_ff.sdc`` with each
  port reference resolved, for both grades, and ``make views-check`` reads
  them where the helper can't be sourced (views-02). These replace release
  1.0's ``tone_engine_func.sdc`` and ``tone_engine_shift.sdc`` views.
- H2: the release 1.0 records state the equivalence result in words.
- H3: grade-1200-01 lists release 1.0's worst paths by group beside the
  grade's.

Known limits, beside release 1.0's below:

- The grade's IR figure uses 2.5 mW per SRAM, the figure at 1.0625 GHz; at
  1.2 GHz the same energy per access gives 2.83 mW, and the drop scales to
  at most 0.83%, an estimate.
- The grade's coverage and mutant runs were not made (see the verdict).

Release 1.0
-----------

Release 1.0 hands the signed-off ``tone_engine`` hard macro to ISP
integration. The RTL is frozen at commit d1bb241 with 64 curve segments, the
layout is layout run 50, built by the flow of commit b3d462c, and the sign-off
run on it is signoff-05. The runs from a clean clone of the release commit
are in ``runs/release-1.0.rst``.

Sign-off verdict: SIGNOFF PASS (signoff-05), with setup +56.4 ps at SS,
hold +10.6 ps at FF in both modes, DRC clean, LVS passed, 0.68% static IR
drop and 92.2 mW in the workload.

Views, built by ``make views`` into ``build/views``:

- ``tone_engine.gds``, with the SRAMs as references to
  ``fakeregfile_128x64``;
- ``tone_engine.lef``, the abstract;
- ``tone_engine_ss.lib`` and ``tone_engine_ff.lib``, timing models from the
  extracted layout, one corner a session;
- ``tone_engine.v``, the final netlist with its scan chains;
- ``tone_engine.spef``;
- ``tone_engine_func.sdc`` and ``tone_engine_shift.sdc``.

The integration notes tell how to place, time and test the block, and
``make views-check`` compares the models with the block's own timing.

Known limits:

- Figures through the SRAMs rest on their typical-only view with a 10%
  derate, and the SRAMs have no layout.
- The parent must derate the timing models' cell delays by 0.95 and 1.05,
  because the models carry the OCV derate in their input checks only.
- IR drop is taken from every M9 strap with 2.5 mW an SRAM, not from bump
  positions, and the SRAM view's own figure is higher.
- Three mutants in clock-gate enables survive the sign-off's port-only
  mutant runs, and the white-box bench catches them.
- Global routing leaves 226 gcell edges over its derated capacity along the
  macro row, none over the physical tracks.
- The netlist after placement repair is not proved equal to the RTL by the
  project's own equivalence run (12 points undecided in 30 minutes), and the
  sign-off equivalence check proves the final netlist.
- No ATPG pattern set and no at-speed test exist.
