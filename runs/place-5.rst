place-5: placement of the frozen RTL (second burst record per link)
===================================================================

``make place FLOW_THREADS=8`` on the RTL of commit 02da3e1, which adds a second burst record per link in the
window tracker and a waiting start in each reader context, for link output at 32 GB/s. The run was cut short
by the end of the session after the func session of ``flow/place.tcl``; the mbist session and the timing
reports of ``flow/timing.tcl`` had not ended, so its only figures are the repair table's.

Synthesis and floorplan::

   119728 3.61E+04 cells
   Chip area for module '\bmu': 36101.733740
   floorplan: taps 314 um2, core 327.24 x 218.16 um (71391 um2), utilization 51.6%

The func repair (``repair_timing`` table, first and last rows, estimated placement parasitics, ideal clocks)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -452.288 |   -89061.6 |  -144841.7 |   1360 | u_linker.u_next_a.u_macro/wmask_in[62]
    final |      94 |    3082 |      209 |      2 |   135 |    +0.1% |  -32.790 |   -25670.9 |     -328.2 |     22 | u_wake.start_retry_count\[7\]$_DFFE_PP_/D

=================================  ==========  ==========
At the end of the func session     place-4     place-5
=================================  ==========  ==========
func setup WNS (ps)                -38.6       -32.8
Violating endpoints                134         22
=================================  ==========  ==========

The second burst record did not cost placed timing: the func session ends 5.8 ps better than place-4's, with
fewer violating endpoints. The worst endpoint is the wake unit's retry-count select, one of the chains that
place-4's record names as not yet shortened. ``signoff run --early`` on the global placement of this RTL passed
lock, placement, sdc (33 of 33), constrained (26 of 26) and exceptions (3 of 3).
