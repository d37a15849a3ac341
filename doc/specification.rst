Tone rendition engine specification
===================================

The tone rendition engine takes one linear camera pixel per core clock and
renders it twice, once for an SDR output and once for an HDR output. Both
renditions share the color matrix, the log2 shaper and one read of the 3D LUT,
and part at the tetrahedral interpolators. A luminance histogram taps the
matrix output for the firmware that rewrites the SDR tone curve every frame.
The block is one flat hard macro, ``tone_engine``, on ASAP7, closed at 941 ps
at SS 0.63 V 100 C with 5% OCV. A second speed grade of the same RTL,
``tone_engine_1200``, is closed at 833 ps (see *Speed grades*).

Ports and registers are given in the interface document (*Tone rendition
engine interface*). This document gives the function, the clocking, the
pipeline, the memories and the floorplan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - pixel path, histogram, register file, LUT and histogram macros
   * - ``pclk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - APB slave side of the bridge and ``apb_irq``

In scan shift (mode ``shift``) every clock port runs at 5 ns.

Each domain has its own reset synchronizer (``reset_sync``). The raw reset
enters the D input of the first of two plain flops, so both assertion and
release are synchronous to the domain clock. Every other flop with a reset
uses a synchronous reset from the synchronizer output, and every clock gate's
enable includes that reset, so gated registers are reset too. With
``test_mode`` high the synchronizer is bypassed and the raw reset drives the
domain directly, for scan capture.

Both clocks must run while either reset is asserted. Outside reset, either
clock may stop while no APB access is in progress, and ``clk`` only while
no pixel is in the pipeline.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles (30.1 ns)
     - Clears the pixel path valid flags, the histogram state and valid
       bits, commit state, LUT index and staging registers, IRQ flags and
       enables, frame counter, and the matrix, route and histogram window
       registers, shadow and active copies. ``s_axis_pix_tready`` is the
       synchronizer's output, so it is low exactly while the core is in
       reset. APB accesses complete with PSLVERR after one wait state while
       the APB side sees the core in reset. The LUT words and the curve
       knots' shadows keep their value, and each active knot loads from its
       shadow.
   * - ``presetn``
     - 8 ``pclk`` cycles (40 ns)
     - Clears the APB side of the bridge. An access in flight may or may not
       be performed. The core drops a waiting access when the request falls,
       and the APB side raises no new request until the returned acknowledge
       is low, so no acknowledge left from the old access can complete a
       later one. ``apb_irq`` keeps following the interrupt request.

The ``rst_n`` length covers two edges of its synchronizer, one edge for the
synchronous reset to act, and two ``pclk`` periods for the core-in-reset flag
to pass the APB side's synchronizer (about 13 ns), with margin. The ``presetn``
length covers its synchronizer (two ``pclk`` edges), the request falling,
the core seeing it (three ``clk`` edges) and the acknowledge falling through
the APB side's synchronizer (two ``pclk`` edges).

After ``rst_n`` rises, the APB side still sees the core in reset for up to
four ``pclk`` cycles, and accesses whose first access cycle falls then
complete with PSLVERR and are not performed. After ``presetn`` rises, an
access that starts in the first cycle is held with PREADY low until the
internal reset has ended and is then performed.

Pixel format
------------

The input carries 16-bit unsigned R, G and B in ``s_axis_pix_tdata`` bits
[15:0], [31:16] and [47:32]. ``tuser`` marks the first pixel of a frame
(SOF) and ``tlast`` the last pixel of a line (EOL). A pixel is accepted at a
``clk`` edge where ``tvalid`` and ``tready`` are both high. ``tready`` is low
only while the core is in reset.

Each writer port carries one 10:10:10 pixel in ``tdata`` bits [9:0] (R),
[19:10] (G) and [29:20] (B), with bits [31:30] zero. ``tuser`` and ``tlast``
are the input pixel's. There is no ``tready`` and no backpressure.

Datapath
--------

All arithmetic is on integers. ``>>>`` is an arithmetic shift (floor
division by a power of two), and ``clip(v, lo, hi)`` limits ``v`` to the
range. The reference model implements each equation as written.

Color matrix
~~~~~~~~~~~~

The nine coefficients ``M[r][c]`` are 11-bit two's complement S2.8 values
(``-1024`` to ``1023``, that is -4.0 to 3.996). With input ``x = (R, G, B)``
and output channel ``r``:

.. math::

   a_r = \sum_{c=0}^{2} M[r][c] \cdot x_c

   y_r = clip((a_r + 128) >>> 8,\ 0,\ 65535)

The products are 17 x 11 bit signed and the sum fits 30 bits signed.

Luminance
~~~~~~~~~

From the matrix output, with the BT.2020 weights scaled to 256:

.. math::

   Y = (67 y_0 + 174 y_1 + 15 y_2 + 128) >> 8

The weights add to 256, so ``Y`` needs no clip.

Log2 shaper
~~~~~~~~~~~

Each of ``y_0``, ``y_1``, ``y_2`` and ``Y`` passes through the same fixed
shaper, which gives a 12-bit code. For a 16-bit input ``v``:

* If ``v = 0``, ``code = 0``.
* Otherwise ``e`` is the position of the leading one (0 to 15),
  ``t = (v << (15 - e)) mod 2^15`` the 15 bits below it, ``m = t >> 7`` the
  8-bit mantissa, ``i = m >> 5`` and ``f = m mod 32``.
* ``q = L[i] + (((L[i+1] - L[i]) \cdot f + 16) >> 5)``, with the fixed table
  ``L = (0, 44, 82, 118, 150, 179, 207, 232, 256)``, where
  ``L[i] = round(256 log2(1 + i/8))``.
* ``code = 256 e + q``.

``q`` never exceeds 255, so the code runs from 0 to 4095. The histogram bin is
``code_Y >> 4``.

3D LUT
~~~~~~

The LUT has 9 x 9 x 9 nodes. Node ``(nr, ng, nb)`` holds an SDR and an HDR
triple of 10-bit values. For each channel ``c`` of the shaped pixel, the node
index is ``i_c = code_c >> 9`` (0 to 7) and the fraction
``f_c = code_c mod 512``.

Banking. Node ``(nr, ng, nb)`` lives in bank
``k = 4 (nr mod 2) + 2 (ng mod 2) + (nb mod 2)`` at address
``25 (nr >> 1) + 5 (ng >> 1) + (nb >> 1)``, at most 124. The eight corners
``(i_r + dr, i_g + dg, i_b + db)`` have eight different parities, so each
pixel reads every bank once. For bank ``k`` with bits ``(kr, kg, kb)``, the
corner offset is ``d_c = k_c xor (i_c mod 2)``.

The 64-bit word holds SDR R, G, B in bits [9:0], [19:10], [29:20], HDR R, G,
B in bits [39:30], [49:40], [59:50], and zero in bits [63:60].

Tetrahedron. The fractions are sorted into ``f_a >= f_b >= f_c`` with axes
``a``, ``b``, ``c``. Ties go to R before G before B, which gives:

.. list-table::
   :header-rows: 1

   * - Condition
     - Order a, b, c
   * - ``fr >= fg`` and ``fg >= fb``
     - R, G, B
   * - ``fr >= fg``, ``fg < fb`` and ``fr >= fb``
     - R, B, G
   * - ``fr >= fg`` and ``fr < fb``
     - B, R, G
   * - ``fr < fg`` and ``fr >= fb``
     - G, R, B
   * - ``fr < fg``, ``fr < fb`` and ``fg >= fb``
     - G, B, R
   * - ``fr < fg`` and ``fg < fb``
     - B, G, R

The corners are ``V0 = (i_r, i_g, i_b)``, ``V1 = V0 + e_a``,
``V2 = V1 + e_b`` and ``V3 = V0 + (1, 1, 1)``. With bank bit 4 for R, 2 for G
and 1 for B and ``p`` the bank of ``V0``, the banks are ``p``,
``p xor bit(a)``, ``p xor bit(a) xor bit(b)`` and ``p xor 7``.

For each rendition and channel, with ``n_j`` the channel's value at
``V_j``:

.. math::

   out = n_0 + (((n_1 - n_0) f_a + (n_2 - n_1) f_b + (n_3 - n_2) f_c + 256) >>> 9)

The differences are 11-bit signed and the fractions 9-bit unsigned. The result
is a convex combination of four 10-bit values and lies in 0 to 1023, so it is
not clipped. Equal fractions give the same result for either order.

Tone curves
~~~~~~~~~~~

Each rendition has one curve a channel, six in all. A curve has
``N = CURVE_SEGMENTS`` segments (16, 32 or 64) and ``N + 1`` knots ``k[0]``
to ``k[N]`` of 10 bits. With ``s = 10 - log2 N`` and input ``x``:

.. math::

   i = x >> s, \quad f = x \bmod 2^s

   y = k[i] + (((k[i+1] - k[i]) f + 2^{s-1}) >>> s)

The result lies between ``k[i]`` and ``k[i+1]``, so it is not clipped.
The SDR curves carry the global tone curve with its OETF, and the HDR curves
PQ or HLG. Both are plain knot tables to the hardware.

Output crossbar
~~~~~~~~~~~~~~~

Bit 0 of the route register selects the source of port 0 and bit 1 that of
port 1 (0 for SDR, 1 for HDR). Both ports may carry the same rendition.

Pipeline
--------

A pixel accepted at edge ``E`` is loaded into stage ``n``'s registers at
edge ``E + n - 1``. Stage 16's registers drive the writer ports, so the
writer samples the pixel at edge ``E + 16`` on both ports. The latency is 16
cycles against the limit of 19, and equal on both ports by construction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Registered at the end of the stage
   * - 1
     - pixel input
     - tdata, SOF, EOL, valid, commit token
   * - 2
     - color matrix
     - nine products
   * - 3
     - color matrix
     - three sums with the rounding constant
   * - 4
     - color matrix
     - shifted and clipped ``y_0``, ``y_1``, ``y_2``
   * - 5
     - shaper (x3), luminance
     - ``e`` and ``m`` a channel, ``Y``
   * - 6
     - shaper (x3), luminance shaper
     - three codes, ``e`` and ``m`` of ``Y``
   * - 7
     - LUT addressing, luminance shaper
     - eight bank addresses, ``p``, order, three fractions, ``code_Y``
   * - 8
     - LUT banks, histogram H0
     - (macro access) bin and bank tag
   * - 9
     - read registers, histogram H1
     - eight 60-bit read words
   * - 10
     - corner crossbar, histogram H2
     - four corner words
   * - 11
     - interpolators (x2)
     - nine differences a rendition
   * - 12
     - interpolators (x2)
     - nine products a rendition
   * - 13
     - interpolators (x2)
     - three 10-bit channels a rendition
   * - 14
     - tone curves (x6)
     - ``k[i]``, ``k[i+1]`` and ``f`` a curve
   * - 15
     - tone curves (x6)
     - three 10-bit channels a rendition
   * - 16
     - output crossbar
     - both ports' ``tdata``, ``tvalid``, ``tuser``, ``tlast``

Every stage's valid flop runs on the free clock with a synchronous reset.
The data flops of a stage are behind a ``clock_gate`` enabled by the
incoming valid or the reset, so they hold their value in gaps.

Histogram
---------

The histogram has 256 bins of 32 bits, two to a macro word. Bin ``b`` is in
word ``b >> 1``, bits [31:0] for even ``b`` and [63:32] for odd ``b``, and a
write touches only its half through the write mask. Two macros alternate:
the active bank accumulates the current frame and the idle bank holds the
previous frame for APB reads. Bins wrap at 2^32.

Each bin of each bank has a valid flop. A bin whose valid flop is clear reads
as zero, both to the increment and to APB.

Swap. The active bank toggles at the edge that loads an SOF pixel into H0,
and the pixel is tagged with the new bank. At that edge the valid flops of
the new bank are cleared (the clear wins over a set on the same edge), the
frame counter increments and the swap IRQ flag is set. A pixel of an older
frame that carries the new bank's tag and leaves H1 at that edge is dropped:
it neither writes the macro, nor sets a valid flop, nor matches a later
pixel. A pixel with that tag that leaves H2 at the swap edge still writes its
word, and the cleared valid flop hides it. This happens only after a frame
of one or two pixels, and the histogram of the frame before that short
frame is then discarded. After reset bank 0 is idle, so pixels before the
first SOF count in bank 1, which the first SOF makes idle.

