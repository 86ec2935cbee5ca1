eco-1: post-route repair on route-3's routed database
=====================================================

``flow/eco.tcl`` repairs a routed database on its extracted wires and routes what it changed. This trial ran it
on a copy of route-3's ``5_2_route.odb`` (commit b34f7dc's flow), with the parasitics that
``flow/extract.tcl`` wrote from that database, in func, with setup repair capped at 400 iterations and the
router's repair rounds at 4, on 4 threads. The stage is one session for one mode: with func and mbist in one
session, the second reading of the func SDC stopped on an input delay with a reference pin, and the shift
SDC's port budgets stopped on clk_core's paths in the other scenes. Extraction has a session of its own,
because ``extract_parasitics`` rewrites every wire and drops the router's patches (route-3's database went
from 20.9 to 9.2 million wire entries in a trial).

The session's steps and times::

   eco: libraries and scenes took 144 s (144 s in all)
   eco: parasitics took 192 s (336 s in all)
   timing: 5_2_route func setup slow WNS -241.9 ps TNS -59367.0 ps, hold fast WNS -147.7 ps TNS -18196.4 ps
   eco: 5_2_route func 1904 pins over the slew limit at SS
   eco: repair_design took 116 s (514 s in all)
   eco: hold repair took 299 s (813 s in all)
   eco: setup repair took 598 s (1411 s in all)
   eco: func 6371 cells added, 1563 resized, 0 removed
   eco: 151734 cells locked, 6477 new and resized cells moved to legal sites
   eco: 14777 nets touched, 8406 routed wires destroyed
   eco: incremental global route took 1936 s (3363 s in all)
   timing: 5_3_eco_repaired func setup slow WNS -116.2 ps TNS -16775.4 ps, hold fast WNS -37.4 ps TNS -130.4 ps
   eco: 5_3_eco_repaired func 223 pins over the slew limit at SS

The timing before repair equals route-3's final report on the same parasitics, so the session reads the
extracted wires as the final stage does. ``repair_design`` found 305 slew and 2 capacitance violations (441
buffers, 35 resized cells); the other slew misses were clock pins, which it leaves alone. The scan inputs took
5,496 delay cells in ten rounds from 3,357 below the margin (worst -147.7 ps), leaving 9. The figures after
repair rest on extracted parasitics for the untouched nets and global-route estimates for the 14,777 nets
that changed, so they guide and do not sign off.

A first session, without routing, wrote its database and then stopped on a Tcl error (``return`` outside a
procedure) in the step that skips routing; the committed script ends that step with ``exit``.

The session then placed fill and started detailed routing of the changed nets on 4 threads. It was stopped
after 27 minutes in the router's pin access step, to leave the cores to route-4's detailed routing, so the
router's result, the timing after rerouting and the stage's full run time are not known. The stage needs a
whole run before the final stage reads its database.
