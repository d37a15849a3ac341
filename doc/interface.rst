Tone rendition engine interface
===============================

This document gives what is seen at the ports and in the registers of
``tone_engine``, enough to verify the block from. Function, rounding and
pipeline are in *Tone rendition engine specification*.

It describes block revision 2 (release 1.3), which adds a window to the
luminance histogram. Revision 1 (releases 1.0 to 1.2, and the 1.2 GHz grade)
is released as it stands. The two revisions have the same ports, pins,
timing and pixel path, and differ only in the ID value, the two window
registers and which pixels the histogram counts. Where a row or a rule below
holds for revision 2 only, it says so.

Revision 3 adds a commit interrupt and exists only as the 2:1 derivative
(``tone_engine_2to1``). It is revision 2 with a new ID value and bit 1 of
IRQ_STATUS and IRQ_ENABLE. A row or rule marked revision 2 holds for
revision 3 as well, and one marked revision 3 holds for it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_pix_tdata``
     - in
     - 48
     - ``clk``
     - R [15:0], G [31:16], B [47:32], unsigned
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - ``clk``
     - pixel valid
   * - ``s_axis_pix_tready``
     - out
     - 1
     - ``clk``
     - low exactly while the core is in reset
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - ``clk``
     - start of frame
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - ``clk``
     - end of line
   * - ``m_axis_out0_tdata``
     - out
     - 32
     - ``clk``
     - R [9:0], G [19:10], B [29:20], zero [31:30]
   * - ``m_axis_out0_tvalid``
     - out
     - 1
     - ``clk``
     - pixel valid
   * - ``m_axis_out0_tuser``
     - out
     - 1
     - ``clk``
     - start of frame
   * - ``m_axis_out0_tlast``
     - out
     - 1
     - ``clk``
     - end of line
   * - ``m_axis_out1_*``
     - out
     - as port 0
     - ``clk``
     - second writer port
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - write when high
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with PREADY
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access refused, valid with PREADY
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - level interrupt of the swap flag, and in revision 3 also of the
       commit flag
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in function
   * - ``test_mode``
     - in
     - 1
     -
     - reset synchronizer bypass, low in function
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low in the RTL

Pixel streams
-------------

Pixels are accepted one a cycle while ``tready`` is high. ``tready`` is driven by the core reset synchronizer's output flop, so it
is low exactly while the core is in reset: from the second ``clk`` edge
after ``rst_n`` falls until the second edge after it rises (one edge later
where ``rst_n`` changes too close to an edge). The stream may have gaps of any length,
and a frame may have any number of pixels, one included. SOF and EOL are
passed through and not checked.

Each accepted pixel appears on both writer ports 16 cycles later: a pixel
accepted at edge ``E`` is sampled by the writers at edge ``E + 16``, with
``tvalid`` high for exactly that one cycle. Gaps are kept. Both ports carry
the same pixel in the same cycle, each in the rendition its route bit
selects.

APB
---

The slave is APB3. An access that reaches the core has wait states. Addresses are
byte addresses of 32-bit registers. An access to an unmapped address, an
address with bits [1:0] not zero, a write to a read-only register and a
refused write complete with PSLVERR, and a read then returns zero. A write
with PSLVERR changes nothing.