Read-modify-write. The loop takes one pixel every cycle.

* H0 (stage 8) holds the bin and bank tag and drives the read address
  ``bin >> 1`` of its bank. It reads the bin's valid flop, and compares
  ``{bank, bin}`` with the valid pixels in H1 and H2. For an SOF pixel both
  compares and the valid flop are taken as zero. The three results are
  registered.
* H1 takes the macro's read word, selects the half, and forces it to zero if
  the bin was not valid. It then takes the H2 count if the pixel one ahead
  had the same bin, else the H3 count if the pixel two ahead had it, else
  the read value. That value plus one is registered as the H2 count.
* H2 writes the count through the half's mask and sets the valid flop.
* H3 keeps the count that was written, for the second forward. The macro
  returns the old word for a read on the edge of a write, so the pixel two
  ahead is taken from H3 and not from the macro.

Window (revision 2). The histogram counts only the pixels inside the window
that HIST_WINDOW_X and HIST_WINDOW_Y give; the column and line rules are in
the interface document (*Tone rendition engine interface*, section
*Histogram window*). The module ``histogram_window`` sits beside H0. Its
column and line counters run on the stage-6 valid, SOF and EOL flags of
``frame_tags``, saturate at 4095, and are cleared by the core reset. For the
pixel in stage 6 it compares the pixel's column and line with the active
window and registers the result as the in-window flag, which meets the pixel
in stage 7. The histogram has a separate counted input, the stage-7 valid
ANDed with that flag. H0's valid flop and H0's clock gate take the counted
input, so a pixel outside the window is a bubble to H0 to H3 and to the H2
and H3 forwards, as a blanking cycle is. The swap stays on the stage-7
valid and SOF flags, so an SOF pixel outside the window still swaps the
banks, sets the swap flag and advances the frame counter. No stage is
added, and the latency stays 16 cycles. In revision 1 every valid pixel is
counted.

APB reads of the histogram use the idle bank's read port, which the pixel
path never uses. The core issues the read only in a cycle where neither H1
nor H2 holds a pixel tagged with the idle bank, so a read returns the
complete count of the frame that the idle bank holds in that cycle. After a
swap that is at most two cycles of wait. Frames of one or two pixels sent
back to back swap the banks every cycle or two, and the read then waits for
as long as they last.

LUT macros
----------

Each of the eight LUT banks is one macro. The pixel path reads all eight in
stage 8 (four in ``tone_engine_lp``, see Power recovery). APB writes a node through the write port, all 64 bits at once, at
the address of the node given by the LUT index register. A pixel read and a
write of the same word on one edge return the old word to the pixel, so a
pixel gets either the old or the new node, never a mix. The LUT is not
double-buffered, and firmware that rewrites it during a frame accepts that
some pixels of that frame see the old values. There is no LUT read-back.

Macro model
~~~~~~~~~~~

All ten macros are ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits),
instantiated through ``sram_128x64``. ``rclk`` and ``wclk`` are both ``clk``
(each behind its own gate in ``tone_engine_lp``).
A read with ``ren_in`` high returns ``mem[raddr_in]`` after the edge, and
``rdata_out`` holds otherwise. A write with ``wen_in`` high replaces the bits
of ``mem[waddr_in]`` whose ``wmask_in`` bit is one. A read of a word that is
written on the same edge returns the old word. The kit's own model has other
port names and ORs writes, so the project's model is used in every
simulation, and every timing figure through a macro rests on a typical-only
view with a 10% derate and is an estimate.

Configuration
-------------

APB runs on ``pclk``. One bridge carries each access into the ``clk``
domain with a four-phase handshake, and every register lives in ``clk``.

1. The APB side holds the address, data and direction and raises the
   request, but only while the returned acknowledge is low.
2. The core synchronizes the request, copies the held words when it sees the
   request rise, performs the access and raises the acknowledge with the
   read data and error held. A register access takes one core cycle. A
   histogram read waits as the histogram section gives (at most two cycles
   unless frames of one or two pixels follow each other), then takes an
   address cycle and a capture cycle, and the count reaches the register
   file in the cycle after the capture. A LUT node write loads the bank, address and word into
   flops at one edge and writes the macro at the next, because the LUT banks
   are far from the register file.
3. The APB side sees the acknowledge, completes the access with PREADY and
   drops the request. The core drops the acknowledge when the request falls,
   and drops an access that it has not yet performed.

The held words cross with the request as their qualifier. The read data and
error cross with the acknowledge as theirs.

Commit. The matrix, the route register, all curve knots and, in revision 2,
the histogram window have a shadow and an active copy. Firmware writes the shadows and then writes 1 to COMMIT,
which sets commit pending. The next SOF pixel accepted at the input carries a
commit token down the pipeline, and each active copy loads from its shadow
as the token pixel reaches the point where the copy is used:

* the matrix at the edge that accepts the token pixel,
* the curve knots at the edge that loads the token pixel into stage 13,
* the route at the edge that loads it into stage 15,
* the histogram window (revision 2) at the edge that loads it into stage 6,
  so that the token pixel itself is compared against the new window.

Pending clears at the edge after the token pixel leaves stage 16. While it is
set, a write to a shadow register or to COMMIT is refused with PSLVERR and
changes nothing, so a frame never mixes two parameter sets. Reads are always
served.

Frame counter and interrupt. The frame counter counts histogram swaps. The
IRQ flag is set at each swap and cleared by writing 1 to it (a set on the
same edge wins). ``apb_irq`` is the flag ANDed with the enable, passed
through two ``pclk`` flops.

Design for test
---------------

Every flop but the reset synchronizers' is a scan flop, in 16 chains, one
of them for the ``pclk`` domain. The chains are first stitched by location
from west to east, and stitched again once the clock tree is built, in the
order of a walk down each tree, so that neighbours on a chain share a leaf
driver wherever they can (93% of them, run hold-01). ``scan_en`` switches the chains to shift and drives the SE pin of
every clock gate. ``test_mode`` bypasses the reset synchronizers. A
synchronizer's two stages stay next to each other in chain order, and no
chain ends on one. The RTL carries ``scan_in`` and ``scan_out`` as ports with
``scan_out`` tied low, and the chains are made in the layout flow.

Size and curve segments
-----------------------

``CURVE_SEGMENTS`` is 64. The plan called for about 52,000 placed cells and
left the segment count to the first counts, because it moves the size more
than any other choice. We counted all instances, the ten macros included.

.. list-table::
   :header-rows: 1

   * - Segments
     - Synthesized cells
     - Placed cells
   * - 16
     - 24,245
     - not placed (about 27,400 by the same ratio)
   * - 32
     - 28,858
     - 32,560
   * - 64
     - 39,498
     - 45,380

The synthesized counts come from run syn-01 and the placed ones from runs
place-01 (32 segments) and place-02 (64 segments), all on commit 241a264. 64
segments comes nearest 52,000, so the design was synthesized again at 64 and
the outline is sized from that netlist. The signed-off layout of the frozen
RTL has 47,896 placed cells (signoff-05), down from 54,419
(signoff-03) because hold takes 1,837 cells in place of 8,148.

RTL freeze and outline
----------------------

The RTL is frozen at commit d1bb241. From then on an RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.

The frozen netlist has 41,963 synthesized cells. At the 54% starting
utilization, with every flop counted at its scan twin's size, it gives this
outline, which the floorplan script derives and which is to be locked with
the limits:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Die
     - 289.872
     - 73.440
   * - Core (2.16 um margin on each side)
     - 285.552
     - 69.120

The starting utilization is 53.92% (7,833.5 um2 of cells and 2,809.0 um2 of
macros in the core). Timing repair, hold cells and the clock tree take it to
about 57% in the final layout.

Floorplan
---------

The block is a 4:1 east-west strip between the demosaic partition to the
north and the statistics block to the south. Pixel input, APB, clocks,
resets and scan inputs have their pins on the west edge, and the writer
ports and scan outputs on the east edge. The long edges have no pins. The
2:1 derivative has a floorplan of its own (*The 2:1 derivative*), and the
compact strip a shorter one (*Compact strip*).

Data flow west to east. The input registers, the APB bridge and the reset
logic sit at the west edge, then the matrix and the shapers in the full strip
height. The ten macros run in one row along the north edge in five mirrored
pairs whose pin edges face a shared channel of about 10 um: the two
histogram macros first, then the eight LUT banks. The address registers,
read registers and hold buffers sit in the band under the row, with the LUT
addressing at its west end and the corner crossbar under its middle. The
interpolators, then the tone curves and the output crossbar take the full
height east of the row.

Power uses M1 and M2 rails, straps on M5 to M7, and M8 and M9 for power
only, with the supply pins on M9. Signals route on M1 to M7.

``clk`` enters at the middle of the west edge. An untapped feeder runs to
the middle of the strip, and a balanced tree spreads from there both ways,
so the input and output registers arrive near the mean. The feeder is five
BUFx12f under the macro row. The tree builder starts at the ``clk`` port,
keeps the feeder and balances the gated branches with the free ones. Giving
it each clock gate's output as a separate net, as first planned, built one
tree a gate that it did not balance (361 ps of skew, run grt-01). Each SRAM
clock pin has its own BUFx12f fed one level above the nearest ungated leaf of
the register tree. ``pclk`` stays at the west end. The builder balances the
tree on its own wire estimate, and on the global route's wires the long
gated branches come late, so the tree is evened out there before the timing
repairs (50.4 ps of spread down to 37.3 ps, run hold-01). Hold is padded
with the kit's HB delay cells.

The constraints set no slew limit on clock paths, so the project measures
no clock-pin slew of its own. The sign-off clocks check holds it to 60 ps.

Speed grades
------------

Release 1.0 closes ``clk`` at 941 ps (1.0625 GHz). The grade
``tone_engine_1200`` closes it at 833 ps (1.2 GHz) with the same RTL,
parameters (``CURVE_SEGMENTS = 64``), SRAMs, pipeline, latency (16 cycles on
both ports) and outline, and the same pins in the same order on the same
edges and layers. Every other target holds unchanged: 30 ps setup and 10 ps
hold uncertainty, ``pclk`` at 200 MHz, scan shift at 200 MHz, the port
budgets in ns (376 ps on the pixel input, 425 ps on the writer ports, 2.5 ns
on APB), SLVT on at most 25% of the cells, 3% static IR drop per rail,
signals on M1 to M7, and the histogram loop taking a pixel every clock.

The grade differs only in the core period of its design file and of its
function-mode constraints, which bound the crossings and the raw resets by
one core period too; both are generated from release 1.0's
(``scripts/grade_files.py``). Synthesis at 833 ps chose faster adder
structures and more SLVT cells, which closed every path that release 1.0's
netlist missed at 833 ps; no path needed an RTL change, so no pipeline stage
was added and the architecture is unchanged (run grade-1200-01).

Revision 2
----------

Revision 2 (release 1.3) adds the histogram window to release 1.0 as a
functional ECO on its routed database (layout run 50). Release 1.0's RTL,
flow scripts, constraints, synthesis settings and design file stay as
released, so ``make`` still rebuilds run 50. The RTL, model and bench
changes are patches in ``eco/eco1``, which ``make ECO=eco1`` applies in
order to a copy under ``build/eco1/source``. A patch that does not apply
without fuzz stops the build. The 1.2 GHz grade stays revision 1.

The RTL change is the module ``histogram_window`` (two 12-bit position
counters behind one clock gate, the 48-bit active window behind another,
the four compares and the in-window flop), the window shadows, decode,
refusal and read-back in ``register_file``, the stage-6 flags and
``token_enter_stage6`` out of ``frame_tags``, and the counted input of
``histogram``. All 121 new flops are scan flops.

The gate-level change is derived in three steps.

1. Revision 2 is synthesized whole with release 1.0's settings at 941 ps.
   That netlist is the equivalence reference.
2. ``scripts/eco_change.py`` compares it with release 1.0's final
   netlist. The registers and clock gates that the release lacks are new,
   and their D and enable cones are copied back to a register, port or
   named cell that both netlists have (125 sequential cells and 346 gates).
   The old registers whose next state reads a new cell are listed: the H0
   valid flop, the H0 gate's enable and 24 bits of the APB read data.
