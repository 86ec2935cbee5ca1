place-2: placement at STAGE_DEPTH 2 with a repair pass in the mbist mode
========================================================================

``make place`` on the netlist synthesized from the tree of about commit f68da6b (the reader change of that commit
was still being made when the synthesis started), with ``STAGE_DEPTH`` 2. The placement stage is now two steps:
``flow/place.tcl`` places and repairs with the func constraints, and ``flow/repair_mbist.tcl`` repairs slew, load
and setup again with the mbist constraints, which place-1 showed to be needed for the BIST nets that case analysis
hides in func.

Result
------

The tool's lines (``flow/timing.tcl``, estimated placement parasitics, ideal clocks)::

   timing: 3_place func setup slow WNS -254.7 ps TNS -885901.2 ps, hold fast WNS 4.6 ps TNS 0.0 ps
   timing: 3_place mbist setup slow WNS -254.7 ps TNS -677577.9 ps, hold fast WNS 4.6 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 175.3 ps TNS 0.0 ps, hold fast WNS 19.6 ps TNS 0.0 ps
   Design area 39500 um^2 58% utilization.

=======  ================  =================  ==============
Mode     place-1 WNS (ps)  place-2 WNS (ps)   Change
=======  ================  =================  ==============
func     -270.4            -254.7             +15.7
mbist    -2,800.6          -254.7             +2,545.9
hold     +4.7              +4.6               -0.1
=======  ================  =================  ==============

Worst path, the same in func and mbist: the link port's ``tready`` reaches the reader's read request through the
egress's same-cycle pop and the reader's credit and grant::

   Startpoint: m_axis_tx0_tready (input port clocked by clk_core)
   Endpoint: u_reader.rd_side[0]$_DFF_P_
   1158.2   data arrival time
   -254.7   slack (VIOLATED)

Diagnosis and next fix
----------------------

The port budget of 400 ps leaves 500 ps for a path that crosses the egress and the reader. The ``tready`` input
must be registered at the port, which needs a skid register in each egress, so that the pop the reader counts in
the same cycle comes from a flop. The remaining endpoints are those of place-1 (window shadow rows, frame-store
write lanes, table accesses from the control block).
