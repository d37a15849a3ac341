grade-1200-01: the 833 ps grade, layout run 52
===============================================

The speed grade ``tone_engine_1200`` is release 1.0's RTL, SRAMs, bench and
outline closed at 833 ps (1.2 GHz) at SS 0.63 V 100 C with 5% OCV. This
record gives the paths that stood in the way, their cause, the one change
that closed them, and the paths that limit release 1.0 and the grade now.
Layout run 52 is the grade's first and only layout run, made with the flow of
commit c4e6541 (``make synth final GRADE=1200``, 3 min 55 s at 8 threads);
signoff-06 is its sign-off.

Setup figures below come from ``make path-groups`` (``scripts/path_groups.tcl``):
one corner (SS), one SDC, propagated clocks, the final stage's SPEF, and the
2,295 worst endpoints sorted by unit and register. The flow's extraction
reads 5 to 7 ps below the sign-off command's on both layouts (+49.7 against
+56.4 ps on release 1.0, +47.0 against +53.9 ps on the grade).

Before: release 1.0's layout at 833 ps
--------------------------------------

Release 1.0's final layout (run 50) timed against the grade's constraints,
with nothing else changed (``make path-groups
PATH_SDC=constraints/tone_engine_1200_func.sdc``), gave WNS -58.3 ps and TNS
-5,701.8 ps on 192 ``clk`` endpoints:

.. list-table::
   :header-rows: 1

   * - Group (endpoint unit and register)
     - Failing endpoints
     - Worst (ps)
     - TNS (ps)
   * - tone curves, ``result``
     - 17
     - -58.3
     - -583.5
   * - color matrix, ``product``
     - 85
     - -57.8
     - -2,437.2
   * - tetrahedral interpolators, ``product``
     - 51
     - -57.3
     - -1,846.1
   * - color matrix, ``sum``
     - 9
     - -56.3
     - -275.4
   * - luma weight, ``luma``
     - 6
     - -50.4
     - -212.1
   * - register file, the matrix gate's enable
     - 1
     - -26.5
     - -26.5
   * - tetrahedral interpolators, ``channel``
     - 12
     - -25.3
     - -192.0
   * - register file, ``access_rdata``
     - 10
     - -23.6
     - -123.3
   * - histogram, ``h2_count`` (the loop)
     - 1
     - -5.7
     - -5.7

Diagnosis
---------

Each failing group lost exactly the 108 ps by which the period shrank: the
tone curve's worst result path had +49.7 ps at 941 ps and has -58.3 ps at
833 ps on the same wires and cells, the color matrix products +50.2 and
-57.8, the histogram loop +102.3 and -5.7. Placement, the tree and the
wires add nothing new at 833 ps; the path delays are those of a netlist that
synthesis built for 941 ps, where it could leave slower structures in the
arithmetic (the worst tone-curve path runs from an offset register through a
ripple of full adders into a result) and keep most cells LVT. No group shows
a path that no choice of cells can close: at synthesis the same RTL meets
833 ps by the layout estimate.

Fix
---

Synthesis at the grade's period: the same synthesis script and RTL, with
the grade's function-mode constraints, whose only difference from release
1.0's is the core period (``scripts/grade_files.py``). The layout flow,
hold method (chains along the clock tree, the kit's HB delay cells, the
routed ECO) and settings are release 1.0's, with the outline frozen at
release 1.0's die and core (``flow/config_1200.mk``). No RTL, no pipeline
stage and no flow setting changed.

What synthesis did differently, against release 1.0's netlist:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Release 1.0 (941 ps)
     - Grade (833 ps)
   * - Cells, area (um2, macros included)
     - 41,963, 9,743.2
     - 42,233, 9,822.9
   * - SLVT cells, share
     - 2,239, 5.3%
     - 3,678, 8.7%
   * - Full adders, majority gates, XOR and XNOR gates
     - 2,403, 151, 481
     - 2,238, 202, 678
   * - Layout estimate of synthesis
     - met with 2 ps to spare
     - met with 5 ps to spare

Fewer full adders, with more majority and XOR gates, are the faster carry
structures in the products and sums; the extra SLVT cells sit on the same
paths. The synthesis tool's own notes are quoted in ``tools/excerpts.rst``.

Read before routing
-------------------