The bridge takes an access in its first access cycle (PSEL and PENABLE
high). While the APB side sees the core in reset, every access whose first
access cycle falls then completes with PSLVERR after one wait state and is
not performed. PRDATA is not defined for a write.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - RO
     - by revision
     - [31:16] block identity ``0x5452``, [15:0] block revision (see the
       table below)
   * - ``0x004``
     - COMMIT
     - RW
     - 0
     - [0] write 1 to request a commit; reads 1 while pending
   * - ``0x008``
     - STATUS
     - RO
     - 0
     - [0] commit pending, [1] idle histogram bank
   * - ``0x00C``
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] histogram swaps since reset, wrapping
   * - ``0x010``
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] swap flag, and in revision 3 [1] commit flag
   * - ``0x014``
     - IRQ_ENABLE
     - RW
     - 0
     - [0] swap interrupt enable, and in revision 3 [1] commit interrupt
       enable
   * - ``0x018``
     - ROUTE
     - RW, shadowed
     - ``0x2``
     - [0] port 0 source, [1] port 1 source (0 SDR, 1 HDR)
   * - ``0x020`` to ``0x040``
     - MATRIX0 to MATRIX8
     - RW, shadowed
     - identity
     - [10:0] coefficient ``M[r][c]`` at ``0x020 + 4 (3 r + c)``, S2.8;
       reset 256 on the diagonal, 0 elsewhere
   * - ``0x080``
     - LUT_INDEX
     - RW
     - 0
     - [3:0] node r, [7:4] node g, [11:8] node b, each 0 to 8
   * - ``0x084``
     - LUT_SDR
     - RW
     - 0
     - [9:0] R, [19:10] G, [29:20] B of the SDR node
   * - ``0x088``
     - LUT_HDR
     - RW
     - 0
     - [9:0] R, [19:10] G, [29:20] B of the HDR node; a write also writes
       the node
   * - ``0x0C0``
     - HIST_WINDOW_X
     - RW, shadowed
     - ``0x0FFF0000``
     - revision 2: [11:0] first column, [27:16] last column of the
       histogram window
   * - ``0x0C4``
     - HIST_WINDOW_Y
     - RW, shadowed
     - ``0x0FFF0000``
     - revision 2: [11:0] first line, [27:16] last line of the histogram
       window
   * - ``0x400`` to ``0x7FC``
     - HIST0 to HIST255
     - RO
     - none
     - [31:0] bin ``(address - 0x400) / 4`` of the idle bank
   * - ``0x1000`` to ``0x1BFC``
     - CURVE
     - RW, shadowed
     - none
     - [9:0] knot ``k`` of curve ``c`` at ``0x1000 + 0x200 c + 4 k``;
       curves 0 to 2 are SDR R, G, B and 3 to 5 HDR R, G, B; ``k`` runs
       from 0 to ``CURVE_SEGMENTS``; a higher ``k`` is unmapped

The ID gives the block revision:

.. list-table::
   :header-rows: 1

   * - Revision
     - Delivered as
     - ID
   * - 1
     - ``tone_engine`` in releases 1.0 to 1.2, and ``tone_engine_1200``
     - ``0x54520001``
   * - 2
     - ``tone_engine`` from release 1.3, and ``tone_engine_2to1`` as
       released
     - ``0x54520002``
   * - 3
     - ``tone_engine_2to1`` only
     - ``0x54520003``

Unused bits read as zero and are ignored on write. The knots have no reset,
so firmware must write all of them and commit before the first frame.

Shadowed registers read back their shadow copy. A write to a shadowed
register or to COMMIT while commit is pending completes with PSLVERR and
changes nothing. Writing 0 to COMMIT does nothing.

LUT node write. Firmware writes LUT_INDEX, then LUT_SDR and LUT_HDR for each
node. The write of LUT_HDR writes the 60-bit node ``{HDR, SDR}`` into the
bank and address that LUT_INDEX selects and then advances LUT_INDEX, with b
fastest, then g, then r, and (8, 8, 8) followed by (0, 0, 0). A write of
LUT_INDEX with any field above 8 completes with PSLVERR and changes nothing.
LUT_SDR and LUT_HDR read back the staging registers.

In revision 1, ``0x0C0`` and ``0x0C4`` are unmapped: an access completes
with PSLVERR and a read returns zero. Before revision 3, bit 1 of IRQ_STATUS
and IRQ_ENABLE is an unused bit.

Histogram window
----------------

In revision 2 the histogram counts only the pixels inside a rectangle of
the frame, the window. HIST_WINDOW_X and HIST_WINDOW_Y give its first and
last column and first and last line, both inclusive.

Every accepted pixel has a column and a line. The column is 0 at the SOF
pixel and at the pixel after an EOL pixel, and one more than the previous
pixel's column otherwise. The line is 0 at the SOF pixel, one more than the
previous pixel's line at the pixel after an EOL pixel, and the previous
pixel's line otherwise. Both stop at 4095: the pixels of a line longer than
4096 pixels from column 4095 on are all in column 4095, and the lines of a
frame from line 4095 on are all line 4095. A pixel that is both SOF and EOL
is at column 0, line 0, and the pixel after it at column 0, line 1. Pixels
accepted after ``rst_n`` and before the first SOF pixel count from column 0,
line 0. Gaps between pixels do not move either count.

A pixel is counted in the histogram only when first column <= column <=
last column and first line <= line <= last line. A window whose first
column is above its last column, or whose first line is above its last
line, counts nothing. A window that reaches past the frame's edge counts
the pixels inside the frame.

The SOF pixel swaps the banks, sets the swap flag in IRQ_STATUS and
advances FRAME_COUNT whether or not it lies in the window, and the new
active bank starts cleared as in revision 1. The frame's histogram then
holds the counts of its pixels inside the window, the SOF pixel included
if it is inside.

