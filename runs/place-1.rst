place-1: first placement on the designed floorplan
==================================================

The flow ran ORFS synthesis, the project's floorplan, scan replacement, power grid and placement stages
(``make place``) on the RTL of about commit 38676c9, while the window tracker's later area change was being
made in the same tree, so its netlist is not exactly that of any one commit. ``STAGE_DEPTH`` was 4. It is
recorded because its paths decided the next RTL and flow changes.

Result
------

The tool's lines (``flow/timing.tcl``, estimated placement parasitics, ideal clocks)::

   timing: 3_place func setup slow WNS -270.4 ps TNS -935749.4 ps, hold fast WNS 4.7 ps TNS 0.0 ps
   timing: 3_place mbist setup slow WNS -2800.6 ps TNS -1101364.1 ps, hold fast WNS 4.7 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 4632.7 ps TNS 0.0 ps, hold fast WNS 21.5 ps TNS 0.0 ps
   Design area 40629 um^2 58% utilization.

Worst func path (table access from the control block into the steering's lookup flags)::

   Startpoint: u_csr.op_addr[8]$_DFFE_PP_
   Endpoint: u_wake.g_map[1].look_retry[6]$_DFF_P_
   1185.2   data arrival time
   -270.4   slack (VIOLATED)

Worst mbist path (the BIST background bit, broadcast unbuffered to every collar of a macro group)::

   Startpoint: u_mbist.bist_req[1]$_SDFF_PP0_
   Endpoint: u_wake.g_map[2].u_map.u_macro
     130  644.3 3439.3  213.5  692.9 ^ _125947_/Y (BUFx2_ASAP7_75t_SL)
   -2800.6   slack (VIOLATED)

Of the first 3,000 failing func endpoints, 1,290 are window-tracker shadow rows (worst -268 ps), 997 frame-store
bank inputs (write buffer to macro, worst -249 ps), 256 the window's claim-pending flags, 173 the steering's
lookup registers and 70 the reader's contexts.

Diagnosis
---------

- mbist: the flow repairs slew and load with the func constraints only, in which ``test_mbist_en`` is held at 0
  by case analysis, so the BIST nets carry no transition and the repair never sees them. One buffer drives
  130 collar muxes with a 3.4 ns slew.
- func: paths that cross from the west (control block) or centre to the east units without a register at the
  boundary, and the 256-row fan-out of the window's shadow write data and of the frame-store write lanes.

What followed
-------------

- The window tracker's shadow rows were split into groups of 32 with their own data gates, the steering was cut
  to eligibility bits, and the frame store got one read register after the bank select.
- Still to do: repair the BIST nets with the mbist constraints (a ``repair_design`` pass under the mbist SDC, or a
  register of the BIST request in each collar), a register on the control block's table-access request at the
  steering and window boundary, and a pipeline stage on the frame-store write lanes.