3. ``flow/eco_window.tcl`` applies the copy to run 50's database by name
   and patches the old registers by hand: the read data and error take
   the window registers and the new ID, H0's valid flop and gate take the
   in-window flag. The error register reads no new cell but changes with
   the decode, so it is in the hand patch too. The equivalence check of
   the final netlist against the revision 2 synthesis proves the whole.

The script then hangs each new gate on the free ``clk`` tree where the
tree's arrival plus the gate and its buffers meets the leaves' mean, puts
each gate's flops behind clock buffers of at most eight, stitches the new
flops into the nearest chains in groups of one clock buffer, and feeds the
new SE pins from new ``scan_en`` leaves of at most 16 loads. Every frozen
cell stays locked and dont_touch while the new cells are legalized into
free sites and the new paths are repaired, and only nets whose pins changed
are routed again. Fill is removed at the start and inserted again at the
end. The ECO runs at 8 threads and repeats exactly.

The 2:1 derivative
------------------

``tone_engine_2to1`` is revision 2 laid out anew for a parent slot with a
2:1 outline, with spare cells for later metal-only changes. Its RTL,
function, registers, ports, latency and port budgets are revision 2's, and
its layout starts from revision 2's synthesized netlist (release 1.0's
settings at 941 ps). Its own flow settings (``flow/config_2to1.mk``) take
release 1.0's and change the outline, the macro arrangement and the last
step of the floorplan, which places the pins and the spare cells. The clock
feeder and the SRAM clock buffers follow the macro rows by themselves.
``make DERIVATIVE=2to1`` builds it in ``build/2to1``, and release 1.0 and
revision 2's ECO build as before.

Slot and outline
~~~~~~~~~~~~~~~~

The outline follows from the 54% starting utilization on the floorplan's
steps (0.432 um in x, 2.16 um in y), with every flop counted at its scan
twin's size:

- cells 7,893.6 um2, macros 2,809.0 um2 and 27 spare groups of 1.750 um2
  (47.2 um2) make 10,749.8 um2, which needs a core of 19,907 um2 at 54%;
- a 2:1 core of that area is 99.77 um high, and the nearest multiple of
  2.16 um is 99.360 um (46 steps);
- the width is then 19,907 / 99.360 = 200.35 um, rounded up to 200.448 um
  (464 steps of 0.432 um);
- 2.16 um margins give a die of 204.768 x 103.680 um (21,230 um2, 1.975:1).

The floorplan holds 10,702.6 um2 of cells and macros in the 19,916.5 um2
core (53.74%), and the spare cells bring it to 53.97%.

The die is not exactly 2:1. At this height a die within 1% of 2:1 must be at
least 205.29 um wide, which is 205.632 um on the grid (21,320 um2), over the
block's area goal of 21,289 um2. The slot's die and core are therefore fixed
in the derivative's flow settings, its locked limits bound the die area at
21,231 um2, and the floorplan check holds the exact width and height.

Macros
~~~~~~

The LUT banks stand in four mirrored pairs round a middle band, two pairs
flush with the core's north edge and two on its south edge at the same x.
The histogram pair stands at the north edge directly west of them.

.. list-table::
   :header-rows: 1

   * - Bank
     - Row
     - Orientation
     - Origin x, y (um)
   * - ``u_hist_bank0``
     - north
     - MY
     - 5.184, 67.920
   * - ``u_hist_bank1``
     - north
     - R0
     - 23.760, 67.920
   * - ``u_lut_bank0``
     - north
     - MY
     - 32.400, 67.920
   * - ``u_lut_bank1``
     - north
     - R0
     - 50.976, 67.920
   * - ``u_lut_bank2``
     - north
     - MY
     - 59.616, 67.920
   * - ``u_lut_bank3``
     - north
     - R0
     - 78.192, 67.920
   * - ``u_lut_bank4``
     - south
     - R180
     - 32.400, 2.184
   * - ``u_lut_bank5``
     - south
     - MX
     - 50.976, 2.184
   * - ``u_lut_bank6``
     - south
     - R180
     - 59.616, 2.184
   * - ``u_lut_bank7``
     - south
     - MX
     - 78.192, 2.184

Each macro is 8.360 x 33.600 um with all its signal pins on one long edge,
and each pair turns its two pin edges toward the channel between them. The
east macro of a pair stands 18.576 um east of the west one, which leaves a
10.216 um channel (10 um, rounded up so that x stays on the 0.432 um grid),
and pairs repeat every 27.216 um with their backs 0.28 um apart. The north
row ends flush with the core's top edge (y 101.520 um).

In R0 or MY the read data pins occupy the lowest 9.1 um of the pin edge,
and the clock pins its top. The north macros are MY then R0, as in release
1.0, so their read pins face the band. The south macros are turned over
(R180 then MX), which keeps each pin edge on the channel and brings the read
pins to the band side too.

The south pairs stand 0.024 um above the core's bottom edge, because
turning a macro over moves its pins off the M4 tracks:

- M4 tracks lie 0.012 um past every multiple of 0.048 um from the die
  origin, and the core edge at 2.16 um (45 x 0.048 um) keeps that grid;
- the pin centres lie 0.012 um past multiples of 0.048 um above the macro's
  origin (the lowest at 0.060 um), so a macro in R0 or MY whose origin is
  on the 0.048 um grid has its pins on tracks;
- turned over, a pin's centre is 33.600 um less that height above the
  origin (33.540 um for the lowest), which is 0.036 um past a multiple of
  0.048 um, so the origin must sit 0.024 um past one (y 2.184 um).

The halos are:

- 2 um toward the band, under the north macros and over the south ones;
- 2 um at the outer west and east ends of each macro row;
- 5 um, half the channel, on every pin edge;
- none on the core edge and none between the backs of neighbouring pairs.

Each channel carries pin escapes only and is covered by a hard placement
blockage over the macro height. A soft blockage 5 um deep, as wide as the
channel and its two halos, sits at the channel's band end, to keep global
placement from crowding the wires that turn out of it. Rows are cut only
over each macro row's zone (macros, halos and channels): from x 3.184 to
88.552 um above y 65.920 um in the north, and from x 30.400 to 88.552 um
below y 37.784 um in the south. The band keeps all its rows.

Band and cluster position
~~~~~~~~~~~~~~~~~~~~~~~~~

The band lies between the halos of the two rows, from y 37.784 to 65.920 um
(28.1 um high), over the cluster from x 32.400 to 86.832 um. It holds the
LUT address and read registers with their hold buffers, and the corner
crossbar.

``MACRO_CLUSTER_WEST`` is the share of the free width left west of the
cluster. The cluster is 54.432 um wide, so 146.016 um are free, and 0.21 of
that (30.66 um, 30.240 um on the grid) puts the cluster at x 32.400 um. The
histogram pair then stands at the west edge beside the luminance and
histogram logic, its halo 1.0 um from the core edge, and 115.8 um east of
the cluster remain for the interpolators, the tone curves, the output
crossbar and the register file.

