lp-01: the power recovery's layout, its macro clock gates and tree
==================================================================

``tone_engine_lp`` is laid out anew with release 1.0's flow, floorplan,
macros, pins and grid, at 8 threads (``make final LP=1``). The new part is
the twenty macro clock gates, one on each ``rclk`` and ``wclk``, which the
clock hooks take off ``clk`` before the tree and then place and feed. This
record covers how they are fed, their transition and arrival at SS and FF,
the loop's slack and the check that the released layouts did not move.
Run 66, made with the flow of commit 425958c, is the layout that
signoff-11 signs off; run 63 is the same RTL and flow with the gates hung
on the branch itself (commit a85aa25).

Feeding the gates
-----------------

The first arrangement put each macro's two gates where release 1.0's
BUFx12f stood and fed them from the net one level above the nearest
ungated leaf, as the buffer was. Each gate was resized from ICGx1 to
ICGx8DC, which the library gives 33 ps of delay and 48 ps of transition
into 31 fF at SS from a sharp input. The tree report of run 63 shows what
that did to the registers:

::

    Clock arrival at the builder's tree
      clk registers     11593  min  322.7  mean  335.3  max  341.9  skew  19.2  (5%-95%   9.3)
    Clock arrival at the SRAM clock gates placed
      clk macros           20  min  325.5  mean  359.8  max  379.1  skew  53.6  (5%-95%  51.6)
      clk registers     11593  min  322.7  mean  338.9  max  382.5  skew  59.8  (5%-95%  38.2)

An ICGx8DC input is 5.75 fF against the buffer's 2.26, so a branch with
two gated macros took 23 fF more than it had with release 1.0's buffers.
One such branch (``clknet_4_0``, a BUFx12f with 14 loads) came out at
65.6 fF and 81 ps of transition, its leaf buffers and every register
under them arrived later, and the ICG behind it took 75.7 ps instead of
about 33. Run 63 ended with 60.8 ps of spread at SS on the registers and
2,822 hold cells.

Run 66 keeps release 1.0's buffer, fed and placed as before, and puts the
macro's two gates side by side beside it, behind it. The branch then sees
2.26 fF a macro again, the buffer drives only the two gate inputs next to
it, and each gate drives its wire and pin:

::

    Clock arrival at the SRAM clock gates placed
      clk macros           20  min  346.7  mean  357.3  max  366.5  skew  19.8  (5%-95%  19.3)
      clk registers     11593  min  322.7  mean  336.7  max  358.3  skew  35.6  (5%-95%  15.5)

Macro clock pins
----------------

``make signoff-macro-clocks LP=1`` on run 66's final layout, extracted
wires, one corner a session. The offset is a pin's arrival less the mean
arrival of the registers on its port (launching into its inputs and, for
``rclk``, capturing its read word).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Transition at the 20 macro clock pins (macro limit 227 ps)
     - 49.9 to 59.2 ps
     - 34.9 to 45.4 ps
   * - Arrival at the macro clock pins
     - 333.1 to 348.9 ps
     - 205.7 to 212.5 ps
   * - Offset against the registers on the pin's port
     - -9.4 to +20.3 ps
     - +4.8 to +15.2 ps
   * - Histogram bank 0, ``rclk`` / ``wclk`` offset; ``wclk`` - ``rclk``
     - +1.5 / +8.6 ps; +3.6 ps
     - +8.0 / +15.2 ps; +4.7 ps
   * - Histogram bank 1, ``rclk`` / ``wclk`` offset; ``wclk`` - ``rclk``
     - +3.0 / +9.0 ps; +2.5 ps
     - +9.6 / +14.6 ps; +2.7 ps
   * - ``clk`` at registers, min / mean / max (spread)
     - 312.8 / 334.0 / 352.5 (39.7)
     - 185.6 / 199.2 / 211.7 (26.1)
   * - ``clk`` at macros, mean, against the registers' mean
     - 341.1, +7.0
     - 209.3, +10.1

The baseline (run 59, release 1.0's buffers) had the registers at 299.4 /
316.1 / 331.6 ps (32.2 ps of spread) and the macros 4.7 ps ahead of them at
SS, and 184.1 / 194.1 / 205.9 ps (21.8) with the macros 5.9 ps behind at
FF. The variant's tree is 18 ps later on average and 7.5 ps wider at SS.
The worst transition, 59.2 ps at SS, is on a LUT bank's ``wclk``, a quarter
of the macro's limit. Sign-off's clock-slew bar (60 ps at TT) is judged on
the register clock pins, 28.6 ps at worst in signoff-11, and not on the
macros' pins, which this report covers.

The report's bad case, run 63's layout with bank 3's read gate set back to
ICGx1, fails as it should: ``FAIL macro clocks:
u_lut_banks.u_lut_bank3.u_macro/rclk transition 286.5 ps over the macro's
227 ps``.

Histogram loop
--------------

``make loop-slack LP=1`` reads the loop's setup slack at SS on any stage.
On run 66 it is +22.8 ps on the global route and +56.7 ps in the final
report (run 63: +55.6 and +61.0; baseline run 59: +139.2 and +141.1). The
worst path starts at histogram bank 1's ``rclk``; the launch clock and the
H2 capture clock differ by about what they did in the baseline (8 ps more
in run 63), and the rest is the data path through the count increment (see
power-01). The loop clears the routed ECO's setup target of 50 ps and is
positive, as the limits ask, but it is below the baseline's.

Released layouts
----------------

The clock hooks' new path runs only where a macro clock pin is behind a
gate. Runs 50, 52 and 57 were rebuilt from copies of their build folders
with the hooks of commit 4708ba4, then again with the routed ECO of commit
a85aa25 and with the hooks of commit 425958c; each time their final
databases and DEFs were byte for byte those that signoff-05, signoff-07 and
signoff-09 signed off. Runs 55 and 58 start from runs 50 and 57 and read
neither script.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, SS setup and FF hold)
     - Run 59 baseline
     - Run 63 gates on the branch
     - Run 66 gates behind the buffer
   * - Setup at SS, hold at FF
     - +49.8, +11.9 ps
     - +49.0, +13.1 ps
     - +49.4, +11.3 ps
   * - Histogram loop
     - +141.1 ps
     - +61.0 ps
     - +56.7 ps
   * - Cells, hold cells, SLVT share
     - 48,102, 2,167, 6.47%
     - 48,887, 2,822, 2.29%
     - 48,857, 2,492, 3.10%
   * - ``clk`` spread at registers, SS
     - 32.2 ps
     - 60.8 ps
     - 39.7 ps
