views-02: stand-alone constraints, and the views of both grades
===============================================================

The views' SDC files were copies of ``constraints/``, whose port delays take
their reference from the sign-off helper (``source /opt/signoff/sdc.tcl``,
``at_mean_arrival``). A parent's session without that helper stops at that
line, so the views held no constraints that a parent could read.

Fix
---

``make views`` now writes, for each mode and corner, the block's constraints
with each reference resolved (``flow/views_sdc.tcl``): the routed block is
read with its SPEF at one corner, the SDC is read with the tree marked as
built, the helper is asked for each clock's reference as the SDC asks it,
and a copy is written in which each call is replaced by its answer, a
register clock pin named by ``get_pins``, and the helper is no longer
sourced. The rest of the text is the SDC's own. The files are
``tone_engine_func_ss.sdc``, ``tone_engine_func_ff.sdc``,
``tone_engine_shift_ss.sdc`` and ``tone_engine_shift_ff.sdc``, because the
register nearest the mean arrival can differ between corners, as it does in
the sign-off command's own sessions, one corner each (on release 1.0, clk
takes ``u_register_file.g_curve[0].active[186]`` at SS and
``u_register_file.g_curve[3].g_knot[39].shadow[8]`` at FF).

Check
-----

``make views-check`` now also runs ``make views-sdc-check``
(``scripts/check_views_sdc.tcl``). For each mode and corner one session
reads the block's own SDC with the helper, and a fresh session reads the
view's SDC where the helper's procedures do not exist and sourcing any file
of the helper stops the run, as in a parent's session. Each writes the
constraints as the timer holds them (``write_sdc``), and the two files must
be equal. The block's own SDC, given to the second session in place of the
view's, fails as it must (``make signoff-scripts-bad``, case views_sdc)::

  FAIL views sdc: the SDC sources /opt/signoff/sdc.tcl, which a parent's session does not have

Results, 25 December, on release 1.0's layout run 50 and the grade's layout
run 52, flow of commit 1c701ff:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run 50)
     - Grade 1200 (run 52)
   * - Stand-alone SDC, func and shift at SS and FF
     - all four equal to the block's constraints
     - all four equal to the block's constraints
   * - Reference pins (SS)
     - ``u_register_file.g_curve[0].active[186]`` for clk,
       ``u_apb_bridge.access_wdata[27]`` for pclk
     - ``u_register_file.g_curve[0].active[22]`` for clk,
       ``u_apb_bridge.access_wdata[7]`` for pclk
   * - Timing models against the block, 170 ports, SS
     - within 1.0 ps (largest: ``apb_paddr[0]`` setup +1.0 ps)
     - within 1.0 ps (largest: ``s_axis_pix_tuser`` setup +1.0 ps)
   * - Timing models against the block, 170 ports, FF
     - within 1.0 ps (largest: ``apb_paddr[0]`` setup +1.0 ps)
     - within 1.0 ps (largest: ``s_axis_pix_tuser`` setup +1.0 ps)
   * - ``make views`` and ``make views-check``
     - 38 s
     - 38 s

The models' comparison takes the grade's period for ``clk`` (833 ps) on
both sides. The grade's abstract is written from its own layout; its pins
and outline are release 1.0's (signoff-06, frozen).
