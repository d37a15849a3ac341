views-01: the timing models against the block's own timing
===========================================================

``make views`` wrote the hand-off views from layout run 50 (signoff-05), and
``make views-check`` read them as a parent would: in a fresh timer session
the abstract and one Liberty model are read, with the block as the only
instance of a parent whose ports are the block's. A second session read the
routed block with its parasitics. Both sides had the clocks at the ports,
propagated, no external delay, a 10 ps input slew and a 4 fF load, and the
worst setup and hold slack of every pixel input, APB input and writer output
was compared, one corner a session (``scripts/view_timing.tcl``,
``scripts/compare_view_tables.py``). A difference over 3 ps fails the
comparison.

Two faults in the view script were found and fixed there:

- The models were written with ideal clocks, so the parent read the pixel
  inputs and writer outputs about 290 ps off the block at SS. They are now
  written with the tree marked as built and the clocks propagated.
- The model writer derates the input checks with the block's 5% OCV but not
  the clock to output arcs, which left the writer outputs 23 ps better in
  the parent at SS (``m_axis_out1_tvalid``: +443.3 ps against +418.5 ps).
  Writing the models without the derates broke the inputs instead, by 20 ps,
  because the parent's derate does not reach an input check. The models keep
  the derates, and the parent derates the model's cell delays, which reach
  only the clock to output arcs, as it does any other cell's. The
  integration notes say so.

Result on the final views, SS and FF:

::

  slow corner:
  apb     hold  largest difference   +0.1 ps at apb_pwdata[6]
  apb     setup largest difference   +1.0 ps at apb_paddr[0]
  pixel   hold  largest difference   +0.1 ps at s_axis_pix_tdata[21]
  pixel   setup largest difference   +0.9 ps at s_axis_pix_tlast
  writer  hold  largest difference   -0.7 ps at m_axis_out1_tdata[5]
  writer  setup largest difference   +0.6 ps at m_axis_out0_tdata[5]
  Views: model and block agree within 3.0 ps on 170 ports
  fast corner:
  apb     hold  largest difference   -0.1 ps at apb_pwdata[25]
  apb     setup largest difference   +1.0 ps at apb_paddr[0]
  pixel   hold  largest difference   +0.1 ps at s_axis_pix_tdata[31]
  pixel   setup largest difference   +0.9 ps at s_axis_pix_tlast
  writer  hold  largest difference   -0.6 ps at m_axis_out1_tdata[8]
  writer  setup largest difference   -0.3 ps at m_axis_out0_tdata[14]
  Views: model and block agree within 3.0 ps on 170 ports

The four writer bits that the design ties low (``tdata[31:30]`` of each
port) and the two unread write-data bits (``apb_pwdata[31:30]``) have no arc
in the model and no path in the block, and both sides report them
unconstrained. The comparison fails as it must on a table with one
input's setup moved by 12 ps (``make signoff-scripts-bad``).

Not checked: the models in a parent with its own clock tree, and the
scan ports, which the parent times only in shift.