Run 52 at each stage, SS, worst setup slack of the 2,295 worst endpoints:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires, clocks
     - Worst (ps)
     - Worst groups
   * - Placement (``3_place``)
     - placement estimate, ideal
     - +26.1
     - color matrix products, interpolator products, LUT bank address
   * - Clock tree (``4_cts``)
     - placement estimate, propagated
     - +28.6
     - interpolator products, luma, tone-curve results
   * - Global route (``5_1_grt``, after the stage's repair)
     - global-route estimate, propagated
     - +19.1
     - color matrix products, luma, histogram read take
   * - Final (``6_final``)
     - extracted, propagated
     - +47.0
     - interpolator products, color matrix products, luma

Global routing left 221 gcell edges over the router's adjusted capacity and
none short of physical tracks (``make congestion-report GRADE=1200``: 125
over the macro row, 95 in the logic and the channel, much as release 1.0's
226). The global route's estimate first read four register-file endpoints
(``access_rdata``) failing by up to 50.4 ps (TNS -75.6 ps); on the worst of them,
two nets of the read-data multiplexer carried 26.5 and 16.5 fF with 112 and
149 ps of slew by the global route's estimate. How much of that the
placement estimate had missed was not measured. The flow's repair on the global route
(``flow/route_repair.tcl``) resized and rebuffered them, after which the
repair read +19.3 ps, and the single-corner reading above, of the repaired
database, +19.1 ps; release 1.0's run 50 had two such endpoints at -21.2 ps
before the same repair. Detailed routing started with timing met and ended
with no violation.

The flow's own report of the global-route stage (``5_global_route.rpt``,
worst slack -47.0 ps on the grade, -34.1 ps on release 1.0, on
``u_register_file.command_address[3]`` to ``access_rdata[9]``) is written
before the flow's repair hook runs, as the stage log's order shows, so it
gives the slack ahead of that repair. On the repaired database the same
path has +62.4 ps.

Worst paths of release 1.0 and of the grade
-------------------------------------------

Final layouts, SS, extracted, each at its own period (release 1.0 at 941 ps
on run 50, the grade at 833 ps on run 52). Every group failing at 833 ps on
release 1.0's netlist is among the grade's worst, now with +47 to +57 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, worst (ps)
     - Grade, worst (ps)
   * - tone curves, ``result``
     - +49.7
     - +54.6
   * - color matrix, ``product``
     - +50.2
     - +49.1
   * - tetrahedral interpolators, ``product``
     - +50.7
     - +47.0
   * - color matrix, ``sum``
     - +51.7
     - +53.2
   * - luma weight, ``luma``
     - +57.6
     - +49.2
   * - register file, the matrix gate's enable
     - +81.5
     - +65.2
   * - tetrahedral interpolators, ``channel``
     - +82.7
     - +52.3
   * - register file, ``access_rdata``
     - +84.4
     - +56.4
   * - histogram, ``h2_count`` (the loop)
     - +102.3
     - +86.9
   * - log2 shapers, ``code``
     - +117.4
     - +53.6

Worst path of each of the first groups, start to end:

- Release 1.0: ``g_rendition[0].g_curve[2].u_tone_curve.offset[2]`` to
  ``result[9]`` (+49.7 ps); ``u_register_file.matrix_active[24]`` to
  ``u_color_matrix.product[73]`` (+50.2 ps);
  ``g_rendition[1].u_tetra_interp.difference[14]`` to ``product[38]``
  (+50.7 ps); ``u_color_matrix.product[30]`` to ``sum[19]`` (+51.7 ps);
  ``u_color_matrix.channel[19]`` to ``u_luma_weight.luma[14]`` (+57.6 ps).
- Grade: ``g_rendition[1].u_tetra_interp.fraction_stage11[0]`` to
  ``product[38]`` (+47.0 ps); ``u_register_file.matrix_active[36]`` to
  ``u_color_matrix.product[106]`` (+49.1 ps); ``u_color_matrix.channel[34]``
  to ``u_luma_weight.luma[15]`` (+49.2 ps);
  ``g_rendition[0].u_tetra_interp.product[142]`` to ``channel[18]``
  (+52.3 ps); ``u_color_matrix.product[86]`` to ``sum[40]`` (+53.2 ps).

Hold
----

The hold method is release 1.0's. The grade needs more hold cells: 2,429
(1,723 HB1, 252 HB2, 162 HB3, 229 HB4, 63 buffers named by hold repair;
``scripts/hold_cells.py`` on the final DEF) against 1,837. The hold
repairs' own counts were 870 after the tree, 120 on the global route and
1,019 in the routed ECO (release 1.0: 623, 43 and 959); the rest are delay
cells that setup repair placed while the delay cells were free. The faster
cells that synthesis chose for setup also shorten the short paths that hold
checks, and the grade's tree is about 7 ps later at SS (mean clk insertion
319.6 against 312.9 ps). Hold at FF is +11.6 ps in func and shift at
sign-off (+10.6 ps on release 1.0).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's layout (run 50) at 833 ps
     - Grade, run 52 (signoff-06)
   * - Setup WNS at SS
     - -58.3 ps
     - +53.9 ps (sign-off), +47.0 ps (flow)
   * - Setup TNS at SS
     - -5,701.8 ps (192 endpoints)
     - 0
   * - Hold WNS at FF, func and shift
     - not timed at 833 ps (+10.6 ps at 941 ps)
     - +11.6 ps, +11.6 ps
   * - Histogram loop slack
     - -5.7 ps
     - +86.9 ps (flow)
   * - SLVT share of cells
     - 8.28%
     - 8.85%
   * - Hold cells
     - 1,837
     - 2,429
   * - Placed cells
     - 47,896
     - 48,979
   * - Utilization of the core
     - 57.7%
     - 58.1%
   * - Workload power
     - 92.2 mW at 941 ps (not run at 833 ps)
     - 100.3 mW at 833 ps
