closure-6: the ECO stage on closure-5's detailed routing, the final database and the whole sign-off
===================================================================================================

This run continues closure-5's build (RTL of commit ff032be, flow of commit 5372dbe up to detailed routing)
from its routed database ``5_2_route.odb`` (0 routing violations), through the ECO stage, the final stage, the
GDS and a whole ``make signoff``. The machine kept closure-5's build folder, so no earlier stage ran again: the
digests of synthesis to detailed routing were unchanged, and ``make`` rebuilt only the ECO stage and what
follows it. The ECO stage and the final stage ran on 14 threads with nothing else running beside them but
the function checks named below.

Extraction with the kit's via resistance
----------------------------------------

``flow/extract.tcl`` and ``flow/final.tcl`` extracted every via at 0 ohm, since the kit's technology LEF gives
the cut layers no resistance and ``extract_parasitics`` reads it from the database. ``flow/via_rc.tcl`` now
reads the kit's ``set_layer_rc -via`` lines (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3) and sets
them on the cut layers before extraction (commit 72dd8d9). With it, the ECO stage's SPEF of ``5_2_route.odb``
is byte for byte the one that ``signoff``'s parasitics step wrote from the same database in closure-5
(``cmp`` differs only in the ``*DATE`` line), and the stage's first timing line equals ``signoff``'s slack
check on that database::

   timing: 5_2_route func setup slow WNS -217.2 ps TNS -17266.0 ps, hold fast WNS -89.8 ps TNS -14049.1 ps
   eco: 5_2_route func 2925 pins over the slew limit at SS

The repair session (``5_3_eco``, 1,215 s)
-----------------------------------------

``flow/eco.tcl`` in func, slacks on the extracted wires (the figures after repair rest on those wires for the
untouched nets and on estimates for the changed ones, so they guide and do not sign off)::

   [INFO RSZ-0038] Inserted 375 buffers in 307 nets.           (repair_design, 68 s)
   scan_hold: 3562 delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin
   [INFO RSZ-0032] Inserted 88 hold buffers.
       final |  0 | 1597 | 0 | 0 | 10 | +0.0% | -101.889 | -65638.9 | -6387.4 | 293 | u_window.r_next\[11\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 1597 instances: 214 up, 0 up match, 0 down, 1383 VT
   eco: 1264 cells changed flavour only and keep their wires
   eco: func 4025 cells added, 232 resized, 0 removed
   eco: 7030 neighbouring cells have their nets rerouted
   eco: 18800 nets touched, 14775 routed wires destroyed
   [WARNING GRT-0115] Global routing finished with congestion.
   timing: 5_3_eco_repaired_repaired func setup slow WNS -101.9 ps TNS -6387.4 ps, hold fast WNS -0.3 ps TNS -0.3 ps
   eco: 5_3_eco_repaired_repaired func 199 pins over the slew limit at SS

The scan inputs took 3,562 delay cells in ten rounds (1,923 below the 10 ps margin at first, worst -89.8 ps,
to none). Setup repair reached its cap of 400 iterations with resizing only: every buffer move failed
(``RSZ-0075 makeBufferedNet failed``, after ``EST-0027 no estimated parasitics``), so the worst endpoint,
``u_window.r_next[11]``, stayed at -101.9 ps. That the buffer moves fail for want of parasitics estimates on
new nets is likely and was not traced.

Two changes came from the stage's first tries in this run:

- **Flavour swaps keep their wires** (commit 6ac15a4). 1,264 of the 1,496 cells that the first try counted as
  resized changed only threshold-voltage flavour. The kit's LEFs of the three flavours of a cell differ only
  in the implant layer of the obstruction (``diff`` of ``NAND2x1`` R against L), so such a cell keeps its
  place, wires and neighbours' wires. The nets touched fell from 23,661 to 18,800 and the neighbours from
  8,179 to 7,030.
- **The incremental global route may end with overflow.** The first try stayed 55 minutes inside
  ``global_route -end_incremental`` (a stack sample showed ``FastRouteCore::mazeRouteMSMD`` under
  ``GlobalRouter::updateDirtyRoutes``) and was stopped. With ``grt::set_allow_congestion 1`` and
  ``-allow_congestion`` the step took 465 s and ended with GRT-0115. The incremental route wrote no congestion
  report, so the overflow left to the detailed router is not known.

Detailed routing of the changed nets (``5_3_eco_route``)
--------------------------------------------------------

The first routing, still in the repair session, stopped in the router's first round::

   [ERROR DRT-1231] Pin u_frame_store.g_slot\[1\].data_q\[200\]$_DFF_P_/SE does not have access point

and the stage's restart on DRT-1231 did not act, because the Tcl error that the router raises carries only
the code, not the pin. The stage now writes the repaired database (``5_3_eco_repaired.odb``) and routes it in
a session of its own (``flow/eco_route.tcl``), which ``flow/eco_route.sh`` starts again with the named cell's
nets unrouted. The flop named is a frame-store slot register with a new scan-input delay cell; its D and SE
nets kept their wires (it abuts no new or resized cell) and its SI net was rerouted. The second session,
started by hand with the same command as ``make`` and the cell named from the start (``BMU_ACCESS_CELLS``),
destroyed its three wires and routed past that point, and then stopped in the router's third round on another
flop's scan enable::

   [ERROR DRT-1231] Pin u_csr.wcpl_ready$_SDFF_PN0_/SE does not have access point

whose nets had all kept their wires (none of its five nets was touched by the repair). The restart script
read the pin's name from the wrong field of that line (fixed in commit 626a0a9), so it
stopped. Each such stop costs a restart of the whole routing (pin access, then the rounds up to the stop).

In both sessions the router's first round routed every net from its guides (70,133 violations after round 0,
as a full routing), as eco-2 had seen, so keeping the untouched nets' wires bought no time. The routing
session now destroys every signal wire and routes the whole design from the guides: the untouched nets'
guides are the global-route stage's, the changed nets' the incremental route's (``flow/eco_route.tcl``).
That session (14 threads, pin access 4 minutes, 141,595 wires destroyed) gave these violation counts after
each round::

   round   0       1       2       3      4      5      6     7     8     9     10    11    12    13    14
           86,888  22,265  18,445  2,877  1,565  1,165  913   808   778   599   468   454   427   300   290

