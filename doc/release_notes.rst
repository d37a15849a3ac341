Release notes
=============

Release 1.0
-----------

Release 1.0 hands the signed-off ``tone_engine`` hard macro to ISP
integration. The RTL is frozen at commit d1bb241 with 64 curve segments, the
layout is layout run 50, built by the flow of commit b3d462c, and the sign-off
run on it is signoff-05. The runs from a clean clone of the release commit
are in ``runs/release-1.0.rst``.

Sign-off verdict: SIGNOFF PASS (signoff-05), with setup +56.4 ps at SS,
hold +10.6 ps at FF in both modes, DRC clean, LVS passed, 0.68% static IR
drop and 92.2 mW in the workload.

Views, built by ``make views`` into ``build/views``:

- ``tone_engine.gds``, with the SRAMs as references to
  ``fakeregfile_128x64``;
- ``tone_engine.lef``, the abstract;
- ``tone_engine_ss.lib`` and ``tone_engine_ff.lib``, timing models from the
  extracted layout, one corner a session;
- ``tone_engine.v``, the final netlist with its scan chains;
- ``tone_engine.spef``;
- ``tone_engine_func.sdc`` and ``tone_engine_shift.sdc``.

The integration notes tell how to place, time and test the block, and
``make views-check`` compares the models with the block's own timing.

Known limits:

- Figures through the SRAMs rest on their typical-only view with a 10%
  derate, and the SRAMs have no layout.
- The parent must derate the timing models' cell delays by 0.95 and 1.05,
  because the models carry the OCV derate in their input checks only.
- IR drop is taken from every M9 strap with 2.5 mW an SRAM, not from bump
  positions, and the SRAM view's own figure is higher.
- Three mutants in clock-gate enables survive the sign-off's port-only
  mutant runs, and the white-box bench catches them.
- Global routing leaves 226 gcell edges over its derated capacity along the
  macro row, none over the physical tracks.
- The netlist after placement repair is not proved equal to the RTL by the
  project's own equivalence run (12 points undecided in 30 minutes), and the
  sign-off equivalence check proves the final netlist.
- No ATPG pattern set and no at-speed test exist.
