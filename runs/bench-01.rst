bench-01: clock gate check and histogram bin wrap
=================================================

The sign-off of the frozen RTL left three mutants alive, all in clock-gate
enables, and no run took a histogram bin across 2^32. Both need nets inside
the design: a gate stuck open changes no port, only the clock power, and a
bin can only reach 2^32 from a preloaded macro word. The sign-off bench may
reach only the ports, and the mutant and gate-level runs use a flattened
netlist in which the RTL names do not exist. The two checks are therefore
built only with ``WHITE_BOX`` defined, and ``make white-box`` (part of
``make ci``) runs them.

Checks
------

- Clock gates. The gated clock of each of the 48 pipeline-stage gates (stages
  1 to 16, H0 to H3 included) is sampled in the middle of every high phase.
  A gate must pass an edge exactly when a pixel enters its stage or the core
  reset acts, both worked out from the ports. H3 also follows the rule for a
  pixel dropped at a swap. A gate that is never seen both open and closed
  fails the run.
- Bin wrap. In the histogram run, bins 150, 151 and 41 of both banks are
  preloaded with ``FFFFFFFF`` or ``FFFFFFFE`` in the macro model and in the
  reference model, then wrapped through the macro read, the H3 forward and
  the H2 forward. One frame ends on a back-to-back run on bin 151 and is
  followed directly by the next frame's SOF pixel in the same bin. Every
  idle-bank read is compared with the model bit for bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make white-box``, the ten bench runs
     - all pass in 33 s, each ``clock gates: 48 checked``, with none never
       seen both open and closed; ``bins 150, 151 and 41 wrapped at 2^32 in
       both banks``
   * - Gate forced open (``+force_gate_open``, the output crossbar)
     - fails as it must: ``stage 16 clock gate u_output_crossbar.u_clock_gate
       passed an edge with the stage idle and no reset at cycle 74``
   * - Mutant 7 rebuilt in a scratch copy of the RTL
     - all ten runs fail (``stage 5 clock gate u_luma_weight.u_clock_gate
       blocked an edge that loads the stage``)
   * - Mutant 96 emulated by forcing its gate open
     - all ten runs fail
   * - A saturating bin counter in a scratch copy of the RTL
     - the histogram run fails (``bin 150 reads 4294967295, expected 0``)
   * - Sign-off mutants (signoff-04)
     - 93.3% of all and 95.0% of control mutants caught, unchanged;
       survivors 7 (``rtl/luma_weight.sv:15``), 13
       (``rtl/output_crossbar.sv:18``) and 96 (``rtl/tone_curve.sv:25``)

Mutant 13 is the change that the forced-open run makes. The scratch
copies were not kept; since release 1.4, ``make white-box-mutants`` plants
mutants 7, 13 and 96 each in its own copy of the RTL under ``build/`` and
fails unless every bench run catches it (each is caught in all ten runs). The sign-off
mutant figures cannot move, because its runs use the port-only bench, so the
three survivors stay listed there. The white-box build is the test that
sees them. The design was not changed.

Not checked: the histogram read-data gate, the register-file gates and the
APB bridge gate, whose enables the specification does not define.
