eco2-01: revision 3 as a metal-only change on the derivative's spare cells
==========================================================================

Revision 3 adds the commit interrupt (IRQ_STATUS[1], IRQ_ENABLE[1], the
request term and ID ``0x54520003``) to the 2:1 derivative. Its layout, run
58, is run 57's final database with the change wired onto spare cells by
``flow/eco2.tcl`` and routed again where pins changed. This record covers
the derivation, the mapping, the route and the timing before and after.
Run 58 was made with the flow of commit c95edfd at 8 threads; the first
build at 265b48d gave the same database byte for byte, and so did a second
build at c95edfd.

Derivation
----------

``make eco-derive DERIVATIVE=2to1 ECO=eco2`` compares revision 3's
synthesis (41,972 cells, release 1.0's settings at 941 ps) with run 57's
final netlist. It reports two new registers and three old ones whose next
state differs, and no register dropped:

::

    New registers: 2
      u_register_file.commit_enable (DFFHQNx1_ASAP7_75t_L)
      u_register_file.commit_flag (DFFHQNx1_ASAP7_75t_L)
    Next states that differ (3 of 13686 compared), with the patterns that differ:
      u_register_file.access_rdata[0]: 3
      u_register_file.access_rdata[1]: 6
      u_register_file.irq_request: 24763

The report traces the new registers' D cones back to register outputs
that both netlists have: ``token[17]``, ``command_address[13:0]``,
``command_wdata[1]``, the state and write registers behind the write
strobe, and the core reset. The differing list comes from simulation in
function mode (16 rounds of 16,384 patterns, the command address
enumerated in each), so it can miss a difference; sign-off's equivalence
check of run 58 against revision 3's synthesis is the proof. No clock-gate
enable differs, because synthesis leaves both new registers ungated.

Before the change we read run 57's slack on the touched endpoints and on
the inputs of the read-data OR tree where the new terms could join. Read
data bit 0's IRQ leaf (input C of AND5 ``_46441_``) had +175.0 ps of setup
and bit 1's ID and status leaf (input C of AND3 ``_46715_``) +132.5 ps,
against +117.7 and +108.9 ps at the two D pins, so the new terms join
there and not in front of the flops.

Mapping
-------

Seventeen spares in four groups take the change, and three pins of run 57
move. The distance is that from the spare to the farthest of the nearest
pins of its nets, from the change file.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare (group, kind)
     - Distance (um)
   * - commit flag register
     - ``spare_g16_flop_0`` (16, flop)
     - 2.5
   * - commit interrupt enable register
     - ``spare_g16_flop_1`` (16, flop)
     - 4.3
   * - IRQ_STATUS write, inverted
     - ``spare_g16_nand2_0`` (16, nand2)
     - 16.7
   * - flag clear
     - ``spare_g16_nor2_0`` (16, nor2)
     - 2.3
   * - flag set or hold (B2 tied low)
     - ``spare_g16_oai22_0`` (16, oai22)
     - 23.4
   * - flag reset
     - ``spare_g16_and2_0`` (16, and2)
     - 2.5
   * - enable write or hold
     - ``spare_g16_aoi22_0`` (16, aoi22)
     - 20.8
   * - enable reset, inverted and again
     - ``spare_g16_nand2_1``, ``spare_g16_inv_0`` (16, nand2 and inv)
     - 2.1, 4.3
   * - flag AND enable
     - ``spare_g16_nor2_1`` (16, nor2)
     - 24.4
   * - flag AND enable AND reset
     - ``spare_g15_and2_0`` (15, and2)
     - 25.4
   * - interrupt request
     - ``spare_g16_or2_0`` (16, or2)
     - 25.4
   * - flag, true polarity
     - ``spare_g16_inv_1`` (16, inv)
     - 27.4
   * - enable, true polarity
     - ``spare_g17_inv_0`` (17, inv)
     - 22.1
   * - read data bit 1 IRQ term
     - ``spare_g17_aoi22_0`` (17, aoi22)
     - 54.1
   * - read data bit 1 join
     - ``spare_g01_and2_0`` (01, and2)
     - 54.1
   * - read data bit 0 ID term
     - ``spare_g17_and2_0`` (17, and2)
     - 30.2

The longest hop, 54.1 um, is the new net from the bit 1 term in group 17
to its join in group 01, because group 16's AND2 holds the flag's reset.
The moved pins are ``irq_request``'s D (to the OR2), ``_46441_``/C and
``_46715_``/C. The reset is tapped at ``net3069`` and ``net3071``, the nets
of its buffer tree nearest groups 16 and 15, and the write strobe at
``net1768``, the leaf below ``_13103_``.

Spares used and left: 17 of 351 gates and flops (27 ties aside), so 334
stay free; group 16 keeps only its BUF. The spare report on run 58 lists
the 17 with their functions and gives the reach to free spares, worst 50.6
um for AND2 against the 55 um bound (run 57: 26.4 um for AND2).

Route
-----

The stage destroyed the wires of the 34 nets whose pins changed (15 of
them new) and routed them on run 57's wires in about a second, with no
violation left and no DRC marker. Comparing the two final DEFs shows 36
nets routed again: the 34, and two neighbours that the router moved to
make way (``_10378_`` took a one-track jog from M4 to M2 at x 83.7 um,
and ``_15615_`` had its M6 run split round x 71 um through M5 and M4).
Sign-off's ``nets_rerouted`` counts the same 36. Fill, cells and the clock
tree are as in run 57 (``frozen``: base layers, ports, pins, pin order,
outline and clock tree, 0 changes). Wire length grew by 388 um to 407,666
um.

.. image:: ../doc/layout_2to1_eco2.png
   :width: 800
   :alt: the derivative with the 17 used spares in red, the free ones in green, the nets routed again in blue and the two moved neighbours in orange

Timing before and after
-----------------------

``make eco-timing DERIVATIVE=2to1 ECO=eco2`` times run 57 and run 58 with
their own extracted wires, one corner and mode a session. Every net routed
again keeps at least +85.4 ps of setup at SS and +34.8 ps of hold at FF
through its pins (excerpt; the full table is in the build folder):

.. list-table::
   :header-rows: 1

   * - Net or endpoint
     - Setup SS before / after (ps)
     - Hold FF before / after (ps)
   * - ``access_rdata[0]``/D
     - +117.7 / +116.2
     - +37.0 / +37.0
   * - ``access_rdata[1]``/D
     - +108.9 / +85.4
     - +40.4 / +40.4
   * - ``irq_request``/D
     - +446.2 / +312.5
     - +33.5 / +60.6
   * - ``_14517_`` (bit 1 leaf, now through the join)
     - +132.5 / +85.4
     - +176.9 / +200.0
   * - ``net1768`` (write strobe)
     - +115.0 / +98.7
     - +90.3 / +94.4
   * - ``spare_g16_flop_0_scan`` (flag and chain)
     - +775.8 / +286.2
     - +25.7 / +34.8
   * - ``_10378_`` (moved)
     - +637.4 / +637.6
     - +36.8 / +36.8
   * - ``_15615_`` (moved)
     - +162.0 / +161.5
     - +151.9 / +152.2

The clock arrival of all 12,214 sinks moved by at most +0.41 ps at SS and
+0.24 ps at FF, both at ``spare_g16_flop_0``/CLK, whose flop now drives a
real load. No path missed, so no spare BUF or INV pair was spent on
repair, and the design's worst slack stays where run 57 had it: the flow's
report gives setup +49.7 ps at SS (run 57 +49.8) and hold +12.3 ps at FF
(+12.2), with the histogram loop at +73.8 ps in both.

What failed
-----------

- The first build stopped at the first reconnection (ODB-0372): the tie
  nets are dont_touch. The stage now clears dont_touch on each used spare
  and its tie net and sets it again on the tie net once the spares are
  off it.
- The mapping distances were first taken before every pin of a new net was
  connected, which stopped the stage on an empty distance; they are now
  taken once the change is wired.
- The floorplan check's utilization item, sized for placement, read 86.4%
  with fill on the routed layout. The check now takes a routed layout
  (stage ``6_final``) and reports that item as not judged; all other items
  pass on run 58.
- The router moved two nets that the change did not touch. The
  ``nets_rerouted`` cap of 40 allows six such moves over the 34 derived
  nets. Holding every other wire fixed (special wires in a scratch
  session) was not tried.
