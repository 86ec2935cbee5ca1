eco-2: post-route repair on route-6's routed database
=====================================================

``flow/eco.tcl`` (commit 96218a9, unchanged since eco-1) ran on a copy of route-6's ``5_2_route.odb`` with the
parasitics that ``flow/extract.tcl`` wrote from it (98 s), in func, with setup repair capped at 400 iterations,
the router's repair rounds at 4 and 4 threads, while route-7's flow ran beside it. The aim was hold at the
window rows' scan inputs, which miss on the routes because their clocks arrive up to 97 ps later than the
tree stage's estimate (``runs/route-6.rst``).

The session's steps::

   timing: 5_2_route func setup slow WNS -181.2 ps TNS -61060.6 ps, hold fast WNS -94.4 ps TNS -19242.6 ps
   eco: 5_2_route func 1769 pins over the slew limit at SS
   eco: repair_design took 69 s (293 s in all)
   scan_hold: 5034 delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin
   eco: hold repair took 115 s (408 s in all)
   eco: setup repair took 725 s (1133 s in all)
   eco: func 6051 cells added, 1331 resized, 0 removed
   eco: 13870 nets touched, 7819 routed wires destroyed
   eco: incremental global route took 476 s (1617 s in all)
   timing: 5_3_eco_repaired func setup slow WNS -103.2 ps TNS -14507.2 ps, hold fast WNS -6.1 ps TNS -14.3 ps
   eco: 5_3_eco_repaired func 139 pins over the slew limit at SS

The timing before repair equals route-6's final report, so the session reads the extracted wires as the
final stage does. The scan inputs took 5,034 delay cells in ten rounds, from 3,040 below the 10 ps margin
(worst -94.4 ps) to none; ``repair_timing`` added 719 hold buffers elsewhere and ``repair_design`` 297
buffers on 217 slew misses. The figures after repair rest on extracted parasitics for the untouched nets and
global-route estimates for the 13,870 changed ones, so they guide and do not sign off.

Detailed routing did not finish. Pin access took 17 minutes; the router then routed the whole design again
from its guides (1,815,341 of them), and its first round reached 90% with 47,233 violations at 31.7 GB, more
than route-6's full detailed routing (27.8 GB). It then stopped with::

   [ERROR DRT-1231] Pin u_window.g_group\[5\].g_row\[16\].row\[10\]$_DFF_P_/SE does not have access point

and the session was stopped, because the other flow's tree stage was left with 2 GB of memory. The pin is a
window-row scan flop's scan enable; the new delay cells are legalized beside their flops in that crowded
area, which is the likely reason the pin lost its access. That was not checked.

What this shows, and what it leaves open:

- On extracted wires the window rows' hold misses are mended with one to ten delay cells per scan input,
  and hold ends at -6.1 ps before rerouting.
- A post-route repair costs a second full detailed routing, in time and in memory (over 31 GB), so it can't
  run beside another flow's routing on this machine, and in ``make signoff`` it adds about an hour.
- DRT-1231 must be handled before the stage can serve: either the changed cells are kept a site away from
  scan flops' pins, or the nets on pins without access have their wires destroyed as well and routing is
  started again. Neither has been tried.
