grt-01: clock tree and global route
===================================

Layout runs 6 to 10 (32 segments) built the clock structure, and runs 15 and
17 repeated it at 64 segments. The plan gives ``clk`` an untapped feeder from
the west pin to the middle of the strip, then a balanced tree both ways.

Run 6 gave the tree builder the feeder's end, ``pclk`` and all 270 clock
gate outputs as separate nets. Each got its own tree and the gated branches
were not balanced against each other:

::

  clk latency 133 to 493 ps, skew 361 ps
  hold: 3,738 endpoints, 6,730 hold buffers, still -159.8 ps at FF

Run 7 let the builder start at the ``clk`` port. It keeps the five-buffer
feeder and balances the gated branches, and the skew fell to 13.7 ps. The
SRAM clock pins, first hung on the nearest leaf net, came 217 ps late, so
each SRAM now gets its own BUFx12f fed one level above the nearest ungated
leaf (runs 8 and 9). Run 16 tried two levels above and needed more hold
buffers, so one level stays.

.. list-table::
   :header-rows: 1

   * - Figure (64 segments, run 15)
     - After CTS
     - After global route
   * - Register clock arrival at SS
     - mean 312.9 ps, 308.8 to 319.6 (5% to 95%)
     - 
   * - SRAM clock arrival at SS
     - 334 to 351 ps
     - 
   * - Setup WNS at SS
     - +3.7 ps
     - +17.9 ps, TNS 0
   * - Hold WNS at FF
     - +2.5 ps
     - +0.15 ps
   * - Hold buffers
     - 3,157
     - 951 more
   * - Cells (all instances), utilization
     - 49,884, 57.6%
     - 50,831, 57.9%
   * - Histogram loop slack
     - +34.6 ps
     - 
   * - Gcell edges over the adjusted capacity
     - 
     - 9 (none over the physical capacity)

Before hold repair the misses were at 570 scan inputs, 274 SRAM inputs and
152 flop D pins. The loop lost 43 ps from placement because the histogram
SRAMs are clocked 21 to 38 ps after the register mean. Run 17 repeated run
15 to the digit. Detailed routing was held back while edges remained over the
adjusted capacity.
