closure-1: clock gates, scan order and the read registers, judged up to global routing
======================================================================================

These trials start from the placement of route-7's netlist (commit cc0589c's flow, rerun on this machine to
``3_place.odb``: 3_1_place 2,185 s and placed setup -57.7 ps after repair on 8 threads) and take one cause each
through the clock tree and, where it got that far, global routing. Every trial ran on 5 to 7 threads beside
other jobs, so its times are not comparable with route-7's.

Chains stitched after the tree (trial A)
----------------------------------------

route-6 and route-7 stitched the chains by location before the tree, and the shift session then put 17,142
delay cells on scan inputs whose capturing flop is clocked later than the launching one. ``flow/scan_stitch.tcl``
now runs after the tree stage and walks the tree: from the root, each node's children are visited nearest
first, and a leaf's flops in a nearest-neighbour order, so that a link's two flops share their clock path down
to one leaf or to neighbouring leaves of one branch. The walk is cut into 16 chains of 1,750 and 1,751 flops
and each chain is matched to its scan ports by its place along the south edge::

   chains: 6576 clock tree nodes above the flops, 1 roots
   chains: chain 2 length 1750 first u_window.g_group\[3\].g_row\[12\].ready$_DFF_P_ ... span 39398 um
   chains: chain 7 length 1750 first u_reader.g_context\[0\].u_context.deq_cell\[0\]$_DFFE_PP_ ... span 3654 um
   chains: lengths 1750 to 1751, order in build/flow/scan_chains.txt

The chains through the window rows are long (27.7 to 39.4 mm of link wire, against 3.6 to 14.0 mm for the
rest), because each row's clock gate drives 25 registers that lie by bit across the whole tracker, so the tree
order there jumps across it.

On these chains the shift session (trial A2, the same tree and chains, the mode sessions of the flow) found
hold at -2.5 ps before its repair, and after buffering the test enables put delay cells on 86 scan inputs in
four rounds, against 17,142 cells on 9,282 inputs in route-6::

   timing: 4_2_cts_mbist shift setup slow WNS 453.4 ps TNS 0.0 ps, hold fast WNS -2.5 ps TNS -2.5 ps
   scan_hold: round 1, 78 scan inputs below 10.0 ps, worst -18.7 ps
   scan_hold: 86 delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin
   [INFO RSZ-0032] Inserted 9 hold buffers.

The shift session's own hold repair then needed 9 buffers at 22 endpoints. After the mode sessions the tree
stage's database read func setup -44.7 ps and hold -3.2 ps (route-7: -49.9 and -8.8 ps), shift +453.2 and
+10.0 ps.

Global routing of trial A2 went the other way. Its first route left 7,734 overflowing tracks (M4 3,662, M6
2,384, M2 1,103, M5 370, M7 195, M3 20), where route-6's first route left 3,616::

   Total          8946046       3460064           38.68%            19 / 12 / 7734
   timing: 5_1_grt_routed func setup slow WNS -163.6 ps TNS -51375.8 ps, hold fast WNS -103.5 ps TNS -3209.6 ps

.. image:: ../doc/images/congestion-closure1.png

The map (``scripts/congestion_map.py`` on trial A2's tree-stage database with the first route's last report,
``5_1_congestion-4.rpt``: 3,601 congested gcells, 5,440 tracks over, worst 8) keeps route-6's hot square in the
spine at the east bank and on M4 and M6 over that bank, and adds a scatter over the window tracker in the
north-east, which route-6's map did not have.

After the stage's repair (411 hold buffers) and second route, 7,527 tracks were left, and func read
-169.7 ps of setup and -116.5 ps of hold on the routes (route-7 at the same point: 3,435 tracks, -122.6 and
-52.4 ps)::

   Total          8946128       3459875           38.67%            18 / 11 / 7527
   timing: 5_1_grt func setup slow WNS -169.7 ps TNS -37071.7 ps, hold fast WNS -116.5 ps TNS -2469.4 ps

The tree order costs wire where the clock gates' registers are scattered: the four chains through the window
rows carry 27.7 to 39.4 mm of link wire each, about 140 mm together, against 3.6 to 14.0 mm for each of the
others, and all of it lies in the window tracker's area. The design had 143,773 cells at global routing,
against route-6's 160,048, so the delay cells that the new order saves did not make up for the wire. The order stays in the flow, because the hold that it removes is real and its wire follows
from the row gates' scatter (review rows R21 and R22), but the overflow is the worse for it until the rows'
gating is fixed. Hold with clock reconvergence pessimism removed is what these sessions report (OpenSTA
removes it by default); the routed hold at the scan inputs has not been measured on these chains.

