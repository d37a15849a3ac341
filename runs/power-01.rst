power-01: power recovery of the strip, from run 55's split to the variant
=========================================================================

The power recovery gates each SRAM clock pin by its accesses, reads four
LUT banks for each pixel and clocks the stage-8 read registers only for the
banks read (``tone_engine_lp``, specification section Power recovery). This
record gives the split of revision 2's power that was the reason for the
change, the baseline layout that the margins are held to, one layout for
each step of the change, and what failed. Every power figure is sign-off's
power check at TT, split by ``scripts/power_split.py``; the window is the
workload's streaming part (65,205 to 107,362 ns). Layouts were made at 8
threads with the flow of commit 4708ba4 (run 66, the variant that
signoff-11 signs off, with that of commit 425958c, see lp-01); synthesis and
layout of each step run from ``make synth final LP=...``.

Run 55 by kind
--------------

``make power-study`` runs sign-off's power check alone on run 55's final
layout, once with its released configuration (whole run) and once with a
study configuration that takes the power recovery's limits (the window).
The released configurations are not changed.

::

    mW                       power_whole    power_window
    total                          92.25           99.54
    macro                          83.58           83.77
    macro clock pins               57.17           57.17
    macro other pins                1.41            1.59
    macro added                    25.00           25.00
    clock tree                      3.64            4.78
    registers                       3.00            6.10
    combinational                   2.03            4.90
    leakage                         1.42            1.42
    power_whole: 20 of 20 macro clock pins toggle; ... each 2.86

All twenty clock pins toggle in every cycle, 2.86 mW each, whether the port
is used or not. They are 57% of the window's total, and the SRAMs with the
25 mW that the limits add are 84%. The logic, registers, tree and leakage
draw 15.8 mW in the window against 8.7 mW over the whole run, which is
mostly the idle LUT load. The leakage is nearly all the macros' (1.29 mW).

Baseline and steps
------------------

Each step is a layout of its own with release 1.0's flow, outline, macros
and pins. Its power and timing are sign-off's (``signoff run`` with
``--only power,slack`` on the study configurations under
``signoff/study``); the loop's slack is the flow's final report at SS and
``make loop-slack`` on the global route; cells and SLVT share are ``make
signoff-vt``, hold cells ``scripts/hold_cells.py`` on the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 55 (released)
     - Run 59 baseline
     - Run 60 gates
     - Run 64 four-bank read
     - Run 66 variant (signoff-11)
   * - RTL
     - revision 2
     - revision 2
     - ``steps/gates.patch``
     - ``steps/reads.patch``
     - ``rtl.patch``
   * - total in the window (mW)
     - 99.54
     - 99.56
     - 70.92
     - 59.18
     - 58.20
   * - SRAMs (macro_power_mw)
     - 83.77
     - 83.77
     - 55.14
     - 43.59
     - 43.55
   * - of which clock pins
     - 57.17
     - 57.17
     - 28.59
     - 17.16
     - 17.16
   * - clock tree
     - 4.78
     - 4.85
     - 4.88
     - 4.68
     - 4.22
   * - registers
     - 6.10
     - 6.06
     - 6.10
     - 6.03
     - 5.68
   * - combinational
     - 4.90
     - 4.88
     - 4.80
     - 4.89
     - 4.74
   * - leakage
     - 1.42
     - 1.41
     - 1.43
     - 1.40
     - 1.39
   * - setup SS (ps, sign-off)
     - +36.1
     - +56.4
     - +57.6
     - +56.5
     - +55.3
   * - hold FF (ps, sign-off, both modes)
     - +7.7
     - +8.7
     - +9.2
     - +8.4
     - +7.3
   * - loop at global route / final (ps)
     - - / +101.3
     - +139.2 / +141.1
     - +95.5 / +99.0
     - +108.3 / +107.4
     - +22.8 / +56.7
   * - cells (no fill or taps)
     - 48,558
     - 48,102
     - 50,152
     - 49,012
     - 48,857
   * - hold cells
     - 1,913
     - 2,167
     - 3,966
     - 2,777
     - 2,492
   * - SLVT share
     - 8.31%
     - 6.47%
     - 8.30%
     - 5.15%
     - 3.10%

