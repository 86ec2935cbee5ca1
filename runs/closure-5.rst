closure-5: repair on the global routes, the second route, and the first detailed routing from a clean global route
=====================================================================================================================

This run takes the RTL of commit ff032be and the flow of commit 5372dbe from synthesis, in a fresh build, on 8
threads up to global routing and 12 threads for detailed routing. Up to the tree stage every figure equals
closure-4's (same inputs): legalized wire length 1,281,502 um, placed func -4.3 / -2.1 ps, 4_1_cts -51.8 /
+9.9 ps, 4_cts func -66.9 / +1.8 ps, mbist -51.5 ps, shift +415.3 / +10.0 ps. Stage times on this machine:
1_synth 278 s, 3_1_place 1,736 s (closure-4: 3,262 s on another machine), 4_1_cts 392 s, mbist session
1,025 s, shift session 469 s, 5_1_grt 3,934 s.

Checks on the synthesized netlist
---------------------------------

``signoff run signoff/bmu.toml --only size,gatesim -j 4`` on this build's synthesis (the RTL of ff032be, on
which gatesim had not run)::

   PASS  size         2 of 2 items passed, 33 s
           note: the design has 109159 of the 240000 cells planned
   ERROR gatesim      12 of 13 items passed, 296 s
           error final/build: files.odb: there is no file build/flow/6_final.odb

All twelve bench runs pass on the synthesized netlist from three random starts and from all ones; the item
that fails is the final netlist's, which this run did not build.

The tree stage's clock, one corner at a time
--------------------------------------------

``make clock-report FLOW_REPORT_STAGE=4_cts`` at SS, TT and FF (placement parasitics, clock wires on M5)::

   clock_report: func SS, placement estimate: 28968 clock pins, 1 over 60 ps
   clock_report: worst clock-pin slew 74.8 ps at u_linker.u_queues.g_complete[41].u_gate.u_icg/CLK
   clock_report: 1419 port registers, mean arrival 535.3 ps, earliest -46.3, latest +54.4, 113 beyond 50 ps
   clock_report: func TT, placement estimate: 28968 clock pins, 1 over 60 ps
   clock_report: worst clock-pin slew 68.5 ps at u_linker.u_queues.g_complete[41].u_gate.u_icg/CLK
   clock_report: 1419 port registers, mean arrival 394.4 ps, earliest -33.1, latest +41.9, 0 beyond 50 ps
   clock_report: func FF, placement estimate: 28968 clock pins, 1 over 60 ps
   clock_report: 1419 port registers, mean arrival 317.5 ps, earliest -26.0, latest +35.9, 0 beyond 50 ps

The tree stage's worst setup paths, by group
--------------------------------------------

The worst 100 func endpoints at SS on 4_cts (one path each) fall into these groups: the egress's TX data and
keep registers behind ``m_axis_tx2_tready`` (50), the wake steering's station scan and look registers (19),
the linker's tails memory write mask (8), the ingress row gates' enables and head key (9), the CSR FIFO (5) and
the window tracker's lookup results (8). Each of the worst path of four groups was read in full. In each the
launching register is clocked later than the capturing one at SS:

=====================================================  ==========  ==========  =======  ========  =======
Path                                                   Launch      Capture     Skew     Credit    Slack
                                                       clock (ps)  clock (ps)  (ps)     (CRPR)    (ps)
=====================================================  ==========  ==========  =======  ========  =======
``enq_lower[12]`` to the tails memory's write mask     585.2       445.6       139.6    58.6      -66.9
``l_low[8]`` to ``r_distance[11]``                     616.4       495.6       120.8    57.3      -38.9
``claim_queue[17]`` to ``scan_station[0]``             572.8       476.9       95.9     41.6      -29.8
``fill_pointer[3]`` to an ingress row gate's enable    533.1       388.1       145.0    17.3      -14.2
=====================================================  ==========  ==========  =======  ========  =======

So at the tree stage each of these groups loses 96 to 145 ps to the tree's skew (less 17 to 59 ps of
reconvergence credit), more than its miss. The tails memory is clocked three tree levels above its nearest
register leaf (``flow/cts.tcl``), the row gate sits above its gated tree (pending row gate-order), and the
window and wake registers are ungated flops 40 to 50 um apart whose leaves differ by about 100 ps. The tree
builder takes no skew target (``clock_tree_synthesis`` has no such option in this OpenROAD). Where the spread
among ungated flops arises (the builder, the split leaves or the port balancing) was not traced in this run.