Two positions were compared at global route, with release 1.0 at the same
stage beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.4 (run 56)
     - 0.21 (run 57)
     - Release 1.0 (run 50)
   * - Farthest read pin from the corner crossbar (Manhattan)
     - 71.7 um
     - 69.0 um
     - 142.4 um
   * - LUT read words (half perimeter)
     - 10,162 um
     - 10,117 um
     - 34,402 um
   * - Global-route overflow (final report's total)
     - 26
     - 9
     - 425 (total overflow)
   * - Setup at SS
     - +58.2 ps
     - +41.7 ps
     - -34.1 ps

At 0.4 the interpolators were placed west of the cluster, against the
west-to-east flow of the data, and the corner crossbar at its west end. At
0.21 the interpolators sit east of the cluster with the tone curves east of
them, as planned. We kept 0.21 for that order and for the fewer edges over
capacity. Its setup is lower, but positive.

In both runs the corner crossbar's registers sit at an end of the cluster,
in run 57 at its east end (x 83.6 um), toward the interpolators that read
them. The farthest read pin is therefore about 70 um away, not the plan's
about 45 um, which assumed the crossbar at the middle of the band.

Pins and power grid
~~~~~~~~~~~~~~~~~~~

Pins sit on the west and east edges only, none on the north or south
edge, in release 1.0's order on each edge: pixel input, APB, clocks, resets
and scan inputs on the west edge, writer ports and scan outputs on the east
edge. ``clk`` is at the middle of the west edge, and the other pins are
spread over the 99.36 um core height. They are placed at the end of the
floorplan stage, after the power grid, so that the floorplan check in CI
judges them. Their positions are in the integration notes (*Integration
notes*, *The 2:1 derivative*).

The power grid follows release 1.0's rules, with the straps laid from the
core origin for the new outline, which gives 18 ``VDD`` and 19 ``VSS``
straps on M9. The SRAM grid's M5 straps lie in the middle of each macro,
clear of both long edges, so it serves every orientation.

Clock
~~~~~

``clk`` enters at the middle of the west edge. The clock feeder finds the
macro rows by query. With macros on both the north and the south edge, its
three untapped BUFx12f run at mid-height in the band (y 51.9 um), from x
4.2 um to the middle of the south row (x 59.5 um), where the tree starts.
With one north row the rule stays release 1.0's (4 um under the row, to the
strip's middle), so run 50 and run 55 rebuild unchanged. The tree's root is
43 um west of the core's middle, so its east branches are longer than its
west ones.

Each SRAM's clock buffer stands on the band side of its macro, 3 um past the
macro's edge, under a north macro and over a south one. The side follows
the half of the core that the macro is in, so release 1.0's buffers stay
where they were.

Spare cells
~~~~~~~~~~~

The spare cells are placed and fixed at the end of the floorplan stage,
before global placement. The core is split into 8 x 4 cells of 25.1 x 24.8
um (``SPARE_PITCH`` of 25 um, rounded to whole divisions), and a group goes
to the free row stretch nearest to each cell's centre (Manhattan distance
from the group's centre, nearest rows first). Free stretches leave out taps,
macros with their halos and every placement blockage. A grid point whose
stretch falls within half a pitch of a group already placed shares that
group, which happens to 5 of the 32 points, all round the macros. That
leaves 27 groups of 14 cells, 378 in all, each group abutted in one row over
6.48 um. Every site of every row must lie within 30 um (Manhattan) of a
spare cell of each kind: a regular grid at a 25 um pitch gives at most 25
um, and the groups moved off the macros may add 5 um.

A group holds the kinds that revision 2's gate change used, all LVT, at the
smallest drive that the flow allows, because the xp sizes are barred in
every stage.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - ``nand2``
     - NAND2x1_ASAP7_75t_L
     - 2
   * - ``nor2``
     - NOR2x1_ASAP7_75t_L
     - 2
   * - ``inv``
     - INVx1_ASAP7_75t_L
     - 2
   * - ``and2``
     - AND2x2_ASAP7_75t_L
     - 1
   * - ``or2``
     - OR2x2_ASAP7_75t_L
     - 1
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_L
     - 1
   * - ``oai22``
     - OAI22x1_ASAP7_75t_L
     - 1
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 1
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 2
   * - ``tie``
     - TIELOx1_ASAP7_75t_L
     - 1

Cells are named ``spare_gNN_<kind>_<i>`` (``NN`` from 00, ``i`` from 0), and
the tie ``spare_gNN_tie``. The tie drives the group's own net
``spare_gNN_low``, which takes every gate input and both flop D pins. Gate
outputs stay open.

- The gates and the tie are FIXED and dont_touch, and so is the tie net, so
  no repair sizes, buffers or removes them.
- The flops are FIXED but not dont_touch. Their CLK pins are on the ``clk``
  tree, their SE pins on the ``scan_en`` tree, and they are stitched into
  the chains by location (SI and QN) like every other scan flop. A
  dont_touch clock sink would stop the tree builder.

Using the spare cells
~~~~~~~~~~~~~~~~~~~~~

A later metal-only change wires spare cells into the logic without moving
any cell:

- a gate has its inputs cut off the tie net and wired to their new drivers,
  and its output wired to the loads;
- a flop has its D cut off the tie net and wired from the logic, and its QN
  drives the new loads besides the next SI, so it stays on its chain;
- a flop that must leave its chain (a ``pclk`` register or a synchronizer
  stage) is taken off by connecting the next flop's SI to the net on its
  own SI, and the chain then inverts once less after that point.

The change clears dont_touch on the cells it uses and on their tie nets
first, because the database refuses to reconnect a dont_touch cell, and
sets it again on the tie nets once the spares are off them. Its frozen table
starts from the derivative's final layout and keeps the base layers with no
exception. A used spare keeps its master, place and orientation, and only
its wires change, so there is nothing to except.

Revision 3
----------

Revision 3 adds a commit interrupt, which tells firmware that a commit has
completed and that the shadows may be written again. It is a metal-only
change of the 2:1 derivative's routed database (layout run 57) made on its
spare cells, so revision 3 exists only as the derivative, under the macro
name ``tone_engine_2to1``. Release 1.0, the 833 ps grade, revision 2 on the
strip and the derivative as released stay as they are.

``make DERIVATIVE=2to1 ECO=eco2`` builds it in ``build/2to1_eco2``. The RTL,
model and bench patches in ``eco/eco2`` are applied after those of
``eco/eco1`` to a copy under ``build/2to1_eco2/source``, and a patch that
does not apply without fuzz stops the build.

Function
~~~~~~~~

Revision 3 is revision 2 with a second flag in IRQ_STATUS, its enable in
IRQ_ENABLE and a new ID.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - ``0x000``
     - ID
     - [31:0]
     - RO
     - ``0x54520003``
     - block identity ``0x5452``, revision 3
   * - ``0x010``
     - IRQ_STATUS
     - [1]
     - RW1C
     - 0
     - commit flag
   * - ``0x014``
     - IRQ_ENABLE
     - [1]
     - RW
     - 0
     - commit interrupt enable

Bit 0 of both registers keeps the swap flag and its enable, and bits [31:2]
read as zero.

The commit flag is set at the edge at which commit pending clears, which is
the edge after the token pixel leaves stage 16. A token pixel accepted at
edge ``E`` therefore sets the flag at edge ``E + 17``. Writing 1 to bit 1 of
IRQ_STATUS clears the flag, and a set on the same edge wins. A COMMIT write
refused because a commit is pending sets nothing. The flag and its enable
are ``clk`` registers cleared by the core reset.

The registered interrupt request becomes (swap flag AND enable bit 0) OR
(commit flag AND enable bit 1) and reaches ``apb_irq`` through the same
synchronizer into ``pclk``. No port, pin, clock, mode, bank or datapath
timing changes.

Gate change
~~~~~~~~~~~

The change is derived in four steps.

1. Revision 3 is synthesized whole with release 1.0's settings at 941 ps.
   That netlist is the equivalence reference (``files.synth`` of the
   sign-off configuration).
2. ``scripts/eco_derive.py`` (``make eco-derive DERIVATIVE=2to1 ECO=eco2``)
   compares it with run 57's final netlist. The new registers are
   ``u_register_file.commit_flag`` and ``u_register_file.commit_enable``,
   and their D cones are traced back to nets that both netlists have: the
   command address and write data registers, the write strobe,
   ``token[17]`` and the reset.
3. The old registers whose next state differs are found by simulation in
   function mode, 16 rounds of 16,384 patterns with the 14 command address
   bits enumerated in each round. They are ``u_register_file.access_rdata[0]``
   (bit 0 of the ID is now 1), ``u_register_file.access_rdata[1]`` (bit 1 of
   IRQ_STATUS and IRQ_ENABLE) and ``u_register_file.irq_request``. No clock
   gate's enable changes, because synthesis leaves both new registers
   ungated.
4. ``flow/eco2_map.tcl`` maps every new function onto a spare cell, and the
   stage ``flow/eco2.tcl`` applies the map to run 57's database.

Simulation can miss a difference. The equivalence check of the final netlist
against revision 3's synthesis is the proof.

Spare cell map
~~~~~~~~~~~~~~

The spare flops are SDFHx1 scan flops with no reset and only a QN output. The
synchronous reset is therefore an AND in front of D, and the QN net, which
also feeds the next flop's SI, carries the register inverted. A spare flop
keeps its CLK, SI and SE connections, and only its D moves. Most functions
go to group 16 (about x 64, y 63 um), the group nearest the IRQ registers.
The rest go to the nearest group that still has the kind.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
     - Group
     - Kind
   * - Commit flag register
     - ``spare_g16_flop_0``
     - 16
     - ``flop``
   * - Commit interrupt enable register
     - ``spare_g16_flop_1``
     - 16
     - ``flop``
   * - IRQ_STATUS write, inverted: NAND of the write strobe and the
       IRQ_STATUS select
     - ``spare_g16_nand2_0``
     - 16
     - ``nand2``
   * - Flag clear: NOR of the IRQ_STATUS write inverted and
       ``command_wdata[1]`` inverted
     - ``spare_g16_nor2_0``
     - 16
     - ``nor2``
   * - Flag next state, ``token[17]`` OR (flag AND NOT clear): A1 the flag
       inverted, A2 the clear, B1 ``token[17]`` inverted, B2 tied low
     - ``spare_g16_oai22_0``
     - 16
     - ``oai22``
   * - Flag D, the reset AND the next state
     - ``spare_g16_and2_0``
     - 16
     - ``and2``
   * - Enable next state: A1 the IRQ_ENABLE write, A2 ``command_wdata[1]``
       inverted, B1 the IRQ_ENABLE write inverted, B2 the enable inverted
     - ``spare_g16_aoi22_0``
     - 16
     - ``aoi22``
   * - Enable D inverted, NAND of the reset and the next state
     - ``spare_g16_nand2_1``
     - 16
     - ``nand2``
   * - Enable D
     - ``spare_g16_inv_0``
     - 16
     - ``inv``
   * - Flag AND enable: NOR of the flag inverted and the enable inverted
     - ``spare_g16_nor2_1``
     - 16
     - ``nor2``
   * - Flag AND enable AND the reset
     - ``spare_g15_and2_0``
     - 15
     - ``and2``
   * - Request next state: OR of the old next state and the term above
     - ``spare_g16_or2_0``
     - 16
     - ``or2``
   * - Flag, true polarity
     - ``spare_g16_inv_1``
     - 16
     - ``inv``
   * - Enable, true polarity
     - ``spare_g17_inv_0``
     - 17
     - ``inv``
   * - Read data bit 1 IRQ term, inverted: AOI22 of the IRQ_STATUS select
       with the flag and the IRQ_ENABLE select with the enable
     - ``spare_g17_aoi22_0``
     - 17
     - ``aoi22``
   * - Read data bit 0 ID term: AND of bit 0's IRQ leaf and the ID select
       inverted
     - ``spare_g17_and2_0``
     - 17
     - ``and2``
   * - Read data bit 1 join: AND of bit 1's ID and STATUS leaf and the new
       IRQ term
     - ``spare_g01_and2_0``
     - 01
     - ``and2``

The request's old next state already holds the reset, so the new term takes
the reset through its own AND2 before the OR2. The OR tree of each read data
bit is built as an AND tree of inverted terms, which is why the new read
terms join it through AND2 gates. Three pins of run 57's cells move:

- the D pin of ``irq_request`` to the new OR2;
- input C of the AND5 in the tree of read data bit 0, from the IRQ leaf to
  the AND2 of group 17;
- input C of the AND3 in the tree of read data bit 1, from the ID and
  STATUS leaf to the AND2 of group 01.

The change uses 17 spare cells in 4 of the 27 groups. Group 16 keeps only
its BUF and tie free.

Unused inputs
~~~~~~~~~~~~~

An unused input of a spare gate is tied to the value that does not control
the gate:

- low on an OR-side input, which is an input of an OR2 or NOR2, an OAI22
  input whose partner in the pair is used, or both inputs of an AOI22 pair
  that is left out;
- high on an AND-side input, which is an input of a NAND2 or AND2, an AOI22
  input whose partner is used, or one input of an OAI22 pair that is left
  out whole.

The group's tie gives only a low, so a high is taken from the tie through a
spare INV of the same group. The stage checks every low it is given and
stops on one that would force the gate's output. Revision 3 leaves one input
unused, B2 of the OAI22, which stays low on its group's tie because its
partner B1 is used.

Join points
~~~~~~~~~~~

A spare gate can stand well away from the logic it joins, and no cell can
be sized or buffered to win the delay back. The slack of every endpoint that
the change touches was therefore read on run 57 before the change, worst
over the corners and modes.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup (ps)
     - Hold (ps)
   * - ``u_register_file.access_rdata[0]``, D
     - +117.7
     - +37.0
   * - ``u_register_file.access_rdata[1]``, D
     - +108.9
     - +40.4
   * - ``u_register_file.irq_request``, D
     - +446.2
     - +33.5
   * - Bit 0's IRQ leaf, input C of its AND5
     - +175.0
     -
   * - Bit 1's ID and STATUS leaf, input C of its AND3
     - +132.5
     -

The new read terms join the read-data OR tree at those two leaf inputs,
never in front of the read data flops' D pins. ``irq_request``, with 446 ps
of setup slack at D, takes its new term at D through the OR2.

Routing
~~~~~~~

A new connection to an existing signal taps the signal's buffer tree at the
net nearest the spare cell, which keeps the new wire short. The reset is
taken this way from two nets of its buffer tree. A clock net is never tapped,
and the stage stops on a clock net or on a net that drives a clock pin.

The stage starts an incremental global route, removes the wires of every net
whose pins changed (34 nets, 15 of them new) and routes those nets in detail
on run 57's routed database. Every other net keeps its wires, and the fill
stays. The router may still move neighbouring wires to make way, so the
record of the change lists every net routed again with the slack of its
endpoints before and after at SS and FF, and the arrival of every ``clk``
sink before and after (``make eco-timing DERIVATIVE=2to1 ECO=eco2``).

The stage finds every cell and net by name and stops if one is missing. It
refuses a spare that is already in use, and it repeats exactly at 8 threads.

Timing repair
~~~~~~~~~~~~~

Timing is repaired with spare cells only, by a spare BUF, a pair of spare
INVs, or a function moved to a spare of another group. No cell is added,
removed, moved, resized or swapped. A path that cannot be closed this way is
listed as a miss in the record.

Sign-off
~~~~~~~~

The sign-off configuration ``signoff/tone_engine_2to1_eco2.toml`` takes the
derivative's locked limits. Its frozen table starts from run 57's final
layout and keeps the base layers, ports, pins, pin order, outline and clock
tree, with no exception. Its goals hold cells added, removed, moved and
resized at 0 and cap the nets routed again at 40: the 34 nets whose pins
the derived change alters, and up to six neighbours that the router moves
to make way. A reroute of the block, or of a region, would pass the cap by
hundreds of nets.

After a change the spare cell report judges the spares as follows:

- every used spare is listed with the function it took;
- a used spare is excused from the tie and dont_touch items, but must still
  be placed and fixed;
- a spare that the layout uses and the change does not list fails;
- every site must lie within 55 um (Manhattan) of a free spare of each
  kind.

The 55 um bound is the 30 um limit of the derivative plus one group pitch of
25 um. Once a spare is used, the nearest free one of its kind may be in the
next group, and a west-column group whose single OR2 is taken already leaves
edge sites about 37 um from the next OR2.

Power recovery
--------------

``tone_engine_lp`` is revision 2 in function with each SRAM clock pin gated
by its accesses. Its registers, ID (``0x54520002``), ports, pins, pipeline,
latency of 16 and port-level bench are revision 2's, and it is laid out anew
in release 1.0's outline and pins under the macro name ``tone_engine``, so
it drops into revision 2's slot. ``make LP=1`` builds it in ``build/lp``.
The RTL and bench patches in ``eco/lp1`` are applied after those of
``eco/eco1`` to a copy under ``build/lp/source``, and a patch that does not
apply without fuzz stops the build. There is no model patch. Release 1.0,
the 833 ps grade, revision 2, the derivative and revision 3 stay as
released.

Reason
~~~~~~

The macro's Liberty view charges 1.345 pJ on every rising and every falling
edge of ``rclk`` and ``wclk``, enabled or not. With every pin on ``clk``
that is 2.86 mW a pin at 941 ps and 57.2 mW for the twenty pins. The
sign-off power check of revision 2's layout (run 55), split by kind with
``scripts/power_split.py``, gives at TT:

.. list-table::
   :header-rows: 1

   * - mW
     - whole run
     - streaming window
   * - total
     - 92.2
     - 99.5
   * - SRAM clock pins
     - 57.2
     - 57.2
   * - other SRAM pins
     - 1.4
     - 1.6
   * - added for each macro (2.5 mW x 10)
     - 25.0
     - 25.0
   * - clock tree
     - 3.6
     - 4.8
   * - registers
     - 3.0
     - 6.1
   * - combinational
     - 2.0
     - 4.9
   * - leakage (inside the rows above)
     - 1.4
     - 1.4

Most of those edges do nothing. The eight LUT write ports are written only
by firmware, a pixel needs four of the eight LUT words, and the idle
histogram bank is read only over APB.

Power window
~~~~~~~~~~~~

The block's operating point is the workload's streaming part, from its
``traffic_start_ns`` to its ``traffic_end_ns`` figure (65,205 to 107,362 ns,
44,800 pixels in 44,800 cycles), with a pixel every clock and the firmware
working. The rest of the run is the LUT load with the pipe idle, which
flatters any gating. The limits bound the SRAMs' power in that window
(``macro_power_mw``, which includes the 2.5 mW added for each macro) at
48 mW at TT. The total in the window is reported and not bounded.

The estimate: with each pin gated, four LUT read clocks and the active
histogram bank's read and write clocks toggle for each streaming pixel,
which is 6 x 2.86 = 17.1 mW, and with the data pins and the 25 mW added
the SRAMs draw about 44 mW. The gates alone, with all eight banks read,
leave about 55 mW, so the goal needs the four-bank read.

Clock gates in the SRAM wrapper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sram_128x64`` puts each clock pin behind a ``clock_gate`` of its own:
``rclk`` opens on ``read_enable`` and ``wclk`` on ``write_enable``, and the
new input ``scan_en`` holds both open, as it does every gate of the block.
``ren_in`` and ``wen_in`` keep their signals, so the macro sees the same
accesses. Every enable comes from reset flops, and the four-state run sees
no unknown at a macro clock.

Four-bank read
~~~~~~~~~~~~~~

Bank ``k`` is read at stage 7 only if it holds a corner of the pixel's
tetrahedron, that is if ``k`` is one of ``parity``, ``parity ^ axis_a``,
``parity ^ axis_a ^ axis_b`` and ``~parity``, and ``valid[7]`` is set. The
four come from the stage-7 registers of ``lut_address``, so each enable is a
short decode. The four banks are always distinct, and they are exactly the
banks that the corner crossbar selects at stage 9 from the same parity and
axes, so an unread bank, which keeps its last word on ``rdata_out``, is never
selected, after a bubble or a reset or from a random start.

While the core reset holds, every stage loads and every bank is read, so
the pixel held at the input leaves the pipe with its own eight words, as
in revision 2.

Each bank's stage-8 read register has its own gate, which opens only after
that bank was read (the bank's read enable, registered). A pixel then
clocks 240 of the 480 read-register flops.

The histogram's per-bank enables already follow its accesses (the active
bank reads at H0 and writes at H2, the idle bank reads on an APB read), so
the wrapper's gates stop the idle bank between firmware reads. Nothing else
changes there, and the forward-select loop stays in one cycle.

Macro clock gates in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gated macro keeps release 1.0's BUFx12f in the band under its pin end,
3 um clear of the macro, fed one level above the nearest ungated leaf as
before, and its two gates stand side by side beside the buffer and behind
it. ``rclk`` and ``wclk`` stand 0.14 um apart at one end of the pin edge,
about 35 um away, so each gate drives that wire and a 25 fF pin. The
netlist's ICGx1 would give about 360 ps of transition and 174 ps of delay at
SS there, over the macro's 227 ps, so the clock scripts resize each macro
gate to ICGx8DC (33 ps of delay and 48 ps of transition into 31 fF at SS).
The buffer drives only the two gates next to it, and the branch sees the
same 2.3 fF for each macro as in release 1.0.

The gates were first hung on the branch itself, without the buffer. Their
inputs (5.75 fF each, 11.5 fF a macro against the buffer's 2.3) slowed the
branches that carry them so much that the registers' clock arrivals spread
from 19 to 60 ps at the tree (run 63), and the buffer in front of them
brings that back to 36 ps (run 66). The macros are then clocked with the
registers around them, as release 1.0's were.

The clock scripts take the gates off ``clk`` before the tree, as they take
an ungated macro pin, and place and feed them after it. That path runs
only where a macro clock pin is behind a gate, and every other layout comes
out as before. ``make signoff-macro-clocks`` reports each macro clock pin's
transition against 227 ps and its arrival against the registers on its
port, and each histogram bank's ``rclk`` to ``wclk`` skew, at SS and FF.

Margins
~~~~~~~

Margins are not given away for power. The reference is revision 2 laid out
anew with release 1.0's flow (``make LP=base``, the baseline layout), and the
variant's setup at SS, hold at FF in both modes, loop slack, hold cells and
SLVT share are compared with it. Setup never goes below revision 2's
signed-off +36.1 ps.

Compact strip
-------------

``tone_engine_compact`` (release 1.7) is ``tone_engine_lp`` laid out again
in a shorter slot, to give area back to the parent. Its RTL, bench,
netlist, registers, ID (``0x54520002``), ports, latency, height and pin
edges are those of ``tone_engine_lp``. Its settings
(``flow/config_compact.mk``) take the power recovery's and change the
outline, the placement density and the loop's setup target. ``make
COMPACT=1`` builds it in ``build/compact`` from the power recovery's
synthesis, and every earlier release stays as released.

Area split
~~~~~~~~~~

``make area-split LP=1`` (``scripts/area_split.tcl``) splits the core of
run 66 (285.552 x 69.120 um, 19,737.4 um2) along the strip. The macro row
with its halos runs from x 59.776 to 199.576 um (139.800 um) and blocks
4,982.5 um2 for macros, channels and halos, from the north core edge down
to the band. The band under it has 124 rows (33.480 um, 4,680.5 um2). The
logic columns west and east of the row are 57.616 um (3,982.4 um2) and
88.136 um (6,092.0 um2) long.

The core less the row block is 14,754.9 um2. The placeable area (row sites
less hard blockages) is 14,550.4 um2, because the tapcell step cuts the
rows 5 um clear of the outer macros, which takes 204 um2. Standard cells
(all but macros, taps, decap and filler) take 8,306.1 um2 at placement, 57.1%
of the placeable area. At sign-off they take 8,625.3 um2, 59.3% of the
placeable area and 58.5% of the core less the row block. Two things set the
strip's length: the macro channels, and the density at which the logic
still routes.

Channels
~~~~~~~~

A channel carries every net with a pin in it, tied ones included. The
flow's tie repair gives each tied pin a tie cell and a net of its own, and
no cell may stand in a channel, so each tie net runs up the pin edge.
Counted on the floorplan of run 66 after tie repair, each shared net once:

- the histogram pair's channel carries 193 nets: 128 read data, 14 read
  address, 32 write data, 7 write address, 4 write mask, 4 enables and
  4 clocks;
- each LUT pair's carries 345: 120 read data, 14 read address, 60 write
  data, 7 write address, 4 enables, 4 clocks and 136 tie nets (128 mask bits
  tied high, 8 spare data bits tied low). Both banks of a pair share the 67
  write nets.

A 10.216 um channel has 656 to 657 vertical tracks, 284 on M3, 213 on M5
and 159 to 160 on M7. The straps take 14 on M5 and 30 to 39 on M7, which
differs from pair to pair because the 5.4 um strap pitch does not divide the
27.216 um pair pitch, and the pin-edge keep-out takes 9 on M5. That leaves
595 to 604 tracks, or 445 to 452 at the router's derating of 25% on each
layer (the platform's global-route setting). A LUT pair's 345 nets leave a
margin of 100 to 107 tracks.

The flow as it stands gives release 1.0's 10.216 um. The derated tracks
scale with the width, and 8.056 um keeps about 350, the narrowest channel
that carries 345 nets. A narrower channel needs fewer nets, which one tie
cell a macro for each tied value would give (the mask bits high, the four
spare data bits low), and such a channel must be shown at global route
before it is relied on.

Slot and start
~~~~~~~~~~~~~~

The parent moves the writers' neighbour to the new east edge, so the slot
is one exact size, not a ceiling. We derive it from the logic's density at
sign-off, because the cells grow through the flow while the macro row does
not. The die is
exactly 266.544 x 73.440 um (617 steps of 0.432 um) and the core 262.224 x
69.120 um, with 2.16 um margins. The die area is 19,575 um2, 8.0% less than
release 1.0's 21,288 um2. The west edge, the height and the rows stay, and
the east edge moves west by 23.328 um.

With 10.216 um channels the row block does not change, and the core less the
row block is about 13,143 um2 (14,754.9 um2 less 23.328 x 69.120 um). Run
66's standard cells fill that to about 63% at placement and 65.6% at
sign-off. A 10% cut (a die 260.928 um long) would need about 67.6% at
sign-off with today's channels, over anything this strip has routed (58.5%).

The floorplan script of the compact run reports a start of 59.29% of the
core (7,936.6 um2 of cells with their scan flops and 2,809.0 um2 of macros
over 18,125 um2). The aspect is 3.63:1 for the die and 3.79:1 for the core.
These are the compact strip's own, and release 1.0 keeps its 54% and 4:1.
The floorplan check reads the target, tolerance and channel range from the
variant's settings (``CORE_TARGET_UTILIZATION`` 59,
``FLOORPLAN_UTILIZATION_TOLERANCE`` 3, ``FLOORPLAN_CHANNEL_RANGE`` 8 to
11 um).

The placement density is set from that start. The density's lower bound in
the slot is 0.630, and release 1.0's fixed 0.62 lies below it, where global
placement would stop. ``PLACE_DENSITY_LB_ADDON`` of 0.12 gives 0.684 at the
first placement. 0.12 is the headroom of release 1.0, whose 0.62 stands that
far over its lower bound of 0.557.

Pins
~~~~

West pins stand exactly at the positions of run 66, because the upstream
stage abuts them. East pins keep the y and order of run 66 on the new east
edge. The long edges have no pins.

Sign-off's frozen table keeps run 66's ports and pin order. The floorplan
check holds the west pins' shapes, and the east pins' y and x, to a table
of run 66's pins (``flow/pins_run66.txt``, written by
``scripts/pin_table.tcl`` and checked again by ``make pin-table-check``).
``make views-check COMPACT=1`` holds the LEF's size and pins to the slot
(``scripts/check_lef_slot.py``), with run 66's LEF as its bad case.

Floorplan
~~~~~~~~~

- One macro row flush with the north core edge in release 1.0's order (the
  histogram pair, then LUT banks 0 to 7, in MY and R0 pairs), with 10.216 um
  channels and a tie cell for each tied pin.
