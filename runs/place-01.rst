place-01: first placement at 32 segments
========================================

Netlist of run syn-01 (32 segments, 28,858 cells), flow as in commit b5fc24d
apart from the setup repair, which this run led to. Eight threads, pinned.
Setup at SS with ideal clocks, hold at FF.

The floorplan sized the core at 54.0% with scan flops counted at their
twins' size. 7,617 flops were swapped to scan flops and the four reset
synchronizer stages kept plain. Sixteen chains were stitched, 15 of 502 flops
on ``clk`` and one of 87 on ``pclk``, and ``scan_en`` got a tree of 343
buffers.

The first complete placement missed setup by 85.5 ps:

::

  u_register_file.command_address -> u_register_file.access_rdata
  AO32x1 and OR5x1 stages driving 16 to 17 fF of wire, slews 180 to 220 ps

The flow repaired timing only after the clock tree, so the APB read mux kept
the small cells that synthesis chose against its wire estimate. We added one
setup repair after the design repair of placement (``flow/place_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without repair
     - With repair
   * - Cells placed (all instances)
     - 32,560
     - 32,860
   * - Setup WNS at SS
     - -85.5 ps
     - +17.8 ps
   * - Hold WNS at FF (ideal clocks)
     - -10.6 ps
     - -10.0 ps
   * - Histogram loop slack
     - +92.8 ps
     - +93.2 ps

The repair added 123 buffers and resized 4,809 cells. The hold misses sit at
the SRAM pins and are left to the repair after the clock tree. The early
sign-off on this placement failed only on the port budgets of ``scan_in``
and ``scan_out`` in ``func``, which no limit covers (see ``signoff/pending``).
