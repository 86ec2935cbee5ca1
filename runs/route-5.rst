route-5: the synthesis that keeps every register
================================================

route-5 is the pass of commit 60d5090: the synthesis that keeps every register under its RTL name, with the
one RTL change after freeze (``runs/rtl-1.rst``), and route-4's floorplan. Its pin script is the one before
commit 8930e36, so a link's TX and event pins may still interleave (review row R19). Every stage ran the
committed scripts of commit 60d5090 on 6 threads, side by side with route-4's global and detailed routing.
The pass stopped after global routing.

Synthesis took 517 s: 121,373 cells and 36,183.5 um2 (ORFS's count; route-3's netlist 119,728 and
36,101.7 um2), with 28,007 flops (route-3: 27,796). The floorplan reads 17,400 um2 of cells and a utilization
of 51.7%.

Placement (3,435 s, then 782 s for the mbist repair)::

   timing: 3_place func setup slow WNS -31.9 ps TNS -66.0 ps, hold fast WNS -2.1 ps TNS -349.5 ps
   timing: 3_place mbist setup slow WNS 0.3 ps TNS 0.0 ps, hold fast WNS 4.5 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 482.6 ps TNS 0.0 ps, hold fast WNS 4.9 ps TNS 0.0 ps

The four failing func endpoints are bits 17 to 20 of the write mask of the linker's ``u_next_a`` macro. On
route-3's netlist the same floorplan placed at 0.0 ps (route-4). After the tree stage's repair the two passes
lie within 2 ps of each other (-45.8 and -43.9 ps).

Clock tree (2,134 s), mbist session (3,382 s) and shift session (1,072 s, 14,134 scan-input delay cells)::

   timing: 4_1_cts_tree func setup slow WNS -251.3 ps TNS -59121.4 ps, hold fast WNS -91.7 ps TNS -125628.0 ps
   timing: 4_1_cts func setup slow WNS -45.8 ps TNS -6236.6 ps, hold fast WNS 9.9 ps TNS 0.0 ps
   timing: 4_2_cts_mbist mbist setup slow WNS -34.4 ps TNS -2435.5 ps, hold fast WNS 9.8 ps TNS 0.0 ps
   timing: 4_cts func setup slow WNS -48.5 ps TNS -3089.1 ps, hold fast WNS -17.0 ps TNS -23.7 ps
   timing: 4_cts mbist setup slow WNS -48.5 ps TNS -2748.6 ps, hold fast WNS -17.0 ps TNS -23.7 ps
   timing: 4_cts shift setup slow WNS 436.7 ps TNS 0.0 ps, hold fast WNS 10.0 ps TNS 0.0 ps

The tree stage inserted 3,116 hold buffers (route-4: 2,457). The last three lines are the stage's reports,
after the shift session's legalization, with every check in place.

Global routing (1,726 s on 4 threads) left 1,734 overflowing tracks after its first route and 1,608 after
repair (372 buffers for slew, 129 for hold) and its second route (M6 675, M4 626, M2 283), against route-4's
1,922 and 1,858::

   timing: 5_1_grt func setup slow WNS -107.7 ps TNS -19170.2 ps, hold fast WNS -66.7 ps TNS -4912.1 ps
   timing: 5_1_grt mbist setup slow WNS -107.7 ps TNS -19253.3 ps, hold fast WNS -66.7 ps TNS -4912.1 ps
   timing: 5_1_grt shift setup slow WNS 414.4 ps TNS 0.0 ps, hold fast WNS -3.0 ps TNS -3.8 ps

Detailed routing and sign-off of this pass are not run.