Global routing: repair on the routes
------------------------------------

closure-4's stage repaired slew and hold on the first route, routed the whole design again and left setup to
the ECO stage; it ended at -149.8 ps setup and -84.4 ps hold, the hold at scan inputs that no session repaired
on the routes. Commit 5372dbe repairs setup on the first route (capped at 400 iterations, as the tree stage)
and puts delay cells on the scan inputs in func, reading each round's slacks on the routes. With global-route
parasitics every ``insert_buffer`` reroutes its nets at once (``GlobalRouter::updateDirtyRoutes`` under each
insertion, read from a stack of the running session), and a first try's round of 2,780 insertions had not
ended after 36 minutes, so the insertions run on placement estimates and the next round reads the routes again.

The stage's lines (``5_1_grt.log``)::

   timing: 5_1_grt_routed func setup slow WNS -171.2 ps TNS -21156.3 ps, hold fast WNS -74.2 ps TNS -25921.6 ps
   [INFO RSZ-0038] Inserted 437 buffers in 243 nets.
       final |       3 |    1188 |       37 |      0 |    38 |    +0.0% |  -44.199 |   -57434.1 |    -2440.6 |    170 | u_wake.g_map\[2\].scan_station\[2\]$_SDFF_PP1_/D
   groute: scan_hold round 1, 2780 scan inputs below 10.0 ps, worst -74.2 ps
   groute: scan_hold round 9, 0 scan inputs below 10.0 ps, worst 0.0 ps
   groute: 4982 scan-input delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin
   [INFO RSZ-0032] Inserted 1651 hold buffers.
   Total          8916008       3270594           36.68%             0 /  0 /  0
   Design area 43576 um^2 61% utilization.
   timing: 5_1_grt func setup slow WNS -191.9 ps TNS -6863.9 ps, hold fast WNS -79.2 ps TNS -11281.4 ps
   timing: 5_1_grt mbist setup slow WNS -191.9 ps TNS -6983.1 ps, hold fast WNS -79.2 ps TNS -11281.4 ps
   timing: 5_1_grt shift setup slow WNS 432.5 ps TNS 0.0 ps, hold fast WNS -6.5 ps TNS -6.5 ps

Setup repair took the first route from -122.0 ps (after the slew repair) to -44.2 ps, and the hold repair
ended at +10.0 ps, both on the first route's wires. The second route, which routes the whole design again,
ended with no overflow after its rounds, and on its wires func reads -191.9 ps and -79.2 ps. TNS fell against
closure-4 (setup -18.2 to -6.9 ns, hold -18.4 to -11.3 ns), WNS did not.

The worst endpoints after the second route (``5_1_grt_timing_func.log``):

- Setup: the frame store's bank 4 and 5 write data (``write_data[156]`` -191.9 and -186.9 ps), the window
  tracker's ``r_next``, ``r_distance`` and ``r_ctx_distance`` (-107.5 ps), the wake steering's station scan
  (-106.5 ps).
- Hold: window-row scan inputs, links between rows of one group: ``g_group[5].g_row[29].ready`` at 279.4 ps
  to ``g_group[5].g_row[16].ready`` at 420.8 ps at FF (-79.2 ps).

So the repairs hold on the wires they were made on, and the second whole route takes most of them back: the
stage's repair and its second route do not agree on the wires. That the clock nets' new routes are the main part
of it is likely (the worst hold is a link between two rows of one gate group whose clock arrivals differ by
141 ps at FF) but was not measured route against route.

**Trial: an incremental route in place of the second route.** A trial in a worktree on a copy of this run's
tree stage (3 threads, beside the detailed routing) ran the same stage with ``global_route -start_incremental``,
``detailed_placement`` and ``global_route -end_incremental`` in place of the second whole route, as the mode
sessions do on global routes (``flow/repair_mode.tcl``). It repeated the stage's lines up to the repair and
read the repaired design on the first route's wires before the legalization::

   timing: 5_1_grt_repaired func setup slow WNS -44.2 ps TNS -2440.6 ps, hold fast WNS -6.4 ps TNS -7.6 ps

and then stopped in the legalization, inside the incremental route::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The likely cause is the delay cells' nets, which were made on placement estimates and which the router may
not hold; that was not checked. No figure after legalization comes from the trial, and the flow keeps the
second whole route. A post-route repair that routes only the changed nets (``make eco``) is where the repairs
can keep their wires.