The gates alone take the SRAMs from 83.8 to 55.1 mW, as the estimate gave
(about 55): ten clock pins still toggle in every cycle, the eight LUT read
clocks and the active histogram bank's two. The four-bank read halves the
LUT read clocks and brings the SRAMs to 43.6 mW, under the 48 mW bound. The
read-register gates change no macro pin. They save 0.35 mW of registers and
0.46 mW of clock tree in the window, against the four-bank read alone. In
all the variant draws 58.2 mW in the window against revision 2's 99.5 mW,
41% less, and the logic's share (tree, registers and combinational cells)
went from 15.8 to 14.6 mW.

Over the whole run
------------------

``make power-study-lp`` runs the power check alone on run 66 with the
strip's limits, which count the whole workload, for the comparison with
run 55's released figure:

::

    mW                       power_whole     power_whole
                              (run 55)        (run 66)
    total                          92.25           41.10
    macro                          83.58           33.10
    macro clock pins               57.17            6.77
    macro other pins                1.41            1.33
    macro added                    25.00           25.00
    clock tree                      3.64            3.23
    registers                       3.00            2.83
    combinational                   2.03            1.95
    leakage                         1.42            1.39

Over the whole run the clock pins fall further (6.8 mW), because during the
LUT load only one bank's write clock runs at a time and no read clock runs.
That is the flattering figure that the window leaves out.

What failed
-----------

- Run 61, the four-bank read before the reset fix, missed hold by 1.6 ps at
  FF in both modes (``u_register_file.lut_hdr[5]`` to bank 3's
  ``wdata_in[35]``). Its RTL, and that of run 62, the first layout of the
  variant, failed the port-level ``reset_core`` and ``reset_both`` runs:
  with only the corner banks read, the pixel held at the input through a
  core reset left the pipe with older words in some of its banks. Every
  bank is now read while the reset holds (the RTL patch and
  ``steps/reads.patch``), and runs 63 and 64 are of the fixed RTL. Run 61's
  power (59.16 mW, SRAMs 43.60) and run 62's (58.69, SRAMs 43.57) agree
  with them.
- Logic recovery was tried as the flow's own power recovery at global
  route (``RECOVER_POWER = 100``, run 65). It stopped there: the recovery
  reports power with both corners loaded, and the router refuses that
  (STA-0103, several scenes). No recovery was kept. Its reach is small in
  any case: in run 63's window the SLVT cells leak 0.023 mW of the 1.38 mW
  (the macros leak 1.29 mW), so Vt swaps can save at most that, and
  downsizing acts on 4.7 mW of combinational power.

Margins against the baseline
----------------------------

The variant's SLVT share (3.10 against 6.47%) is within the baseline's.
Four figures are worse, none of them by giving margin away for power, and
no setting was changed to win them back:

- setup at SS, +55.3 against +56.4 ps at sign-off (19 ps over revision 2's
  signed-off +36.1 ps);
- hold at FF, +7.3 against +8.7 ps at sign-off, on bank 3's ``wdata_in``
  from the LUT header register. The macro's write clock now comes through
  its gate, 14 ps after the buffer at FF, and the flow's extraction read
  this end 4 ps better than sign-off does (+11.3 ps), past the 3.5 ps that
  the routed ECO's 13.5 ps target allows for;
- the histogram loop, +56.7 against +141.1 ps in the flow's final report.
  In run 63 the clocks accounted for 8 ps of the loss (the bank's ``rclk``
  26 ps later behind the gate, the H2 registers 18 ps later). The rest is
  the data path, 559 ps from ``rdata_out`` to ``h2_count[31]`` against
  480 ps: the variant's synthesis has one more level in the count
  increment, and the repairs, which stop at their targets, never worked on
  the loop because it cleared them. In the baseline the router's repair
  restructured that path;
- hold cells, 2,492 against 2,167. The padding on the register file's D
  inputs went from 654 to 1,420 cells between runs 61 and 64, the same RTL
  but for the reset fix, so much of it follows the tree and placement that
  the netlist gives; the rest pads the macro inputs behind the later macro
  clocks.

These stay open in the README.