- The row at 2/5 of the free width from the west (release 1.0's rule),
  which ends it at x 188.1 um (the last macro's east edge).
- The power grid at release 1.0's pitches, and the clock as in
  ``tone_engine_lp`` (the feeder to the middle of the strip, the macro gates
  behind release 1.0's SRAM buffer).
- Sixteen scan chains, stitched on the new placement.

Five floorplans went to global route in the slot (runs 67 to 71, run
area-01). Run 66 had 18 edges over the derated capacity after the route's
repair and 498 hold cells there.

- Trial 1, 10.216 um channels and a tie cell for each pin, gave 28 edges
  and 656 hold cells, with the corner crossbar at x 197.1 um, east of the
  row's end.
- Trial 2 had 8.056 um channels, one tie cell a macro for each value, and a
  buffer of its own for each SRAM input that shares a net with logic. It
  gave 267 edges at the east end of the row, where the LUT read data crossed
  over the macros to the crossbar at x 198.5 um, 16 um east of the row's
  end, and 1,009 hold cells.
- Trial 3 added to trial 2 a 24 x 8.1 um region for the crossbar's
  registers, under the middle of the LUT banks below the row's halo. The
  crossbar moved to x 131.0 um and the LUT read words fell from 25,817 to
  12,127 um, but 39 of the 48 edges lay in the logic area (scan chain and
  logic nets), and the hold cells rose to 1,234.
- Trial 4 is trial 1 with the loop target below: 18 edges, 630 hold cells.
- Trial 5 had 10.216 um channels, shared ties, the crossbar region and the
  loop target, without the input buffers. It gave the fewest hold cells
  (375) but 45 edges.

No trial had an edge over the physical capacity. Shared ties with 8.056 um
channels (trials 2 and 3) gave more edges and more hold cells than a tie
cell for each pin. Only trial 4 stays within run 66's 18 edges, so we kept
it (run 70) with 10.216 um channels and a tie cell for each pin, and the
channel is release 1.0's.

Histogram loop
~~~~~~~~~~~~~~

The setup repairs of the clock-tree and global-route stages stop at zero
slack, so nothing holds the count loop above that, and run 66 left it at
+22.8 ps at global route. In trial
1 it read +48.2 ps there. The path report shows two delay cells (HB4 and
HB3, about 151 ps together) on the Q of the launch register
``h2_count[0]``, which the hold repair put there for the SRAM write data
that the register also feeds.

The count registers (``u_histogram.h2_count*``) therefore take 70 ps of
setup uncertainty, the clock's 30 ps plus 40, during those two setup repairs
only (``LOOP_SETUP_UNCERTAINTY``, applied by ``flow/loop_target.tcl``). It
is removed before each hold repair and never reaches the constraints, so
sign-off judges the loop with the clock's 30 ps. In trial 4 the loop reads
+63.5 ps at global route.

Targets
~~~~~~~

Margins are not given away for area. The targets are set against run 66,
the same netlist in release 1.0's outline (signoff-11, lp-01):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 66
   * - Setup at SS, hold at FF (both modes)
     - no worse than run 66, hold met with the 10 ps uncertainty
     - +55.3 ps, +7.3 ps
   * - Histogram loop at sign-off, read at global route too
     - no worse than run 66
     - +56.7 ps (+22.8 ps at global route)
   * - Standard-cell area at sign-off, hold cells
     - at most run 66's
     - 8,625.3 um2, 2,492
   * - SLVT share
     - at most 25%
     - 3.10%
   * - Power at TT in the streaming window, total
     - no more than run 66
     - 58.2 mW
   * - Static IR drop per rail
     - at most 3%
     - 0.45%
   * - Global-route edges over the derated capacity
     - no more than run 66
     - 18
   * - Global-route edges over the physical capacity, DRC after detailed
       routing
     - 0, 0
     - 0, passed (signoff-11)

A shortfall against run 66 is recorded as margin given for area, with its
path report, and listed as open. A layout that does not close in the slot is
not released into it, and ``tone_engine_lp`` stays the strip's product.

Routed ECO
~~~~~~~~~~

Most hold cells pad the register file's copy from a knot's shadow register
to its curve's active register. The shadow gates drive their flops from a
leaf, while the curve's active gate drives hundreds of flops through two
more tree levels, so the short copy path needs padding where a shadow leaf
comes early and an active flop late. Release 1.0's ECO pads every end to
13.5 ps on extracted wires, for +10 ps at sign-off, which put 2,211 cells
on 2,179 ends of the compact layout and 2,845 hold cells in all.

The compact strip's hold target is run 66's +7.3 ps, and run 66's own ECO
ended at 11.3 ps. Its ECO therefore pads hold to 11.5 ps
(``ECO_HOLD_MARGIN``), which gives 1,661 hold cells and +8.8 ps at
sign-off, and takes setup to 55 ps (``ECO_SETUP_MARGIN``) rather than 50,
because at 50 the layout signed off 0.1 ps under run 66's setup. Where
the hold repair leaves a slew or capacitance violation, the design repair
that runs again keeps a 10% margin, since the routed wire reads slower than
its estimate.

Results
~~~~~~~

Layout run 74 signs off in signoff-12 against the compact strip's locked
limits, with ``die_area_um2`` exactly 19,575 um2 and the SRAMs at 43.6 mW
in the window. Every target of the table above is met:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 66
     - Run 74
   * - Setup at SS, hold at FF
     - +55.3 ps, +7.3 ps
     - +60.3 ps, +8.8 ps
   * - Histogram loop, global route and sign-off
     - +22.8 ps, +56.7 ps
     - +63.5 ps, +64.0 ps
   * - Standard-cell area, hold cells
     - 8,625.3 um2, 2,492
     - 8,544.1 um2, 1,661
   * - SLVT share
     - 3.10%
     - 3.42%
   * - Power in the window, total
     - 58.20 mW
     - 58.07 mW
   * - IR drop (VDD)
     - 0.45%
     - 0.45%
   * - Edges over the derated capacity, over the physical
     - 18, 0
     - 18, 0
   * - DRC
     - 0
     - 0

Compact strip, second layout
----------------------------

``tone_engine_compact_b`` (release 1.8) is the compact strip laid out once
more to give back release 1.0's hold margin: ``tone_engine_lp``'s netlist,
bench, ID (``0x54520002``) and latency, in run 74's slot, floorplan, macro
row, channels, pins, power grid and placement density, with a new placement
and clock tree. Its settings (``flow/config_compact_b.mk``) take the compact
strip's and add the register file's clock branches and the routed ECO's
margins. ``make COMPACT=b`` builds it in ``build/compact_b``, and every
earlier release stays as released.

Cause
~~~~~

The register file copies each knot's shadow register into its curve's
active register on the token. The copy path is a flop's QN, one inverter
and the next flop's D, 39.6 to 44.8 ps at FF with a hold time of 6.1 ps. In
``tone_engine_compact`` each of the 390 knots has a shadow gate that drives
its ten flops from a leaf of the tree, and each curve's active gate drives
its 650 flops through two more levels. The two sides share the tree down to
its first level only, so the capture clock comes late and the 5% derates of
the unshared part are not credited back. On run 74 before its ECO the
copies' median skew is 26.9 ps at FF against 12.4 ps of reconvergence
credit, and 1,633 of the 4,049 copy paths read under 13.5 ps. Padding them
to release 1.0's margin gave run 72 2,845 hold cells and 8,613.6 um2 of
standard cells, which is why run 74 padded to 11.5 ps and signed off at
+8.8 ps.

A copy path needs no padding at the ECO's margin when its skew less its
credit is at most

    t(CLK to QN) + t(inverter) - t(hold) - 10 ps - 13.5 ps = 44.8 - 6.1 - 23.5 = 15 ps,

with the clock's 10 ps of hold uncertainty. The copy-path check holds the
final layout at FF to this threshold, and allows 430 copy paths over it, a
quarter of run 72's 1,720 hold cells on the register file's inputs.

Clock branches
~~~~~~~~~~~~~~

- Each copy group hangs under one BUFx12f of its own, placed before the
  tree at the middle of its gates and kept by the tree builder, which builds
  the group's tree below it: a curve's 65 shadow gates with its active
  gates, the matrix's nine shadow gates with its active gate, and the
  window's two with the histogram window's active gate. The launch and
  capture clocks of a copy then share the path down to that buffer (level 7
  against 6 before).
- Each curve's active gate is copied once for each further 13 knots, five
  gates a curve and 24 copies in all. A copy takes the gate's enable and
  scan override, stands at the middle of its 130 flops and drives them
  through one level of leaf buffers, so that the active side is no deeper
  than the shadows'. No shadow group is delayed, and no delay cell is added
  on the free-running clock, so the scan chains keep the compact strip's
  restitch.
- The copies' scan overrides take a BUFx6f of their own per curve, the
  scan_en tree's leaf cell, because the tree's nets carry at most 16 loads.
- The equivalence check matches registers through their clock gates, so a
  netlist with the copies passed ``signoff run --only equiv`` before its
  tree was taken to global route.

A gate for every five knots balanced the copies best (18 under the margin
at global route), but the repairs sized each of the 78 gates up to
ICGx8DC, and the clock cells then cost more area than the hold cells saved
(run 72 baseline, below). Five gates a curve keep the clock cells 20.2 um2
over run 74's at global route.

Routed ECO
~~~~~~~~~~

- Hold is padded to release 1.0's 13.5 ps on extracted wires. At the 20
  gated SRAM clock pins the hold repair takes 15 ps of uncertainty, the
  clock's 10 ps and 5 ps more, because sign-off read those inputs up to
  4.9 ps worse than the flow's extraction at the ends near the margin.
- Setup is taken to 55 ps as in the compact strip, and the hold repair
  keeps 50 ps of setup.
- The count registers keep the loop's 70 ps of setup uncertainty through
  the ECO's setup and hold repairs as through the tree's and the global
  route's, since hold padding on the SRAM write data once put 151 ps of
  delay cells on a count register's output.
- Where sizing for slew after the hold repair takes delay back, the hold
  repair runs again, three times at most. With one pass, two SRAM address
  ends were left at 6.2 ps (run 77).

Targets
~~~~~~~

Locked: the compact strip's limits, with ``hold_slack_ns`` at least 0.010
and ``cell_area_um2`` at most 8,544. The project's own, against run 74 and
run 72:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 74
     - Run 72
   * - Hold at FF, both modes
     - at least +10 ps (locked)
     - +8.8 ps
     - +9.75 ps
   * - Standard-cell area
     - at most 8,544 um2 (locked)
     - 8,544.1 um2
     - 8,613.6 um2
   * - Hold cells; on the register file's copies
     - at most 1,661; at most a quarter of run 72's
     - 1,661; 858
     - 2,845; 1,720
   * - Setup at SS, both modes
     - at least +55.3 ps
     - +60.3 ps
     - +55.3 ps
   * - Histogram loop, global route and sign-off
     - at least +56.7 ps at sign-off
     - +63.5, +64.0 ps
     - +63.5, +67.1 ps
   * - Power in the window, total and clock tree
     - at most run 74's
     - 58.07, 4.12 mW
     - 58.08, 4.12 mW
   * - SLVT share, IR drop per rail
     - at most 25%, at most 3%
     - 3.42%, 0.45%
     - 
   * - Edges over the derated capacity, over the physical; DRC
     - at most 18, 0; 0
     - 18, 0; 0
     - 

A shortfall is recorded with its path report and listed as open.

Results
~~~~~~~

Layout run 81 signs off in signoff-13 with both locked goals and every
check of the sign-off command. The copy paths' median credit rose from
12.4 to 18.4 ps and their median skew fell from 26.9 to 24.1 ps at FF, and
the register file's copies take 57 hold cells where run 72 took 1,720
(clock-01).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 74
     - Run 72
     - Run 81
   * - Hold at FF, setup at SS
     - +8.8, +60.3 ps
     - +9.75, +55.3 ps
     - +11.4, +62.2 ps
   * - Standard-cell area, hold cells (register file)
     - 8,544.1 um2, 1,661 (858)
     - 8,613.6 um2, 2,845 (1,720)
     - 8,518.9 um2, 1,450 (57)
   * - Histogram loop, global route and sign-off
     - +63.5, +64.0 ps
     - +63.5, +67.1 ps
     - +87.8, +116.1 ps
   * - Power in the window, total and clock tree
     - 58.07, 4.12 mW
     - 58.08, 4.12 mW
     - 58.30, 4.37 mW
   * - SLVT share, IR drop (worst rail)
     - 3.42%, 0.45%
     - 
     - 4.23%, 0.44%
   * - Edges over the derated capacity, over the physical; DRC
     - 18, 0; 0
     - 18, 0; 0
     - 24, 0; 0
   * - Register clock spread at SS
     - 35.0 ps
     - 
     - 51.6 ps

Two of the project's targets are missed and stay open: the power in the
window is 0.23 mW over run 74's, nearly all of it in the clock tree, whose
branches' own trees draw 0.22 mW more than the part of the main tree they
replace, and global routing leaves 24 edges over the derated capacity
against 18, none over the physical capacity.

Compact strip, third layout
---------------------------

``tone_engine_compact_c`` (release 1.9) is the second layout laid out again
to take back the logic power that its register-file branches cost. It takes
``tone_engine_lp``'s netlist with no RTL change and keeps its bench, ID
(``0x54520002``) and latency of 16 cycles. The slot, floorplan, macro row,
channels, pins, power grid, placement density and register-file branches are
those of ``tone_engine_compact_b`` (run 81). Three things change:

- the tree below each register-file branch is built for power;
- a recovery stage in the routed ECO sizes cells down where their paths keep
  the ECO's setup margin;
- the pixel input's registers get their measured extraction gap on top of
  the ECO's hold margin, as the gated SRAM inputs do.

Its settings (``flow/config_compact_c.mk``) take the second layout's and add
these. ``make COMPACT=c`` builds it in ``build/compact_c``, and every earlier
release stays as released. The sign-off configuration
``signoff/tone_engine_compact_c.toml`` has a frozen table that starts from
run 81's final DEF and keeps its ports, pins, pin order and outline. The
views carry the module name ``tone_engine``, and the LEF is equal to run
74's.

Power split
~~~~~~~~~~~

Run 81 draws 58.30 mW in the streaming window at TT. The SRAMs take
43.55 mW and the logic 14.75 mW, which is 4.37 mW in the clock tree,
5.74 mW in the registers and 4.64 mW in the combinational cells
(signoff-13). The same netlist drew 14.52 mW of logic in run 74, with
4.12 mW in the clock tree. Each register-file branch builds a tree of about
70 gates over a curve's area on the free-running clock, and these trees
cost about 0.22 to 0.25 mW together.

We set the logic's aim from a split of run 81's power by instance, taken
from sign-off's instance table in the window. The split sums:

- clock cells by level (the main tree, the branch buffers with the trees
  below them, the gates and their copies);
- registers by master, and by gated or free-running clock;
- hold cells and repair buffers;
- the rest by cell type.

For each combinational cell it gives the worst setup slack through the cell
at SS on extracted wires. It then sums the power in cells above 55 ps and
what a size down would save there. Synthesis and layout bar the xp and x1p
cells, so x1 is the smallest size of most gates, and only buffers, inverters
and cells above x1 can be sized down. The aim is derived from these shares
one by one and recorded in power-02: the branches' trees give back
0.22 mW and the recovery an estimated 0.10 mW, so the aim is 14.43 mW.

The flow's estimate does not stand in for sign-off's. With default
activities it read 6.63 mW of clock power at global route on run 81, where
sign-off reads 4.37 mW. The flow also loads SS and FF while sign-off
measures at TT, and the new tree's nets carry no activity. The split
therefore comes from sign-off's table, with the flow's gap on run 81 beside
it.

Tree below the branches
~~~~~~~~~~~~~~~~~~~~~~~

The tree below each branch is built by the layout's hook before the clock
tree and kept from the tree builder, which aims its leaves at 32.6 ps of
slew and put 16 buffers in two levels below each curve's branch of run 81.
Each curve's 65 shadow gates are split into three clusters of at most 24
(55 fF of clock pins), each under a BUFx8 leaf at its middle. The active
gate and its four copies stay on the branch net, a level above the
leaves, because their flops hang a tree lower behind them. The gates stay
at their flops, so the gated nets stay short. The matrix's and window's
branches drive their gates directly. The copy paths keep their
reconvergence at the branch buffer, and the builder balances the rest of
the tree against the time behind the branches.

Each tree is judged at the clock tree and at global route on:

- the flow's clock power estimate on the free-running clock, from the
  branches to the gates' clock pins, with the gated nets at the workload's
  enable rates;
- the copy paths, and every end under the hold margin by class in both
  modes;
- setup and the histogram loop;
- the register clock spread and port skew, because a new tree can move the
  clock arrival that the port budgets count from.

Every power query names the function-mode scene at one corner. With several
scenes loaded the flow's own recovery stopped on a refusal of the timer
(run 65).

Power recovery in the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the routed ECO repairs setup to 55 ps. Run 81 stood at +24.8 ps at
global route, and its ECO lifted it to +55.2 ps. A recovery run earlier to
that stage's margin would be sized back up by the ECO, and its saving would
not reach the final layout. The recovery therefore runs in the routed ECO,
after the setup repair and before the hold repair, on extracted wires:

- a cell is sized down, or moved from SLVT to LVT at its size, only where
  every path through it keeps 60 ps of setup at SS;
- the count registers keep the histogram loop's target;
- each changed cell's output net stays under 250 ps of slew, against the
  limit of 320 ps;
- the clock network, the hold cells, dont-touch cells and cells with no
  timed arc in any of the four timing setups (both modes at SS and FF) are
  left alone.

A step never raises an input pin's capacitance, because an XNOR2x1's
inputs take half as much again as an XNOR2x2's and slowed a path that did
not pass through the cell. The 60 ps stands 5 ps over the ECO's 55 ps
because each changed cell is legalized and its nets are routed again in
the ECO, DRC clean, which moved changed cells by up to 4 ps. Where the
route leaves setup or hold under the ECO's margins, the repairs run again
without the recovery, three rounds at most. Hold is checked in both modes
after the recovery and repaired, and the hold repair
keeps 55 ps of setup. The recovery is judged on the final layout only.

The cells with no timed arc are those of the ``test_mode`` and ``scan_en``
trees, which are constant in both modes, so any size would pass the setup
rule there. A setup repair once sized a ``test_mode`` buffer down to a delay
cell that sign-off read at 387 ps of slew. Those trees' slew is checked with
the constants lifted.

Hold margin
~~~~~~~~~~~

The ECO pads hold to 13.5 ps on extracted wires, which leaves 3.5 ps over
the locked +10 ps for the difference between the flow's extraction and
sign-off's. A class of ends whose measured gap exceeds 3.5 ps takes the gap
on top, as hold uncertainty at its clock pins:

.. list-table::
   :header-rows: 1

   * - Class
     - Measured gap
     - Hold uncertainty
   * - SRAM inputs behind gated clocks
     - up to 4.9 ps (run 74)
     - 15 ps
   * - Pixel input's registers
     - 5.3 ps, worst in the class (run 81)
     - 15.3 ps

Sign-off's worst hold on run 81 is at the pixel input, +11.4 ps, which is
2.8 ps under the flow's figure at that end. The other classes keep the
clock's 10 ps.

Targets
~~~~~~~

Locked: the second layout's goals (``die_area_um2`` at most 19,575,
``macro_power_mw`` at most 48, ``hold_slack_ns`` at least 0.010 and
``cell_area_um2`` at most 8,544), with ``logic_power_mw`` (``power_mw`` less
``macro_power_mw``) at most 14.50 mW and ``setup_slack_ns`` at least 0.050.
The logic goal lies under run 74's 14.52 mW, so the branches are kept
without their power. Each new layout has held 50 ps of setup at sign-off
(release 1.0 +56.4 ps, ``tone_engine_lp`` +55.3 ps, the compact strip
+60.3 ps and its second layout +62.2 ps).

The project's own, against run 81 and run 74:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 81
     - Run 74
   * - Logic power in the window
     - at most the aim from the split (14.25 to 14.50 mW)
     - 14.75 mW
     - 14.52 mW
   * - Clock tree power in the window
     - at most run 74's
     - 4.37 mW
     - 4.12 mW
   * - Setup at SS, both modes
     - at least run 66's +55.3 ps
     - +62.2 ps
     - +60.3 ps
   * - Histogram loop on the flow's extracted wires, final layout
     - at least +56.7 ps, read at global route too
     - +116.1 ps
     - +64.0 ps
   * - Hold at FF, both modes
     - at least +10 ps (locked)
     - +11.4 ps
     - +8.8 ps
   * - Hold cells (register file's copies)
     - at most 1,450 (at most 430, a quarter of run 72's 1,720)
     - 1,450 (57)
     - 1,661 (858)
   * - Standard-cell area
     - at most 8,544 um2 (locked)
     - 8,518.9 um2
     - 8,544.1 um2
   * - SLVT share, IR drop per rail
     - at most 25%, at most 3%
     - 4.23%, 0.44%
     - 3.42%, 0.45%
   * - Edges over the derated capacity, over the physical; DRC
     - at most 24, 0; 0
     - 24, 0; 0
     - 18, 0; 0
   * - Port skew
     - within sign-off's 47.05 ps
     - 31.4 ps
     - 12.0 ps
   * - Register clock spread at SS
     - reported against run 81
     - 51.6 ps
     - 35.0 ps

A shortfall is recorded with its report and listed as open, and so is an
aim that the layout misses.

Results
~~~~~~~

Layout run 89 signs off (signoff-14) with logic power in the window at
14.47 mW and the clock tree at 4.09 mW, setup +60.9 ps, hold +10.7 ps and
8,485.0 um2 of standard cells. It misses the aim of 14.43 mW by 0.04 mW,
the hold cell target (1,474 against 1,450) and run 81's register clock
spread (101.2 against 51.6 ps); power-02 gives each with its report.

2:1 derivative, respin
----------------------

``tone_engine_2to1_b`` is the 2:1 derivative's next base-layer
implementation. It is revision 3 in function, synthesized whole in place of
a change on spare cells, with the power recovery's SRAM clock gates, and it
is laid out anew in run 57's slot so that it takes revision 3's place in the
parent. Its settings (``flow/config_2to1_b.mk``) take the derivative's and
add the corner crossbar's region, the SRAM clock gates, the register file's
branches and the compact strip's routed ECO with its power recovery. ``make
DERIVATIVE=2to1_b`` builds it in ``build/2to1_b``, and every earlier release
stays as released.

Function and sources
~~~~~~~~~~~~~~~~~~~~

The function is revision 3's: its registers with the ID ``0x54520003`` and
the commit interrupt, its ports, one pixel per clock and a latency of 16
cycles on both writer ports. It differs in one point, an access at a core
reset (below). Revision 3's model is the reference, with the knots'
shadows kept through ``rst_n``.

Release 1.0's RTL is copied to ``build/2to1_b/source``, and the patches of
``eco/eco1`` (revision 2), ``eco/eco2`` (revision 3), ``eco/lp1`` (the SRAM
clock gating and the four-bank LUT read) and ``eco/ack1`` (the acknowledge
kept through a core reset) are applied to it in that order. A patch that
does not apply without fuzz stops the build. The bench's twelve runs are
revision 3's with the reset write trials of ``eco/ack1`` in
``reset_core``, and the white-box build adds the power recovery's probes on
the macro clock gates.

Access at a core reset
~~~~~~~~~~~~~~~~~~~~~~

A core reset returns the register file's handshake to IDLE, except that an
access the core has performed keeps its acknowledge, and the handshake its
ACKNOWLEDGE state, until the synchronized request falls. The APB side then
completes that access normally, so an access that completes with PSLVERR at
a core reset was not performed, for every register and for the LUT node
write. A write performed before the reset acts is then cleared by it where
its register has a reset; a curve knot's shadow and a LUT word keep it.

The acknowledge rises at least one core edge before the core-in-reset flag,
and each crosses into ``pclk`` on its own two-flop synchronizer, so the APB
side sees the acknowledge no later than the flag, and the bridge refuses an
access only while it sees the flag without the acknowledge. The request
falls with the access's completion, and the handshake returns to IDLE once
the core sees it fall, in reset or, where ``rst_n`` has risen by then, as
it does outside reset. The reset lengths and the reasons of the crossings stand as given in
*Clocks and resets* and the sign-off configuration.

In every other level the reset clears the acknowledge at once. An access
that the core performed at the edge before the reset acted can then
complete with PSLVERR when no ``pclk`` edge sampled the acknowledge, while
a curve knot or LUT node keeps the write; those levels stay as released
with that fault (release notes, 1.11).

The design is synthesized whole with release 1.0's settings at 941 ps into
``build/2to1_b/synth``. That netlist is the equivalence reference of the
sign-off configuration (``signoff/tone_engine_2to1_b.toml``). The commit
logic is therefore in ordinary cells, and no spare cell is used.

Slot and pins
~~~~~~~~~~~~~

The slot and pins are frozen against run 57's final DEF. The die is
204.768 x 103.680 um and the core 200.448 x 99.360 um. The west edge carries
158 pins and the east edge 86, in release 1.0's order, and the north and
south edges carry none. The sign-off configuration's frozen table starts
from that DEF and keeps its ports, pins, pin order and outline. The views
take the macro name ``tone_engine_2to1``, and the LEF must be equal to run
57's, so a parent that holds revision 3 keeps its floorplan.

Run 57's macro arrangement is kept (*The 2:1 derivative*, *Macros*):

- four LUT pairs round the middle band, the north pairs MY then R0 and the
  south pairs R180 then MX;
- the histogram pair at the north edge, west of the cluster;
- the cluster at 0.21 of the free width.

The halos, the cut rows and the power grid are run 57's too.

SRAM clocks
~~~~~~~~~~~

Every SRAM clock pin is behind a gate of its own, as in ``tone_engine_lp``
(*Power recovery*, *Macro clock gates in the layout*). Each macro keeps run
57's SRAM clock buffer, fed and placed as in run 57 on the band side of the
macro. The macro's two gates (ICGx8DC) stand side by side beside the buffer
and behind it. The branch therefore sees the buffer's 2.26 fF for each
macro, as in run 57.

The gates must not take the buffer's place on the branch. A gate's clock
input is 5.75 fF, and in run 63 gates hung that way took a branch to
65.6 fF and 81 ps of transition, the registers' spread to 60.8 ps and the
layout to 2,822 hold cells. In the cluster a pair's macros stand 18.6 um
apart on one channel, so a branch shared by the pair would see 23 fF
instead of 4.5 fF.

The histogram banks' buffers hang on the net that feeds the count
registers' gate (``u_histogram.u_h2_gate``), so that the banks that launch
the loop and the registers that capture it share that net. In run 57 the
loop's worst path started at histogram bank 1, clocked 38 ps after the
count registers' branch. The buffers stay in front of the gates there too,
because the gates' inputs on that net would slow the count registers' own
gate.

Corner crossbar
~~~~~~~~~~~~~~~

In run 57 placement pulled the corner crossbar's registers to the cluster's
east end (x 83.6 um), 69.0 um from the farthest LUT read pin. The respin
holds every cell of ``u_corner_crossbar`` to a region of 24 x 8.1 um at the
band's middle. The region is centred on the middle of the cluster's width
(x 59.6 um) and halfway between the north and south pairs (y 51.9 um).

The read pins stand on the four pin edges at x 40.760, 50.976, 67.976 and
78.192 um, in the 9.1 um of each edge nearest the band (up to y 77.0 um in
the north and down to y 26.7 um in the south). From the region's centre the
farthest of them is 18.9 um away in x and 25.2 um in y, 44 um in all. That
leaves about 6 um under the target of 50 um for the mean of the crossbar's
registers to lie off the centre.

Register-file branches
~~~~~~~~~~~~~~~~~~~~~~

The copy groups hang under BUFx12f branch buffers as in
``tone_engine_compact_b`` (*Compact strip, second layout*, *Clock
branches*). Each curve's active gate is copied once for each further 13
knots as an ICGx4, and the copies' scan overrides take a BUFx6f per curve.
The trees below the branches are left to the tree builder.

The third layout's leaf trees are not used. Their 0.28 mW came from nets
kept from the builder, at 92 ps of register spread at global route and
101.2 ps at sign-off. The trials that let the builder balance them saved
0.10 mW (run 88) or left 1,205 copy paths under the margin (run 90). The
respin's spread target of 51.6 ps rules them out, and the logic power
budget carries the branches' 0.22 mW.

Spare cells
~~~~~~~~~~~

Fresh spare cells are placed under the derivative's rules (*The 2:1
derivative*, *Spare cells*), in 27 groups of 14 on a grid of about 25 um,
378 in all. A group holds two NAND2, two NOR2, two INV, one AND2, one OR2,
one AOI22, one OAI22, one BUF and two scan flops, all LVT at the smallest
drive, with its tie cell.

- Every input is tied through the group's tie cell, and every output is
  open.
- The gates and ties are fixed and dont_touch.
- The flops are on ``clk`` and stitched into the chains by location.
- The cells take run 57's names (``spare_*``), and all are free.

Routed ECO
~~~~~~~~~~

The routed ECO is that of the compact strip's third layout (*Compact strip,
third layout*, *Power recovery in the routed ECO*):

- hold is padded to 13.5 ps at FF and setup taken to 55 ps, on extracted
  wires;
- the hold repair keeps 55 ps of setup;
- the count registers keep the loop's target through every repair, as they
  keep 70 ps of setup uncertainty in the tree's and the global route's
  repairs;
- where the route leaves a margin unmet, the repairs run again, three
  rounds at most;
- run 89's power recovery moves a cell from SLVT to LVT or one drive down
  only where every path through it keeps 60 ps of setup and its output
  slew stays under 250 ps.

The recovery leaves dont-touch cells and registers alone, so no ``spare_*``
cell changes.

The ECO's 13.5 ps leaves 3.5 ps over the locked +10 ps for the gap between
the flow's extraction and sign-off's. A class of ends whose measured gap is
larger takes the gap on top of the clock's 10 ps, as hold uncertainty at its
clock pins:

.. list-table::
   :header-rows: 1

   * - Class
     - Measured gap
     - Hold uncertainty
   * - SRAM inputs behind gated clocks
     - 4.9 ps (run 74)
     - 15 ps
   * - Pixel input's registers, and every register whose D cone starts at a
       pixel input port
     - 5.3 ps (run 81)
     - 15.3 ps

The other classes keep the clock's 10 ps. The second class reaches past the
pixel input's own registers because run 89's worst hold, +10.7 ps, was at a
frame tag register behind ``s_axis_pix_tuser``, which its ECO had padded at
the clock's 10 ps only.

Targets
~~~~~~~

Locked: the derivative's limits with the power window (``die_area_um2`` at
most 21,231), and four goals, ``macro_power_mw`` at most 48,
``hold_slack_ns`` at least 0.010, ``setup_slack_ns`` at least 0.050 and
``cell_area_um2`` at most 8,588.

The project's own, against run 57 (run 58 where it differs) and run 89:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 57
     - Run 89
   * - SRAM power in the window
     - at most 48 mW (locked)
     - 83.52 mW
     - 43.55 mW
   * - Logic power in the window
     - at most run 57's
     - 14.608 mW
     - 14.47 mW
   * - Setup at SS, both modes
     - at least +50 ps (locked), aim run 57's +55.2 ps
     - +55.2 ps
     - +60.9 ps
   * - Hold at FF, both modes
     - at least +10 ps (locked)
     - +10.4 ps (run 58 +10.5 ps)
     - +10.7 ps
   * - Histogram loop on the flow's extracted wires, final layout
     - at least run 57's, read at global route too
     - +73.8 ps
     - +97.8 ps
   * - Hold cells (register file's copies)
     - at most release 1.0's 1,837 (at most 430)
     - 3,635 (2,120)
     - 1,474 (18)
   * - Standard-cell area
     - at most 8,588 um2 (locked)
     - 8,588.1 um2
     - 8,485.0 um2
   * - Farthest LUT read pin from the corner crossbar
     - at most 50 um
     - 69.0 um
     - 
   * - Register clock spread at SS
     - at most run 81's 51.6 ps
     - 26.1 ps
     - 101.2 ps
   * - Spare cells
     - run 57's kinds and grid, all free
     - 378 (17 used in run 58)
     - none
   * - SLVT share, IR drop per rail
     - at most 25%, at most 3%
     - 1.56%, 0.77%
     - 2.37%, 0.44%
   * - Global route over the physical capacity, over the derated
     - none, reported against run 57
     - overflow 9 (final report's total)
     - 0, 23 edges
   * - DRC after detailed routing
     - 0
     - 0
     - 0
   * - Port skew
     - within sign-off's 47.05 ps
     - 13.1 ps (run 58 13.3 ps)
     - 25.0 ps

Run 57's power in the window was measured on the released layout before
the respin's first layout, with a study configuration that adds the window
to the derivative's released one (derivative-02). Its SRAMs draw 83.52 mW
and its logic 14.608 mW, which sets the logic row and carries the SRAM
gates and the branches' 0.22 mW.

The area goal holds by a few tens of um2 on the plan's estimates against
run 57's 8,588.1 um2. Synthesis with ``eco/lp1`` adds about 43 um2 and the
branches about 20 um2, and curing the copy paths saves about 110 to
130 um2. The layout record therefore derives the area from run 57's cell
classes before the first layout.

A shortfall is recorded with its report and listed as open.

Results of the respin
~~~~~~~~~~~~~~~~~~~~~

Layout run 93, with ``eco/ack1``, signs off (signoff-16) with every locked
goal and every target of the table above met that was measured on it; the
hold cells on the register file's copies were not counted (reset-01). The
SRAMs draw 43.52 mW in the window and the logic 14.577 mW, 0.031 mW under
run 57's. Setup is +60.7 ps and hold +12.5 ps in both modes, with 1,406
hold cells and 8,480.3 um2 of standard cells. The loop stands at +102.9 ps
on the flow's extracted wires, the farthest LUT read pin 46.7 um from the
crossbar, the register clock spread at SS at 33.2 ps and port skew at 9.7
ps. The 378 spare cells are all free, within 28.1 um of every site. The
global route leaves 4 edges over the derated capacity; the read words are
longer than run 57's (13,728 against 10,117 um half perimeter) and stay
open. The first layout, run 91 (signoff-15, derivative-02), had the fault
of every other level.

Verification of the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~

CI runs the respin's bench at its short length in revision 3's step, in
place of revision 3's own bench, because both are revision 3's function
against revision 3's model. That step synthesizes both netlists and runs the
early sign-off on each. A step of the respin's own would end last, since
every group of release 1.9's CI ended within 34 s of the last, and CI must
take no longer than release 1.9's 24 min 22 s. The respin's early run, on a
netlist with no chains yet, gets a 'tool:' row of its own in
``signoff/pending`` only if it meets the sign-off command's fault on the
two scan false paths. It does, and has that row.

The white-box mutant runs choose their mutant table by source folder, and a
folder that no table names takes revision 2's numbers, so the power-only
mutants 901 to 903 would not be planted. The sign-off command's mutants are
run on the respin first. Its survivors, with 901 to 903, then get a table
that ``build/2to1_b/source`` selects, and the bad case that plants nothing
stays.

Verification
------------

The testbench compares both writer ports, every register read and every
histogram bin read with the reference model through the ports alone, so the
same runs serve the RTL, both netlists and the mutants. Two checks need nets
inside the design and are built only with ``WHITE_BOX`` defined
(``make white-box``):

- the gated clock of each of the 48 pipeline-stage gates, H0 to H3 included,
  is sampled at every edge, and a gate must pass exactly the edges where a
  pixel enters its stage or the core reset acts;
- histogram bins of both banks are preloaded just below 2^32 in the macro
  model and in the reference model, and wrapped through the macro read, the
  H3 forward and the H2 forward, once in a run that ends the frame and is
  followed by the next frame's SOF pixel in the same bin.

The bench takes the core period from ``+period_ns``. Where it sets a wait
or a count in core periods against ``pclk`` or a fixed time, it holds at a
shorter period too (review finding H4, signoff-07):

- the reset inside ``rst_n`` in ``reset_core`` and ``reset_both`` is held
  for the later of 32 core periods and the end of the refused write inside
  it, about 28.9 ns after the fall, which ``pclk`` sets: at 941 ps that is
  32 cycles, at 833 ps 35;
- the two searches for a ``pclk`` edge at a set phase of ``clk`` end after
  1000 edges with the nearest phase;
- the gapless frame of the ``registers`` run lasts at least as long as its
  2,400 pixels at 0.800 ns.

The trials that test a reset's minimum length hold it for exactly that
length at every period: ``rst_n`` for 32 core periods in ``reset_core`` and
``reset_both``, ``presetn`` for 8 ``pclk`` periods in ``reset_apb`` and
``reset_both``, and both together for 8 ``pclk`` periods in part of
``reset_both``'s trials. The ten runs pass at 941 ps and 833 ps, and, run as
probes outside sign-off, at 0.800 ns and 0.625 ns.

Revision 2's bench, the bench patch of ``eco/eco1``, adds an eleventh run,
``window``, which reads the histogram bin by bin against the model on
windowed flat-field and gradient frames sent gapless (the review table,
findings E1, E2 and E5, lists its cases), and the register checks of the
two window registers and the ID. In its white-box build H0 to H3 must pass
exactly the edges of counted pixels, from the model's window decision.

Revision 3's bench, the bench patch of ``eco/eco2``, adds a twelfth run,
``commit_irq``. It sweeps the token pixel against an APB access. The commit
flag must read set exactly where pending reads clear, and a clear on the
edge that sets the flag must leave it set. The run also checks ``apb_irq`` for
every combination of flags and enables, a refused COMMIT and a core reset
with the token in flight. CI applies ``eco/eco2``, runs the bench at its
short length and runs the early sign-off on revision 3's synthesis (``make
ci-2to1-eco2``). That early run fails the two scan false paths for the same
reason as revision 2's and the derivative's, because the synthesized netlist
has no chains yet, and it has a 'tool:' row of its own in
``signoff/pending`` that names ``tone_engine_2to1_eco2``.

A run with ``+force_gate_open`` holds the output crossbar's gate open and
must fail. The enables of the histogram read-data gate, the register-file
gates and the APB bridge gate are not defined here, so these gates are not
checked.