Both registers are shadowed like ROUTE. A write lands in the shadow copy,
reads return the shadow copy, and a write while commit is pending completes
with PSLVERR and changes nothing. The active copies, which the histogram
uses, take the shadow copies with the commit token, so that the token
pixel, the SOF pixel of the next frame, and every later pixel of that frame
are judged against the new window. A frame is counted with one window.

At the reset values (first 0, last 4095 on both axes) every pixel of a
frame of up to 4096 x 4096 pixels is counted, which is revision 1's
behaviour. Unused bits [15:12] and [31:28] read as zero and are ignored on
write.

Commit interrupt
----------------

In revision 3 the commit flag (IRQ_STATUS bit 1) is set at the edge at
which commit pending clears, the edge after the token pixel leaves stage
16. For a token pixel accepted at edge ``E`` that is edge ``E + 17``, one
edge after the writers sample the pixel. A write that the core performs at
that edge is still refused, and later writes are accepted. Writing 1 to
bit 1 clears the flag, and writing 0 leaves it. A COMMIT write refused
because a commit is pending sets nothing, so the flag is set once for the
pending commit. The core reset clears the flag, its enable and commit
pending, and a token in flight at the reset sets nothing.

``apb_irq`` is high when the swap flag and enable bit 0 are both set, or
the commit flag and enable bit 1 are both set. The request is registered in
``clk`` and passes the same synchronizer into ``pclk`` as the swap
interrupt.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LUT node write and a pixel read of the same node on one edge
     - The pixel gets the old node. A pixel gets either the old or the new
       node, never a mix of the two.
   * - LUT read-back
     - Not provided. LUT_SDR and LUT_HDR read the staging registers, so no
       read waits for the pixel path.
   * - Histogram read at a swap
     - The read returns the complete count of the frame that the idle bank
       holds in the cycle the core issues it. The core waits until no pixel
       of that bank's frame is still in flight: at most two cycles, or for
       as long as frames of one or two pixels follow each other.
   * - Histogram read while the core accumulates
     - Served from the idle bank's own read port, never delayed by pixels.
   * - Shadow write or COMMIT write while commit is pending
     - Refused with PSLVERR. Nothing changes.
   * - COMMIT write and an SOF pixel on one edge
     - The pixel does not carry the token. The next SOF pixel does.
   * - IRQ_STATUS clear and a swap on one edge
     - The flag stays set.
   * - IRQ_STATUS clear of bit 1 and the commit flag's set on one edge
       (revision 3)
     - The flag stays set.
   * - COMMIT write while commit is pending (revision 3)
     - Refused with PSLVERR. The commit flag is set only by the pending
       commit's token.
   * - Register write and a pixel that uses its shadow
     - No effect on the pixel. Pixels use active copies only.
   * - HIST_WINDOW_X or HIST_WINDOW_Y write and a pixel on one edge
       (revision 2)
     - No effect on the pixel or on any pixel of the current frame. The
       write changes the shadow copy only, and the window takes it with
       the next commit's token pixel.
   * - HIST_WINDOW_X or HIST_WINDOW_Y write while commit is pending
       (revision 2)
     - Refused with PSLVERR. Nothing changes, and the frame that carries
       the pending token is counted with the shadow window written before
       COMMIT.
   * - COMMIT with a new window, and the token pixel inside the old window
       and outside the new one (revision 2)
     - The token pixel is judged against the new window, so it is not
       counted. The frame before is counted with the old window to its
       last pixel.
   * - APB access while ``clk`` is in reset
     - Completes with PSLVERR after one wait state, not performed.
   * - Access in flight when ``presetn`` asserts
     - May or may not be performed. The next access after the reset is
       performed normally and is completed by its own acknowledge.
   * - Access in flight when ``rst_n`` asserts (``tone_engine_2to1_b``)
     - Completes normally if the core performed it before the reset acted,
       and otherwise with PSLVERR, not performed. The core keeps a
       performed access's acknowledge through the reset until the request
       falls, so the APB side may complete it normally while it sees the
       core in reset. A write that was performed is then cleared by the
       reset where its register has one; a curve knot's shadow and a LUT
       word keep it.
   * - Access in flight when ``rst_n`` asserts (every other level)
     - Completes with PSLVERR when the APB side sees the core in reset, or
       completes normally if the core had finished it. The reset clears the
       acknowledge at once, so an access that the core performed at the
       edge before the reset acted completes with PSLVERR where no ``pclk``
       edge sampled the acknowledge, and a curve knot or LUT node keeps
       such a write. A write that was performed is cleared by the reset
       where its register has one.
