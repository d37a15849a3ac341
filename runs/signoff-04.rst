signoff-04: FAIL on a delay cell in the test_mode wire
======================================================

The sign-off command ran in full with ``--record`` on layout run 45: the
frozen RTL, the chains restitched along the clock tree, delay cells for
hold and the ECO aimed at 12 ps of hold. The verdict was SIGNOFF FAIL on
one check, with 27 passed.

::

  FAIL  electrical   11 of 13 items passed, 196 s
          fail slew/func/SS: 3 pins over; worst u_core_reset.u_test_mode_inv/A 0.3867 ns (at most 0.32), u_core_reset.u_bypass/A1 0.3867 ns (at most 0.32)
  figures: ... power_mw=92.211 period_ns=0.941 setup_slack_ns=0.05614 hold_slack_ns=0.009534 ...
  SIGNOFF FAIL tone_engine (not signed off): 27 passed; failed: electrical; ...

The wire from the ``test_mode`` port to the core reset synchronizer's bypass
is driven by ``rebuffer4335``, a BUFx12f from the placement repair. Once the
delay cells were freed for the setup repair after the tree, that repair
sized it down to HB1xp67, because ``test_mode`` is constant in both modes
and no repair sees its slew. The buffer trees of ``test_mode`` and
``scan_en`` now keep their cells (layout run 46 kept their nets too, and the
``scan_en`` tree then broke the slew limit at 25 pins, so only the cells are
kept).

Hold came out at +9.5 ps at FF against +12.1 ps in the flow's report, on a
histogram SRAM write address. Runs 47 to 51 closed that gap (hold-01), and
signoff-05 passed on layout run 50. The record written by this run was
written again by signoff-05.
