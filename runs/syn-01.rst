syn-01: first synthesis at three curve sizes
============================================

Commit 241a264, ``make synth`` with ``CURVE_SEGMENTS`` set to 16, 32 and 64.
The synthesis script keeps every register and clock gate, maps for the SS
corner with LVT first, and estimates wires, the clock tree and port buffers.
The slack figures are that estimate with ideal clocks, not a placed result.

.. list-table::
   :header-rows: 1

   * - Segments
     - Cells
     - Registers
     - Clock gates
     - SLVT share
     - Cell area (um2)
     - Worst setup (ps)
   * - 16
     - 24,245
     - 5,707
     - 174
     - 10.0%
     - 6,524.1
     - -4.3
   * - 32
     - 28,858
     - 7,621
     - 270
     - 9.2%
     - 7,365.8
     - -11.1
   * - 64
     - 39,498
     - 11,455
     - 462
     - 8.0%
     - 9,172.8
     - +8.3

The cell counts include the ten macros. The plan expected about 39,000
synthesized cells at 32 segments, and we see 28,858, so the curve size has to
move up to come near 52,000 placed cells. Each added segment costs about 333
cells, close to the 270 that the plan derived from six curves of two knot
copies.

The worst path at 32 segments runs from the input pixel register through the
matrix product, a fanout of 28 on the pixel bit that the placement will buffer:

::

  Endpoint u_color_matrix.product[242]$_DFF_P_/D, slack -11.1
  150.3   150.3 ^  28  u_pixel_input.pixel[44]$_DFF_P_/CLK -> QN (DFFHQNx1_ASAP7_75t_SL)
  ...
          906.0   arrival at u_color_matrix.product[242]$_DFF_P_/D
          -11.1   slack (violated)

The histogram loop, from the bank macro's clock through the half select, the
forward mux and the 32-bit incrementer to the H2 count, has 34.0 ps of slack
in this estimate (``u_histogram.h2_count[30]``).

The choice of segment count waits for the first placement count.
