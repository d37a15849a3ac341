congestion-01: gcell edges over capacity along the macro row
============================================================

Global routing derates every layer's capacity (``flow/global_route.tcl``),
and its last report lists each gcell edge still over the derated capacity
with the nets that use it. ``make congestion-report`` reads that report with
the layout and sorts the nets by region and kind
(``scripts/congestion_nets.tcl``). It was run on layout run 29 (signoff-03)
and on layout run 50 (signoff-05).

::

  Congestion: 226 gcell edges over the adjusted capacity in congestion_post_repair_timing.rpt
  Macro row from y 37.7 to 71.3 um
    channel under the row, Horizontal           17 edges
    channel under the row, Vertical              2 edges
    logic area, Horizontal                      86 edges
    logic area, Vertical                         1 edges
    over the macro row, Horizontal             120 edges

.. list-table::
   :header-rows: 1

   * - Region
     - Run 29 (edges)
     - Run 50 (edges)
   * - Over the macro row
     - 174
     - 120
   * - Channel under the row
     - 33
     - 19
   * - Logic area
     - 80
     - 87
   * - All
     - 287
     - 226

The first global route of run 50 put 286 of its 425 edges over capacity on
M6, and run 29 377 of 525. No edge is over the physical capacity, and
detailed routing ends with no violations in both runs.

Cause
-----

Over the macro row only M5 to M7 are free, and M6 is the one horizontal
layer there. The nets on the 120 edges over the row in run 50, counted by
edge crossings:

.. list-table::
   :header-rows: 1

   * - Nets
     - Crossings
     - Distinct nets
   * - LUT SRAM ``rdata_out``
     - 628
     - 191
   * - LUT SRAM ``wmask_in``
     - 274
     - 39
   * - Other LUT SRAM pins (``wdata_in``, ``raddr_in``, ``waddr_in``, ``wen_in``)
     - 101
     - 46
   * - Logic cells without a module name (repair buffers and synthesized
       gates)
     - 122
     - 30
   * - ``scan_en`` tree and scan ports
     - 25
     - 4
   * - Clock tree
     - under 5 (the report lists no smaller class)
     -

The crossing is the LUT words. Each of the eight banks sends its 64-bit read
word out of its channel to the corner crossbar under the middle of the row,
and the write masks come back from the register file, so the words of the
outer banks run along the row on M6. The clock and scan trees take almost no
part in it. In the logic area the edges carry logic nets (999 crossings on
533 nets) and the read words once they leave the row (197 on 101 nets).

No change was made. Moving the LUT words off M6 would need the crossbar in
pieces next to the banks or a different macro order, which the outline and
the frozen RTL do not allow, and the edges are only over the derated
capacity. The item stays listed in the README with its figure.
