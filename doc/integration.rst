Integration notes
=================

``tone_engine`` is delivered as one flat ASAP7 hard macro with 64 curve
segments (``CURVE_SEGMENTS = 64``). It sits in the ISP back end between the
demosaic partition to the north and the statistics block to the south, and
each of the SoC's two ISP pipes holds one copy.

Views
-----

``make views`` builds the hand-off set into ``build/views`` from the final
layout. The views are generated and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``tone_engine.gds``
     - the SRAM macros are placed as references to ``fakeregfile_128x64``
   * - Abstract
     - ``tone_engine.lef``
     - pins on the west and east edges, M2 to M7 obstructed, supply pins on M9
   * - Timing, slow
     - ``tone_engine_ss.lib``
     - SS 0.63 V 100 C, from the extracted layout
   * - Timing, fast
     - ``tone_engine_ff.lib``
     - FF, from the extracted layout, in a session of its own
   * - Netlist
     - ``tone_engine.v``
     - the final netlist with scan chains
   * - Parasitics
     - ``tone_engine.spef``
     - from the final stage's extraction; ASAP7 has one set of RC rules,
       so one file serves both corners
   * - Constraints
     - ``tone_engine_func.sdc``, ``tone_engine_shift.sdc``
     - the block's own constraints, in ps and fF

The SRAM timing rests on a typical-only view with a 10% derate, so every
figure through a macro is an estimate.

Placement in the parent
-----------------------

The block is a 4:1 east-west strip. Pixel input, APB, both clocks, both
resets, ``scan_en``, ``test_mode`` and ``scan_in`` have their pins on the
west edge. The writer ports and ``scan_out`` leave on the east edge. The
long edges carry no pins, so the neighbors to the north and south may abut.
Signals use M1 to M7 inside the block. M8 and M9 carry only power, and the
supply pins are the M9 straps (``VDD``, ``VSS``).

Clocks and resets
-----------------

``clk`` (941 ps) and ``pclk`` (5 ns) are asynchronous to each other. Both
clocks must run while either reset is asserted, for at least 32 ``clk``
cycles for ``rst_n`` and 8 ``pclk`` cycles for ``presetn``. The pixel input
budget is 376 ps and the writer ports' 425 ps against the mean clock arrival
at the block's registers. In scan shift every clock port runs at 5 ns, and
``test_mode`` bypasses both reset synchronizers.

The writers must sample both ports in the same cycle, with no backpressure.
A pixel leaves 16 cycles after the input accepts it, on both ports.
