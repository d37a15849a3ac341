eco1-01: the histogram window as an ECO on layout run 50
========================================================

Revision 2 adds the histogram window to release 1.0 without a new
implementation. This record covers how the gate-level change was derived,
what the ECO stage did to run 50's routed database, the attempts that
failed on the way, and the figures before and after. The final layout is
run 55, made by the flow of commit acfca51 from the patches of commits
0a02954 (model), 5f2f148 (RTL) and 96a0954 (bench); its sign-off is
signoff-08.

Deriving the change
-------------------

Revision 2's source is release 1.0's with the three patches applied, and
it was synthesized whole with release 1.0's settings at 941 ps. Synthesis
reported 41,964 cells, 11,674 of them registers, area 9,794.5 um2, and the
clock met with 4 ps to spare by its layout estimate (its note is quoted in
``tools/excerpts.rst``). That is 121 registers more than release 1.0's 11,553 (48 shadow, 48 active,
24 counter and the in-window flop), and one cell more in all: the rest of
the netlist was mapped afresh, with new names for every gate, so no gate
of it can be matched to run 50 by name. Registers and clock gates keep
their RTL names in both netlists. ``scripts/eco_change.py`` therefore
takes the registers and clock gates that run 50's netlist lacks (121 flops,
4 gates) and copies their D and enable cones back to a register, port or
named cell that both have, which gives 346 gates. Every cone ends on 48
nets of the frozen layout: 14 command address and 24 command data bits,
the stage-6 valid, SOF and EOL flags, ``token[5]``, the access state, the
command direction, commit pending, the synchronized request and the core
reset.

The same script lists the old registers whose next state reads a new cell:
H0's valid flop, H0's clock gate enable and 24 bits of the APB read data.
The error register reads no new cell but its decode changes (0x0C0 and
0x0C4 are now mapped), and the ID changes two read-data bits. These 27
pins are patched by hand in ``flow/eco_window.tcl`` with 76 gates: an
address decode on the command address flops, the read terms of each window
bit ORed into the old D net, the ID's bits 0 and 1, the error cleared for a
served window access, and H0's valid and enable ANDed with the in-window
flag. The script stops if a listed pin is left unpatched. A patch in ``eco/eco1``
that no longer applies stops make before anything is built: with one
context line of the RTL patch changed, ``make synth ECO=eco1`` stopped
with "1 out of 3 hunks FAILED" and "does not apply to release 1.0's
sources". The equivalence
check of the final netlist against revision 2's synthesis (signoff-08,
equiv 6 of 6) proves the whole, and the RTL check against revision 2's RTL
passes too.

The ECO stage
-------------

``make eco-final ECO=eco1`` copies run 50's final database and applies the
change on it with 8 threads. Its output repeats exactly: two runs of run
54's stage gave the same database, DEF and netlist, byte for byte, and the
clean clone of release 1.3 rebuilt run 55's database and DEF byte for byte
from release 1.0's rebuilt run 50 (release-1.3).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Fill removed; every frozen cell locked and, during repair,
       dont_touch; their place, orientation and master checked after each
       step
     - 49,710 frozen cells, none moved, resized or removed
   * - Cells of the change created and connected by name, old pins patched
     - 125 sequential cells, 346 copied gates, 76 patch gates
   * - Clocks: each new gate behind a tap buffer at a tree buffer whose
       arrival, plus the gate and its buffers, meets the leaves' mean; its
       flops split into groups of at most 8, each behind a clock buffer
     - 4 taps, 15 clock buffers (active copies 6, the other gates 3 each);
       ``in_window`` on the nearest leaf
   * - Scan: each group of one clock buffer joins the chain that passes
       nearest, ahead of a ``clk`` flop that is not a synchronizer stage
     - 8 chains take 8 to 17 flops each
   * - ``scan_en``: new leaf buffers of at most 16 SE pins on the nearest
       trunk net
     - 8 leaves for 125 SE pins
   * - Placement: each new cell starts at the mean place of what it
       connects to and is legalized into free sites
     - 574 cells, the farthest 22.1 um from its wanted place (the
       legalizer warned that 339 cells moved over up to 12 rows, into the
       free band under the macro row)
   * - First route of the 667 nets whose pins changed
     - the router stopped with 1,973 and then 1,336 violations, and its
       third call left none
   * - Repair round 1 (clocks balanced, then setup at 25 ps and hold at
       12 ps of margin, new cells and buffers only), route of 143 nets
     - setup -23.6 to +26.6 ps, hold -12.2 to +4.8 ps; 2 slew buffers, 28
       setup buffers, 41 hold buffers
   * - Repair round 2, route of 34 nets
     - hold +12.1 ps; 17 hold buffers
   * - Fill, DRC, extraction
     - 0 DRC markers; setup +25.0 ps, hold +12.2 ps in the stage's own
       extraction; 662 cells added

The configuration's goals on the frozen figures are no cell moved and at
most 700 cells added, the top of the plan's estimate of 500 to 700 (about
120 flops, 350 gates and hold buffers), so that a change beyond the plan
fails the sign-off. The count of added cells is 471 from synthesis, 76 patch gates, 15 clock
buffers, 4 taps, 8 ``scan_en`` leaves and 88 repair cells. Of the 58 hold
buffers, 46 sit on paths between frozen flops in the tone curves and
curve knots, east of the change: the taps slowed some branches of the tree
by a few ps, and the repair raised every path under its 12 ps margin, not
only the failing ones.

