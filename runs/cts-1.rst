cts-1: clock tree with the scan chains stitched, on the placed database of commit 9e80346
=========================================================================================

The first run with every stage in its place up to the tree: ``flow/scan_stitch.tcl`` stitched 16 chains of
1,552 flops on place-3's database, and ``flow/cts.tcl`` built the tree and repaired func, as in route-1, which
ran the same stages without chains. The mbist session was left out to save time, and the shift session ran
from the func result. The run took 81 minutes for the tree and func repair and 17 for shift, with other jobs on
the machine. It went no further, because route-1 had shown that global routing does not converge on this
floorplan.

Result
------

The tool's lines (``flow/clocked.tcl``, placement parasitics, propagated clocks)::

   timing: 4_1_cts_tree func setup slow WNS -711.5 ps TNS -3048224.9 ps, hold fast WNS -90.0 ps TNS -90116.7 ps
   timing: 4_1_cts func setup slow WNS -368.2 ps TNS -1343512.7 ps, hold fast WNS -53.4 ps TNS -4963.2 ps
   timing: 4_cts shift setup slow WNS 103.5 ps TNS 0.0 ps, hold fast WNS -5.6 ps TNS -8.5 ps
   [INFO RSZ-0046] Found 9871 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18658 hold buffers.

=============================  ==========  ==========
Figure                         route-1     cts-1
=============================  ==========  ==========
Chains                         none        16
Hold endpoints before repair   2,653       9,871
Hold buffers (func session)    9,795       18,658
func hold WNS after (ps)       +10.0       -53.4
=============================  ==========  ==========

Diagnosis
---------

The chains add a hold path at every flop's scan input, so the func session's hold repair, which sees those
paths with the scan enable held low, doubled its buffers and still ended 53 ps short. The shift session added
1,491 more and ended at -5.6 ps. Scan inputs need the hold repair of the shift mode, where they are real paths,
and the func session should leave them to it. The next run of the tree starts from place-4's database.
