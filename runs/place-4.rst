place-4: placement after the pipeline changes, within 24 ps of 1.0 GHz
======================================================================

``make place FLOW_THREADS=6`` from the RTL of commit 4dc2bd8, with ``STAGE_DEPTH`` 2. The RTL adds a register at
each point that place-3 named: a skid register behind each TX register, so that ``tready`` only enables loads;
registered picks and a write register beside each frame-store bank; table requests from the control block
through a register in the east; the window tracker's shadows written one cycle after the row from registers;
an output register in each event receiver; and predecoded queue and station selects in the ingress and the
linker. The bench figures did not change.

Result
------

Synthesis (ORFS, in the same run)::

   117173 3.58E+04 cells
   Chip area for module '\bmu': 35798.221880

The flop count rose from 24,835 to 27,518, and the floorplan grew to a core of 324.00 x 216.00 um at 52.2%.
The tool's lines (``flow/timing.tcl``, estimated placement parasitics, ideal clocks)::

   timing: 3_place func setup slow WNS -23.5 ps TNS -243.4 ps, hold fast WNS -8.8 ps TNS -5731.2 ps
   timing: 3_place mbist setup slow WNS -16.4 ps TNS -93.1 ps, hold fast WNS 4.6 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 476.1 ps TNS 0.0 ps, hold fast WNS 20.2 ps TNS 0.0 ps
   Design area 40565 um^2 58% utilization.

The func repair in ``flow/place.tcl`` started from -627.0 ps with 848 failing endpoints and ended at -38.6 ps
with 134. The mbist session that follows it took func to -23.5 ps.

=====================  ==========  ==========
Figure                 place-3     place-4
=====================  ==========  ==========
func setup WNS (ps)    -333.7      -23.5
func setup TNS (ns)    -1,245.6    -0.24
mbist setup WNS (ps)   -333.6      -16.4
Failing func ends      7,733       134 (1)
Cells at synthesis     117,800     117,173
=====================  ==========  ==========

(1) At the end of the func repair session, before the mbist session, which took WNS from -38.6 to -23.5 ps; the
final count was not read.

Worst endpoints at SS::

   u_window.u_bitmap.u_macro/wd_in[53] (fakeram_256x64)  920.00  943.49  -23.49 (VIOLATED)
   u_linker.u_tails.u_macro/wdata_in[0] (fakeregfile_128x64)  920.00  939.98  -19.98 (VIOLATED)
   u_wake.g_map[1].recent[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  949.04  965.47  -16.43 (VIOLATED)
   u_window.burst_retry[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  921.94  932.75  -10.81 (VIOLATED)

The worst path is the block-ack bitmap's read-modify-write, from the bitmap macro's output back to its own write
data. The func hold misses (-8.8 ps) are frame-store write data at FF with ideal clocks, which the tree stage
repairs.

Checks on this database
-----------------------

- ``make chains``: 16 chains of 1,719 and 1,720 flops.
- ``scripts/reset_x_sim.sh`` on the stitched netlist: ``reset x: PASS 12 control outputs known for 400 cycles after
  reset``. On the place-3 netlist the four ``tlast`` outputs had no reset and stayed unknown.
- ``scripts/scan_shift_sim.sh`` on the stitched netlist, in 20 minutes of Icarus::

     scan shift: PASS 16 chains, 27653 bits compared, none wrong

- The clock tree and routing were not run on this database.