against closure-5's detailed routing from the clean global route (``5_2_route``): 79,554 after round 0,
1,060 after round 3 and 1 from round 9. The changed nets' guides come from an incremental route that ended
with overflow, and the violations fall more slowly; where they stand was not traced.

At the time of this record the session was still routing, after about 100 minutes (rounds 12 to 14 took
about 6 minutes each), so the routed ECO
database, the final stage, the GDS and the sign-off of this run had not been made. Their figures are not in
this record.

The function checks beside it
-----------------------------

``signoff run signoff/bmu.toml --only lock,design,bench,coverage,mutants,size -j 3`` ran beside the repair
session on the same RTL (commit ff032be's, unchanged since)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 503 s
   PASS  coverage     8 of 8 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 1099 s
   figures: bench_host_in_gbps=32 bench_link_out_gbps=32 bench_wake_to_tx_cycles=10 bench_mbist_cycles=2568 synth_cells=1.2163e+05
   SIGNOFF PARTIAL bmu (not signed off): 6 passed

How the stage was run
---------------------

``make eco FLOW_THREADS=14`` ran the extraction and the repair session. Its routing step then failed at once
(the restart script ran the flow's command without ``env``, commit 6abbe12 fixed it), and the routing
sessions above were started by hand with ``flow/eco_route.sh`` and the same command as ``make``. The eco
stage's digest was renewed after each fix of the routing scripts (``make build/flow/eco.digest``), so that
``make`` counts the stage as built from the committed files once its database is written.

What this run shows, and what it leaves open
---------------------------------------------

- The flow's extraction now equals ``signoff``'s, and its timing on ``5_2_route`` equals ``signoff``'s slack
  check (-217.2 ps setup at SS, -89.8 ps hold at FF, 2,925 slew pins at SS).
- On the extracted wires, before rerouting, the ECO stage's repairs reach -101.9 ps setup (TNS -6.4 ns, 293
  endpoints), -0.3 ps hold and 199 slew pins at SS. Setup repair is capped at 400 iterations and made no
  buffer move (RSZ-0075); the worst endpoint is the window tracker's ``r_next``.
- The routing of the repaired database is slower to converge than a routing from a clean global route, and
  with the untouched wires kept the router stopped on DRT-1231 at scan-enable pins of untouched flops. Both
  are open (review rows R25 and R27).
- Open: the routed ECO database, the final stage, the GDS, drc, lvs, ir and the whole ``make signoff`` with
  ``--record`` on it.