Clock gates cloned by register cluster (trial B)
------------------------------------------------

Every clock gate placed by the placer sits where its enable and its registers pull it. The window tracker's
256 row gates all stood in the north row's collar channel of bank 2 (x 183 to 189 um, y 162 to 180 um on this
placement), and their registers lie by bit over x 210 to 289 um. ``flow/clock_gates.tcl`` clones each gate
for every cluster of its registers that spans more than a limit and places each gate at the middle of its
own registers:

=====================  ==============  ==================================================================
Limit                  Clones          Result
=====================  ==============  ==================================================================
24 um                  5,533           tree stage stopped: detailed placement failed on 51 window-row
                                       registers after the macro clock buffers (DPL-0036)
60 um                  2,089           tree built; before repair func setup -535.0 ps (TNS -504.9 ns),
                                       hold -96.7 ps at 2,833 endpoints; frame-store macro inputs -96 ps
none (trial A)         0               before repair func setup -159.3 ps (TNS -42.1 ns), hold -65.0 ps;
                                       2,560 hold endpoints, 7,250 hold buffers
=====================  ==============  ==================================================================

The tree builder put all 3,020 gates on the tree it builds for hard sinks (``Clock net "clk" for macros has
3020 sinks``), which it clocks ahead of the registers' tree, so the cloned gates made the skew worse, not
better. The stage is kept as a trial (``FLOW_CTS_FROM=3_3_gates``) and the flow builds its tree on the placed
database. The same split explains why the row gates are clocked about 280 ps ahead of the registers that
drive their enables, and why func hold repair needs thousands of buffers: at 2,560 endpoints the capture is
behind a gate whose branch ends later than the free branch of the launching flop. Neither is fixed.

Two other fixes for the row gates were weighed. Rows that load through enable muxes, with no row gate,
synthesized to 137,259 cells and 37,509 um2 (1,293 um2 more), and the floorplan then needs a core of 330.48 x
220.32 um, a die of 75,210 um2, over the locked 74,000. Rows set out in tiles of 5.4 x 4.1 um with their gate
in the middle, held through the second global placement in the same run as the read registers below, pushed the wake steering out of its place and left
placed setup at -243.8 ps after repair (worst ``u_wake.g_map[2].scan_station``), against -57.7 ps. Neither
was kept.

Read registers in the spine (trial C)
-------------------------------------

On route-7's placement the frame store's read register (``east_data``, 256 flops) lay at x 132 to 189 um,
y 20 to 41 um, and the register after it (``fs_data``) at x 178 to 277 um, y 19 to 42 um: in the south row's
collar channels of banks 4 and 5 and east of them. The north banks' read data then cross the spine at the
east bank to reach them, where route-6's and route-7's global routing overflowed. ``flow/place.tcl`` now sets
each register out in bit order in a band 24 um tall across the middle of the spine after the first global
placement, and holds it there through the second: ``east_data`` from the store's centre to its east bank
(x 134.1 to 208.3 um), ``fs_data`` east of the bank (x 212.3 to 248.3 um). Regions in the placer diverged on
these groups (GPL-0307), so the cells were held by placement status. The placement repaired to -61.7 ps of
setup (route-7's netlist as placed here: -57.7 ps).

A global route of each placement before its MBIST repair (3 extra rounds, the flow's layers and adjustments,
``-allow_congestion``, 3 threads, the same script for both) gave no gain:

======================  ================  ===============  ======================================
Placement               Congested gcells  Overflow (sum)   Overflow in the spine at the east bank
                                                           (x 175 to 215 um, y 86 to 137 um)
======================  ================  ===============  ======================================
as route-7              933               1,170            539
read registers held     914               1,173            628
======================  ================  ===============  ======================================

The nets through the hot gcells were then traced on route-7's placement: 2,662 distinct nets cross the
congested gcells of that square. Of the 400 most frequent, 333 join only unnamed gates. Walking up to four
gates from each of those 400 nets to the nearest registers finds the window rows (255 of them), the reader
contexts (193), the linker's per-queue flags (``g_complete`` 178, ``partial`` 160, ``busy`` 153,
``pending`` 80, ``deq_upper`` and ``deq_lower``), and the window tracker's queue registers (``claim_queue``
126, ``burst_queue`` 121, ``w_queue`` 113, ``rel_queue`` 92). The hot square is where the window tracker's,
the linker's and the reader's 256-entry per-queue state meet their queue selects, not the frame store's read
data. The read registers' placement was taken out of the flow again. A fix must give that logic more room or
split its selects, and has not been tried.
