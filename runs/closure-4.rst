closure-4: the west strip two M9 pitches narrower, the scan-in ports' func hold, and the router's own rounds
============================================================================================================

This run takes the RTL of commit ff032be (as closure-3) with the floorplan, clock-stage and global-route changes of
this record, from the floorplan through global routing, on 8 threads, beside trial routes on 4 to 8 threads.
Synthesis is reused from closure-3's build, whose inputs are the same.

Causes
------

**The spine's east end.** On closure-3's tree stage the overflow stood at the spine's east end, between the
north and south macros of the frame store's east bank. That database was binned by 20 um and its flops were
counted by unit on each side of the linker column's west edge. 1,193 of the linker's 2,304 complete-count flops
(``u_linker.u_queues.g_complete``) and 252 window-row flops lay in the spine west of that edge, although their
loads and drivers are east of it, in the linker, the readers, the wake steering and the window tracker. 180 of the
rows' clock buffers and 550 scan-input delay cells stood in the 40 by 80 um square around the edge. The east
strip was full at the placement density, and what found no room there spilled west through the spine's mouth,
so each net of those queues crossed it. At the same time the west strip's north and south ends, about 3,700 um2,
held almost no cells (at most 3 um2 in each 20 um bin of its north and south 40 um).

The west strip is now two M9 pitches (20 um) narrower than the flop share, 37.8 um, where closure-3 took one
pitch off. The linker column and the station maps stay under the M9 straps that their local grids meet.

