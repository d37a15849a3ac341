signoff-02: whole sign-off with every layout check passing
==========================================================

Layout runs 25 and 26 answered the layout failures of signoff-01, and the
sign-off command ran in full at 16:41 on run 26: the RTL with the reset
bypass built from kit cells (commit 6481e6f), synthesized again at 16:20
(41,687 cells), with the flow of commit d2b3fa3.

Two changes in the layout:

- ``scan_en`` is constant in both modes, so no repair timed its slew, and
  once its buffers were released to resizing they were shrunk until 20 SE
  pins reached 398 ps against the 320 ps limit. The tree is now built with
  a fanout of 16 (BUFx6f at the flops, BUFx12f above) and stays dont_touch.
- The drop on VDD sat at each SRAM: its current entered one M4 bar at the
  macro's middle and left through two-cut vias on three narrow M5 pairs.
  Each SRAM now has five M5 pairs of 0.216 um with four-cut vias to M6, and
  the M7, M8 and M9 pitches are halved.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01 (run 24)
     - signoff-02 (run 26)
   * - Setup slack, worst mode and corner
     - +44.7 ps
     - +37.2 ps
   * - Hold slack
     - +8.9 ps
     - +8.8 ps
   * - Clock skew, latency, port skew
     - 
     - 31.9 ps, 295 ps, 18.6 ps
   * - Worst clock-pin slew (limit 60 ps)
     - 
     - 31.3 ps
   * - Worst SE pin slew (limit 320 ps)
     - 398.2 ps
     - passed
   * - Static IR drop, VDD
     - 3.34%
     - 0.68%
   * - Placed cells, utilization
     - 54,045, 59.8%
     - 53,758, 60.1%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The verdict was SIGNOFF FAIL on one item only, ``record``, because
``runs/signoff.csv`` had no row yet:

::

  PASS  slack, clocks, electrical, ir, drc, lvs, crossings, structure, ...
  FAIL  record  run: runs/signoff.csv has no row for tone_engine: run once with --record

A probe of the bench then found a fault in the APB handshake (a histogram
read held by frames of one or two pixels and cut by ``presetn`` let its
acknowledge complete the next write unperformed), which commit d1bb241
fixes. The final run follows on that RTL.
