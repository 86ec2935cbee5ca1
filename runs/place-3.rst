place-3: placement of commit 9e80346 at STAGE_DEPTH 2
=====================================================

``make place FLOW_THREADS=8`` from a clean build folder, on the RTL of commit 9e80346 (the RTL of f68da6b, whose
reader change place-2 had only in part). Synthesis gave 117,800 cells and 35,046 um2, as synth-ci. The run took
45 minutes for ``flow/place.tcl`` and 15 for ``flow/repair_mbist.tcl`` with other jobs on the machine.

Result
------

The tool's lines (``flow/timing.tcl``, estimated placement parasitics, ideal clocks)::

   timing: 3_place func setup slow WNS -333.7 ps TNS -1245578.0 ps, hold fast WNS 4.7 ps TNS 0.0 ps
   timing: 3_place mbist setup slow WNS -333.6 ps TNS -840463.5 ps, hold fast WNS 4.7 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 96.4 ps TNS 0.0 ps, hold fast WNS 21.7 ps TNS 0.0 ps
   Design area 39625 um^2 58% utilization.

The func repair ended at -372.6 ps with 7,897 violating endpoints (``repair_timing`` table, last row); the mbist
pass that follows it in its own session also improved func.

Failing endpoints
-----------------

A report of every failing func endpoint at SS (``report_checks -format end -slack_max 0``) lists 7,733. By unit:

===============================================  =========  ===============
Endpoints                                        Count      Worst (ps)
===============================================  =========  ===============
Frame-store macro inputs (write lanes, address)  1,646      -333.7
Reader contexts                                  203        -333.6
Window tracker shadow rows                       3,328      -268.4
Window tracker owner shadow                      512        -224.9
Window tracker loop registers                    75         -289.4
Linker queue state and pointer macros            583        -209.5
Egress serializers                               433        -218.4
Ingress expected SNs, station counts, admission  440        -286.5
Control block completion FIFO                    193        -94.4
Wake unit station-map rows and start queue       161        -235.1
===============================================  =========  ===============

Worst path: a frame-store read-placement register to a bank's write data, through the write lane choice::

   Startpoint: u_frame_store.read_place[1]$_DFF_P_
   Endpoint: u_frame_store.g_bank[5].u_half_hi.u_macro
   -333.7   slack (VIOLATED)

Diagnosis and next fix
----------------------

The figure is 79 ps worse than place-2, whose netlist held only part of the reader change, and the failing set
is spread over every unit east of the control block. Each unit gets a register at the points that the table
names: the write lanes one cycle ahead of the macros, a skid register at each TX port, a registered table access
at the wake and window boundary, and shorter chains in the window tracker, ingress and linker.