Detailed routing
----------------

``make droute FLOW_THREADS=12`` (``flow/detail_route.tcl``, the router's own end condition, no cap) on this
run's clean global route ended with no violation at its round numbered 20 (18 rounds ran; the router skipped 12 to 14), in 3,320 s
for the stage, 49 min 43 s in the router, peak 28.3 GB::

   violations after rounds 0 to 9: 79,554  18,997  15,931  1,060  170  74  43  23  23  1
   after rounds 10, 11 and 15 to 19: 1; after round 20: 0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1909628 um.
   Design area 43576 um^2 61% utilization.

The first round's violations were mostly M2 to M4 end-of-line keep-outs, spacing and shorts in the cell rows;
they fell to 1,060 after round 3. route-6 stopped after five capped rounds with 265 and route-7 with 171,
both on global routes that overflowed.

``signoff run signoff/bmu.toml -D odb=build/flow/5_2_route.odb --only routing,antenna,placement -j 4`` on
this routed database::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   FAIL  routing      6 of 7 items passed, 860 s
           fail pending/*: nothing fails under the pending row bmu:routing: remove the row
   figures: die_area_um2=73765 core_area_um2=71391 cell_area_um2=24102 wire_length_um=1.9096e+06

Every item of the routing check passes (0 of 159,650 signal nets open, 0 rule violations, 0 shorts, no net
above M7 or supply above M9); it fails only on the pending row, which is therefore removed. This is the
database before the ECO stage: the ECO stage's rerouting, the final stage, the GDS and so the drc and lvs
checks have not run on it.

``signoff run signoff/bmu.toml -D odb=build/flow/5_2_route.odb --only slack,clocks,electrical,parasitics,corners
-j 4`` on the same database, with ``signoff``'s own extraction (parasitics 3 of 3, corners 14 of 14 pass)::

   OPEN  electrical   10 of 19 items passed, 1293 s
   OPEN  slack        49 of 60 items passed, 1297 s
         fail setup/func/SS: -0.21723 ns (at least 0), u_frame_store.lane1_slot[3]$_SDFF_PN0_/QN to u_frame_store.g_bank[5].write_data[156]$_DFF_P_/D; 707 of 59256 endpoints miss, by 20.09 ns in all
         fail hold/func/SS: -0.046014 ns (at least 0), u_window.g_group[7].g_row[17].count[4]$_DFF_P_/QN to u_window.g_group[0].g_row[1].count[5]$_DFF_P_/SI; 58 of 59256 endpoints miss, by 0.8026 ns in all
         fail hold/func/TT: -0.073117 ns (at least 0), ... 295 of 59256 endpoints miss, by 4.715 ns in all
         fail hold/func/FF: -0.08981 ns (at least 0), ... 878 of 59256 endpoints miss, by 14.05 ns in all
         fail slew/func/SS: 2925 pins over; worst _150651_/B 0.8508 ns (at most 0.32), _150050_/B 0.8154 ns (at most 0.32)
         fail slew/func/TT: 98 pins over; worst _150651_/B 0.839 ns (at most 0.32)
         fail slew/func/FF: 79 pins over; worst _150651_/B 0.8347 ns (at most 0.32)

mbist reads the same worst setup (705 endpoints) and hold; shift meets setup and reads the same hold at the
same scan input. Before the ECO stage, then: setup -217.2 ps at SS (route-7's final database: -175.5 ps, 1,830
endpoints), hold -89.8 ps at FF at a window-row scan input (route-7: -62.1 ps, 1,039 endpoints), and 2,925
pins over the slew limit at SS (route-7: 1,915). The worst slew is on one net, ``net2072``: a BUFx16f
(``wire2072``) drives three NAND2 inputs whose pins span 95 um from east to west
(x = 67.9 to 163.2 um, y = 50.1 to 53.3 um); why repair left it was not traced. These are the ECO stage's
inputs; it has not run on them.

The clocks check of the same run had not ended 40 minutes after the others when this record was written, and
no figure of it is given here.

Not run
-------

The ECO stage (``make eco``), the final stage, the GDS, the hand-off views and the whole sign-off did not run
on this database; the ECO stage's rerouting needs over 31 GB and about as long as a detailed routing
(``runs/eco-2.rst``).
