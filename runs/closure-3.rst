closure-3: a narrower west strip, so the window rows stay in the east strip
===========================================================================

This run takes the RTL of commit ff032be (the reset-entry fix) with the floorplan and placement of commit
b59c44a through the clock tree and the first global route, on 8 threads, beside trials on 2 to 3 threads.
Synthesis is reused from the build of the RTL's own placement, whose inputs are the same.

Cause
-----

On that RTL's placement with the earlier floorplan, the global route of the placement alone (closure-2's trial
script: three extra rounds, the flow's layers and adjustments, ``-allow_congestion``) overflowed on 1,803
gcell tracks, 1,038 of them in the spine at the frame store's east bank. The cells were binned by 20 um on
that placement. Every bin of the east strip east of the linker column held 220 to 240 um2 of cells, which is
the placement density of 0.60, while the west strip was 33% full and its north and south corners held almost
nothing. The window rows' registers that found no room east of the linker column lay in the spine's east end
(1,028 of them), and their clocks, enables and data crossed the column's edge to reach the row gates and the
tracker's logic.

The west strip was sized from the ingress writer's and control block's share of the flops (24.1%, 57.8 um).
Those units hold 19% of the placed cell area (4,134 of 21,738 um2 on the placement above), which gives
45.5 um. The strip is now one M9 strap pitch (10 um) narrower, 47.8 um, so that the linker column and the
station maps keep their places under the M9 straps that their small-macro grids meet. The east strip gains
2,180 um2.

A placement region that held the rows east of the column was tried first. The detailed placer fences every
region, so the rows' own logic, ties and repair buffers failed legalization (DPL-0036 on 1,794 cells). With the
region kept for global placement only, the legalized wire length rose from 1.28 to 1.75 million um and the
starting setup slack from -612 to -862 ps, and the trial was stopped.

Clock gates are now padded by two sites on each side when legalized. Global placement does not read the
padding, and the row gates still stand 112 to a 10 um square, as without it. Whether the padding lowers the
V5 spacing markers among them is not known until the design is routed.

Results
-------

=============================================  ======================  ======================
Figure                                         Earlier floorplan       This run
=============================================  ======================  ======================
3_1_place time                                 3,203 s (closure-2)     2,564 s
Legalized wire length (um)                     1,280,361               1,239,179
Placed func setup / hold (ps)                  -0.7 / -2.2             +0.1 / -2.1
Placement, trial route overflow                1,803                   73
4_1_chains, trial route overflow               2,423 (closure-2)       1,758
4_cts func setup / hold (ps)                   -41.3 / -8.1            -49.0 / -29.7
4_cts mbist setup (ps)                         -41.3                   -42.3
Scan-input delay cells                         9,574 (closure-2)       9,379
First global route, the flow's stage           1,608 (closure-2)       800
=============================================  ======================  ======================

The earlier floorplan's placement and tree figures on this RTL come from its own build before the change;
rows marked closure-2 come from that run, on the RTL before the reset-entry fix.

The stage stopped on the first route's overflow, as the flow requires::

   M2             1346015        602131           44.73%             2 /  0 / 59
   M4             1451172        573841           39.54%             5 /  0 / 475
   M6             1351067        504750           37.36%             3 /  0 / 250
   Total          8915166       3061699           34.34%            12 /  4 / 800
   [ERROR GRT-0116] Global routing finished with congestion.

Run again as a trial with ``FLOW_GRT_ALLOW_CONGESTION=1`` (2,012 s on 6 threads), the stage's repair (476 buffers
on 245 nets for slew, 497 for hold) and second route left 824 tracks (closure-2's trial: 1,422) on a design of
42,923 um2 (60%)::

   Total          8915180       3062689           34.35%            11 /  2 / 824
   timing: 5_1_grt func setup slow WNS -94.6 ps TNS -10533.8 ps, hold fast WNS -55.5 ps TNS -5967.5 ps
   timing: 5_1_grt shift setup slow WNS 425.7 ps TNS 0.0 ps, hold fast WNS 7.3 ps TNS 0.0 ps

closure-2's trial read func -117.9 ps setup and -88.1 ps hold there.

Stage times were 1,579 s for the tree, 2,228 s for the mbist session and 972 s for the shift session.

.. image:: ../doc/images/congestion-closure3.png

What is left
------------

The map (``make congestion-map``, 337 congested gcells, 392 tracks over in its report) keeps one area. It is
the spine's east end and the bottom of the north east-bank macro, at x 180 to 200 um and y 80 to 160 um, which
holds 205 of the 392. The nets that cross it were traced on the 4_1_chains database. Each net was followed to
the registers within three levels. Weighted by their wire on M2, M4 and M6 there, the largest groups are the
linker's own nets (6,058), the window rows' (3,303), nets that join the linker and the rows (2,634), and the
linker with the window's burst queue (1,229). The linker's logic now makes up most of the crossing, and the
rows still reach into the area. The next trial is the linker's logic between its column and the rows. It was
not run.

Not run
-------

The global routing repair, detailed routing, the ECO and final stages and the sign-off were not run, because
the flow starts detailed routing only from a clean global route.

The func hold of -29.7 ps on the tree stage (closure-2: -8.1 ps) is at the first flop of chain 13, from its
scan-in port. The port's input delay counts from the tree's mean arrival (250.5 ps at FF), while the flop is
clocked at 311.4 ps. The func sessions leave every scan input to the shift session, which times them against
test_clk only, so no session repairs this path in func mode. No fix has been made::

   Startpoint: test_scan_in[13] (input port clocked by clk_core)
   Endpoint: u_ingress.g_expected[10].row[0]$_DFF_P_
    12.4  286.8 v u_ingress.g_expected[10].row[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   311.4  311.4   clock network delay (propagated)
   -29.7   slack (VIOLATED)
