place-02: placement at 64 segments
==================================

The same flow on the 64-segment netlist (layout runs 3 and 14). Run 3 used
the syn-01 netlist at 64 segments (39,498 cells), run 14 the netlist
synthesized again after the RTL changes that followed the first bench runs
(41,614 cells, 11,551 registers, 462 clock gates).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3, no setup repair
     - Run 14, with setup repair
   * - Core
     - 272.6 x 69.1 um
     - 284.7 x 69.1 um (4.12:1)
   * - Cells placed (standard, taps, macros)
     - 45,380
     - 46,218 (44,404, 1,804, 10)
   * - Utilization (with taps)
     - 55.4%
     - 55.5% (55.7%)
   * - Setup WNS / TNS at SS
     - -63.9 / -94.5 ps
     - +62.5 ps / 0
   * - Hold WNS at FF (ideal clocks)
     - -6.7 ps
     - -6.0 ps
   * - Histogram loop slack
     - +98.3 ps
     - +77.0 ps
   * - Placer's routing estimate, top 5% H / V
     - 0.97 / 0.70
     - 0.93 / 0.62

Run 3 missed on the same APB read mux as place-01. With 45,380 placed cells
against 32,560 at 32 segments, 64 segments comes nearest the planned 52,000,
so the default became 64 (see the specification, *Size and curve
segments*).

In run 14 the floorplan and placement checks pass, also from an empty work
folder (50 s for floorplan, placement and both checks). The early sign-off
passes lock, placement (taps), constrained and exceptions, and fails only
the ``sdc`` items for ``scan_in`` and ``scan_out`` in ``func``.
