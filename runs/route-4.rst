route-4: the window macros at the north-east corner
===================================================

route-3's global routing overflowed by 4,310 tracks, most of it over the window tracker's state macro, which
stood among the window rows' cells (``runs/route-3.rst``). route-4 moves the window tracker's bitmap and state
macros to the core's north-east corner, pins facing west, and the link pins to the east edge below them
(commit c8e6685, review rows R18 and R19). The netlist is route-3's synthesis of the RTL of commit 02da3e1, and
every stage from the floorplan on ran again with the scripts of commit c8e6685, 8 threads unless a stage says
otherwise. The tree stage's setup repair is now capped at 400 iterations, as the mode sessions' are.

Floorplan and placement
-----------------------

The floorplan keeps route-3's core (327.24 x 218.16 um, 51.5% utilization). The window macros stand at
x = 312.7 to 329.4 um, y = 136.3 to 220.3 um, and the link pins share the east edge from y = 2.0 to 134.1 um
(link 0 at the north). ``make check-gpl`` passes with the floorplan check's new rule for the window macros
(R0, pins west, flush with the east edge), which fails on route-3's placement.

Placement (3,234 s, then 306 s for the mbist repair) met setup in func and mbist on placement parasitics,
where place-6 had ended at -31.7 ps with the same netlist::

   timing: 3_place func setup slow WNS 0.0 ps TNS 0.0 ps, hold fast WNS -8.7 ps TNS -6902.8 ps
   timing: 3_place mbist setup slow WNS 0.0 ps TNS 0.0 ps, hold fast WNS 4.8 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 504.5 ps TNS 0.0 ps, hold fast WNS 22.2 ps TNS 0.0 ps

The setup repair started from -453.8 ps on 1,271 endpoints (place-6: -510.1 ps on 1,472) and ended at -9.8 ps
on 7, before the mbist session's repair. Design area 40,903 um2 (57%).

A trial global route of the func placement (``3_1_place.odb``, a scratch session with the stage's layer
adjustments and three extra rounds, 4 threads) left 1,000 overflowing tracks, against place-6's 1,097 in the
same trial. None of it lies at the window macros any more. Most of what is left lies over the south row's
third bank and at the east end of the spine between the rows, where the frame store's read data leaves for
the east (M4 303, M6 398, M5 173, M2 52, M7 72 tracks).

Clock tree
----------

The tree's func session took 2,008 s (route-3: 7,653 s uncapped)::

   timing: 4_1_cts_tree func setup slow WNS -169.8 ps TNS -66707.0 ps, hold fast WNS -89.1 ps TNS -128660.4 ps
   timing: 4_1_cts func setup slow WNS -43.9 ps TNS -8133.3 ps, hold fast WNS 9.9 ps TNS 0.0 ps

with 2,457 hold buffers (route-3: 6,229).

The mbist session (2,378 s, setup repair capped at 400 iterations) ended at -19.6 ps with 187 hold buffers,
and the shift session (1,022 s) buffered the freed test enables (2,777 buffers in 49 nets) and gave the scan
inputs delay cells::

   timing: 4_2_cts_mbist mbist setup slow WNS -19.6 ps TNS -623.6 ps, hold fast WNS 10.0 ps TNS 0.0 ps
   scan_hold: round 1, 7585 scan inputs below 10.0 ps, worst -90.6 ps
   scan_hold: round 9, 0 scan inputs below 10.0 ps, worst 0.0 ps
   scan_hold: 13547 delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin

The stage's reports, every check in place, on placement parasitics::

   timing: 4_cts func setup slow WNS -48.6 ps TNS -3047.7 ps, hold fast WNS -4.0 ps TNS -5.9 ps
   timing: 4_cts mbist setup slow WNS -44.1 ps TNS -2565.7 ps, hold fast WNS -4.0 ps TNS -5.9 ps
   timing: 4_cts shift setup slow WNS 472.8 ps TNS 0.0 ps, hold fast WNS 9.9 ps TNS 0.0 ps

The scan inputs needed as many delay cells as in route-3 (13,791), so the floorplan change does not touch
that cause. Ordering each chain by clock net was tried in a scratch stitch of place-6's placement and not
adopted: with the flops of each clock net in one run, the chains' wire grew from 48 mm to 258 mm, because a
window row's 27 flops lie up to 221 um apart (the rows' bits are placed by bit, not by row), and the design has
932 clock nets.

Global routing
--------------

The stage's first route, three extra rounds (8 threads)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1344931        594176           44.18%             3 /  0 / 198
   M3             1881193        826920           43.96%             1 /  2 /  8
   M4             1449665        542296           37.41%             5 /  0 / 650
   M5             1596772        430518           26.96%             1 /  2 / 17
   M6             1354179        534062           39.44%             4 /  0 / 1041
   M7             1307913        138186           10.57%             0 /  2 /  8
   Total          8934653       3066158           34.32%            14 /  6 / 1922
   timing: 5_1_grt_routed func setup slow WNS -114.9 ps TNS -11167.7 ps, hold fast WNS -131.0 ps TNS -10114.5 ps

That is half of route-3's 3,820 at the same point, and none of it lies at the window macros. What is left lies
on M6 over the frame store's middle macros (the south row's second and third banks, x = 142 to 176 um, and
the north row's third bank), and on M4 in the spine east of them, where the write lanes and the read data
cross the frame store (review row R10).

``repair_design`` found 156 slew and one capacitance violation (278 buffers), and hold repair, scan inputs
left out, found 353 endpoints (538 buffers; route-3: 804 and 857). After the second whole route the stage
(2,231 s) ended with 1,858 overflowing tracks (M6 959, M4 680, M2 184), against route-3's 4,310::

   timing: 5_1_grt func setup slow WNS -121.3 ps TNS -12179.6 ps, hold fast WNS -69.1 ps TNS -8261.7 ps
   timing: 5_1_grt mbist setup slow WNS -88.5 ps TNS -10733.3 ps, hold fast WNS -69.1 ps TNS -8261.7 ps
   timing: 5_1_grt shift setup slow WNS 453.3 ps TNS 0.0 ps, hold fast WNS -3.7 ps TNS -9.6 ps

The worst setup endpoints are the linker's tails macro's write data (``u_linker.u_tails.u_macro/wdata_in``,
-121.3 ps), and the worst hold endpoints are window rows' scan inputs (-69.1 ps; route-3: -161.3 ps). The
func report lists 177 pins over the slew limit at SS (the frame store's data registers and their loads among
the worst, 415 ps).

.. image:: ../doc/images/congestion.png

The map (``make congestion-map`` on the stage's last report) shows the overflow after the second route, yellow
for one track and red for ten.

Detailed routing
----------------

Detailed routing (``FLOW_DROUTE_END_ITER`` 4, 11 threads, side by side with route-5) started at the same
number of violations as route-3's and fell at the same pace through its first rounds. Violations after each
round, from the router's log:

=====  =======  =======
Round  route-3  route-4
=====  =======  =======
0      73,943   70,754
1      17,329   16,682
2      14,995   13,766
3      869      603
=====  =======  =======

The run had not finished its fifth and last round when this record was written, and route-4's final
database, its extracted timing and its sign-off are not reached. Where the 603 violations lie was not read.
In route-3, 309 of the last 354 lay around the window state macro.