**The scan-in ports in func mode.** The func and mbist sessions left every flop's scan input to the shift
session, which times the scan-in ports against ``test_clk`` only. The ports' func budget counts from the core
clock's mean arrival, so the first flop of a chain clocked later than that mean missed hold in func mode and
no session repaired it (closure-3: -29.7 ps at FF at chain 13's first flop). ``flow/clocked.tcl`` now leaves out
the scan inputs of all flops but the chains' first, which it finds by following each ``test_scan_in`` port
through buffers to an SI pin. It stops the stage when it finds a first flop for some ports but not all; cutting
chain 13's first SI on closure-3's database made it stop with "15 first flops found for 16 scan-in ports".
Before the chains are stitched it finds none and leaves every scan input out, as before.

**The router's rounds.** The flow's global route gave the router three extra rounds. With the tree built they
left 600 tracks (below). A trial with 30 rounds on the same database reached no overflow after 13 rounds in
15 minutes, on routes whose report fell from 129 gcells after five rounds to 16 after ten. The router ends its
rounds once no overflow is left, so the flow now allows 30.

Results
-------

=============================================  ======================  ======================
Figure                                         closure-3               This run
=============================================  ======================  ======================
West strip (um)                                47.79                   37.80
3_1_place time                                 2,564 s                 3,262 s
Legalized wire length (um)                     1,239,179               1,281,502
Placed func setup / hold (ps)                  +0.1 / -2.1             -4.3 / -2.1
Placement, trial route overflow                73                      160
4_1_chains, trial route overflow               1,758                   1,427
4_1_cts time                                   1,579 s                 759 s
4_cts func setup / hold (ps)                   -49.0 / -29.7           -66.9 / +1.8
4_cts mbist setup (ps)                         -42.3                   -51.5
4_cts shift setup / hold (ps)                  +468.0 / +10.1          +415.3 / +10.0
Scan-input delay cells                         9,379                   8,889
First global route, three rounds               800                     600
First global route, the flow's 30 rounds       not run                 0 (12 rounds, 21 min)
=============================================  ======================  ======================

The trial routes (three rounds, ``-allow_congestion``, no SDC, so the clock nets take the signal layers) only
compare databases with each other. The placement's trial rose from 73 to 160 tracks, over the south frame-store
row, while the spine's east end went from 32 report gcells to none; on the tree stage with the chains the trial
fell from 1,758 to 1,427, and its report gcells between the bank's east edge and the linker column's east
edge from 259 to none.

With three rounds the flow's first route stopped on 600 tracks (M4 300, M6 265, M5 23, M7 8, M2 2, M3 2). Its map
keeps no overflow at the spine's east end. What is left lies over the south frame-store row, at the edges of
the east-middle bank's two macros beside their collar channel, where M6 is the only layer that runs east and
west:

.. image:: ../doc/images/congestion-closure4-3rounds.png

878 nets cross that row at x = 130 um (north row 549, spine 610), against about 980 M6 tracks at the flow's
adjustment. The frame store's read path runs along it, from the bank select (AO221 partial sums, 170 nets), the
read and east registers to the link egress in the south-east corner, which the link pins (y = 3.8 to 134.1 um)
pull south; 349 of the nets touch the banks' write registers and collars.

With 30 rounds the first route ends clean::

   M4             1450539        589327           40.63%             0 /  0 /  0
   M6             1351004        487029           36.05%             0 /  0 /  0
   Total          8915974       3239608           36.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2203874 um

The stage's repair then buffered 243 nets for slew (437 buffers, 53 cells resized) and put 1,642 hold buffers
in func mode, and the second route ended clean after 15 rounds in 22 minutes::

   M4             1450539        593431           40.91%             0 /  0 /  0
   M6             1351004        484197           35.84%             0 /  0 /  0
   Total          8915994       3263788           36.61%             0 /  0 /  0
   Design area 43206 um^2 61% utilization.
   timing: 5_1_grt func setup slow WNS -149.8 ps TNS -18184.1 ps, hold fast WNS -84.4 ps TNS -18400.8 ps
   timing: 5_1_grt mbist setup slow WNS -149.8 ps TNS -28550.0 ps, hold fast WNS -84.4 ps TNS -18400.8 ps
   timing: 5_1_grt shift setup slow WNS 392.7 ps TNS 0.0 ps, hold fast WNS -1.8 ps TNS -1.8 ps

The stage took 5,032 s. On the first route, before the stage's repair, func read -171.2 ps
setup and -74.2 ps hold (closure-3's trial, after repair: -94.6 ps and -55.5 ps).

Read off the stage's func report (``5_1_grt_timing_func.log``), and not yet traced further:

- Setup: the worst endpoints are the window tracker's ``r_next`` and ``r_distance`` registers (-149.8 ps), bank
  5's write data (-144.6 ps, the east-middle and east banks' write lanes cross the south row), the wake
  steering's station scan (-132.2 ps) and an ingress row gate's enable (-127.7 ps). The report's setup skew
  example is a window register clocked at 661.9 ps against its completion gate at 363.2 ps (the tree builder's
  gate order, pending row gate-order).
- Hold: the worst are scan inputs in func mode, which the func sessions leave to the shift session
  (``u_frame_store.east_data[106]`` SI, -84.4 ps); the shift session reads -1.8 ps on the same routes.
- Slew: the worst pins are scan-input delay cells' inputs (up to 500 ps against 320 ps), on chain links that
  the stage's repair leaves to the shift session, and gate inputs of the read path up to 855 ps.

Tried and dropped
-----------------

A trial that lowered M6's adjustment to 0.05 over the macros and made up the difference with region adjustments
on the standard-cell areas (three rounds) overflowed on 2,087 tracks, M6 1,085, against 600 without it; the
derated M6 resources rose only from 1,351,004 to 1,437,282. It was not pursued.

Not run
-------

Detailed routing, the ECO and final stages and the sign-off were not run on this global route. The first
detailed routing from a clean global route is the next step; with the stage at -149.8 ps setup, the func-mode
hold of the scan inputs and the slew above, its timing is not yet near closure.

The placement's trial route rose from 73 to 160 tracks over the south row, so the south row's M6 demand (878
nets across the east-middle bank against about 980 tracks) is the tightest place in the floorplan, and more
rounds, not more room, closed it here.