.. image:: ../doc/layout_eco1.png
   :width: 800
   :alt: revision 2's cells over run 50: the change in red along the macro row's south edge, repair cells in yellow

The change (red) sits in the band under the macro row, between the
register file's read data and the histogram's first stage; the repair
cells (yellow) lie on the paths they pad (``make eco-image ECO=eco1``).

Attempts that failed
--------------------

- Run 53, the first whole ECO, hung each gate straight on the nearest leaf
  of the tree and named the new flops without escaping their brackets.
  Its sign-off failed on three checks. ``parasitics``: 256 nets touching
  the new flops had none, because in the DEF an unescaped ``[0]`` read as a
  bus bit, so the extractor's names did not match; the flops are now
  named as the frozen layout's are. ``slack``: hold -3.7 ps at FF from a
  window shadow to its active copy, read on those missing parasitics.
  ``frozen``: three frozen cells moved by one or two sites; the setup
  repair moves cells along late paths, so the ECO's repairs now run with
  the repair options of ``tools/eco.mk`` (no cell moves, no new placement,
  no rebuilt logic) and the frozen cells locked, and the script stops on
  any moved cell. On that layout the new gated flops also arrived up to
  167 ps after the leaves' mean, since each gate and its buffers added to
  a leaf's arrival.
- Run 54 took each gate's clock from a tree net whose arrival made up for
  the gate and buffer, within 50 um. It gave SIGNOFF PASS bar the record
  (setup +33.4 ps, hold +8.1 ps, 644 cells), but two gates hung on a BUFx5
  net 40 um away made a branch of frozen flops (the knot shadows of curve
  4) 18 ps later, and the ``clk`` spread went from 36.8 to 51.2 ps. The tap
  buffers of run 55 keep that wire off the tree.
- Three trials in between were set aside on the stage's own figures: a
  tap search that weighed no distance put one gate 41 ps late; with
  distance weighed up to 50 um, 724 cells were added (over the goal of
  700) and hold read +8.7 ps; and one trial stopped when the router quit
  with 1,973 violations after four passes, which led to calling it again
  while violations remain.

Before and after
----------------

Release 1.0's figures are run 50's at signoff-05, the project's scripts
rerun on it this session where signoff-05 has none; revision 2's are run
55's at signoff-08 and the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 50 (release 1.0)
     - Run 55 (revision 2)
   * - Setup slack at SS
     - +56.4 ps
     - +36.1 ps (read data bit 1 through the ID and window decode)
   * - Hold slack at FF, func and shift
     - +10.6 ps
     - +7.7 ps
   * - Histogram loop slack (flow report)
     - +102.3 ps
     - +101.3 ps
   * - Cells placed; added, removed, resized, moved
     - 47,896
     - 48,558; 662, 0, 0, 0
   * - Nets routed again (frozen check)
     -
     - 1,777
   * - Utilization, cells and macros (own script)
     - 57.4% (57.7% with taps)
     - 57.9% (58.2% with taps)
   * - Workload power at TT
     - 92.2 mW
     - 92.2 mW (92.25, of which the SRAMs 83.6)
   * - Static IR drop, worst rail
     - 0.68% (4.7 mV)
     - 0.68% (4.7 mV)
   * - SLVT share (own script)
     - 8.28% of 47,896
     - 8.31% of 48,558
   * - Clock slew at register pins, worst (sign-off, TT)
     - 29.4 ps
     - 29.4 ps
   * - Gated clock slew at SS (own report, ``make eco-gate-slew``)
     - 40.9 ps at register pins, 77.5 ps at any pin below a gate
     - 40.9 ps and 81.7 ps; the new gates 29.4 to 32.5 ps at their flops
       and 45.0 to 81.7 ps at their buffers' inputs
   * - ``clk`` arrival at registers, SS (own script)
     - 293.1 to 329.9 ps, spread 36.8 ps
     - 296.7 to 341.2 ps, spread 44.4 ps; the position counters latest
   * - New gates against the leaves' mean arrival, SS
     -
     - active copies +11.8 ps, position +21.0 ps, shadows -1.4 and -6.5 ps
   * - ``scan_en``: new leaf loads; largest fanout of any net
     - largest 16
     - 8 new leaves of at most 16; largest 20 (a trunk with 4 new leaves)
   * - Chain lengths, ``clk`` chains and ``pclk`` chain
     - 764 to 765, 87
     - 764 to 781, 87 (scan shift simulation of all 16 chains passes)
   * - Pins, west and east
     - 158, 86
     - 158, 86, same shapes and order (frozen check)
   * - DRC, LVS
     - 0, passed
     - 0, passed

Not done or left open: the position counters' gate arrives 21 ps after
the leaves' mean. Its tap moved to the earliest tree net within 20 um
other than the feeder (211 ps for a target of 200 ps) and stayed as late;
the next earlier net near it is the feeder's end at 128 ps; the trunk of the ``scan_en`` tree that took four new
leaves has 20 loads against 16 elsewhere (the scan script's limit is 32);
the 46 hold buffers on frozen paths were not needed for sign-off, only for
the ECO's own margin. The ECO's slack is its own extraction's; sign-off
read setup 11 ps better and hold 4.5 ps worse.
