repair-1: repairs at the ports and in the constraints, the planned staging depth, and their layout
==================================================================================================

A check of the block's ports and constraints against the requirements and the interface found four faults in
the RTL, a staging depth below the plan and a scan enable that no mode timed (review rows R28 to R33). This
run repairs them in one RTL and constraint change (commit 667683e, with the floorplan of commit aa1f62f) and
starts its layout from synthesis. Each RTL repair has a testbench case that fails on the RTL before it and
passes after it. The layout figures below are on 12 threads, with the function checks running beside it.

The repairs
-----------

=====  ==========================================  ====================================================  ===========================
Row    Fault                                       Repair                                                Commits
=====  ==========================================  ====================================================  ===========================
R28    The idle scan's pointer kept the stations   ``scan_above <= prefix_or(scan_hot) << 1``: the next  3036f14
       below the one it had looked up, so it       pick is the first awake station above the last one
       always came back to the lowest awake        looked up, else the first of all.
       station with work.
R29    Both kinds of work waited for the release   New work no longer waits: it starts at PH, which a    a50b8b6
       of the TID's acknowledged cells.            release never moves. A retry still waits.
R30    ``avail`` and the station count of the      On an abort ``avail`` is loaded from ``free_cells``   e02bd4b
       header behind an abort still held the       and the ring's uncommitted part, and the header of
       aborted MPDU's cells for one cycle.         the same station takes the count being written.
R31    A bank register took a new beat at most     The register takes a lane's beat in the cycle it      1f19c2d, ce14302
       every third cycle, so three reads of one    writes; a slot is freed once its beat is in a bank
       bank in turn filled the four-beat buffer.   register; the buffer holds six beats.
R32    ``STAGE_DEPTH`` defaulted to 2.             Default 4; ``make depths`` runs 2, 4 and 8.           9b65aa7
R33    Shift mode held ``test_scan_en`` at 1.      No case analysis on it in shift; its 0 to 4.5 ns      4828041
                                                   budget against ``test_clk`` applies.
=====  ==========================================  ====================================================  ===========================

The testbench cases, on the RTL before and after each repair (``STAGE_DEPTH`` 4 unless noted; the cases
fail and pass the same way at 2 and 8):

=====================================================  ==============================================  ========================
Case (run)                                             Before                                          After
=====================================================  ==============================================  ========================
Idle scan, three pairs of links and a map without the  not sent within 100 cycles                      sent 23 cycles after the
TID (``wake``)                                                                                         host's last beat
New work during a release, three pairs of links        first TX beat 246, 85 and 85 cycles after the   8 cycles each
(``wake``)                                             wake
Retry work during a release (``wake``, only with       222 and 77 cycles                               222 and 77 cycles (miss)
``+wake_retry_release``)
MPDU behind an early ``tlast``, five cases             refused with reason 1, and with reason 2 on     admitted in each
(``admission``)                                        the same station
Host at one beat a cycle, three links reading one      ``tready`` low with no completion waiting (1,   10,000 beats in 10,000
bank in turn, 10,000 cycles (``workload``)             1 and 3 refusals at depths 4, 2 and 8)          cycles at 2, 4 and 8
=====================================================  ==============================================  ========================

The retry case is the one repair that could not be made. A retry burst starts at IH, which the release moves
forward two cycles a cell. Offering the retry during the release was built and run: the burst started inside
an acknowledged MPDU (``TX header type 2``) and the egress asserted. Walking from IH to the window start
needs one next-pointer read a cell and must stay ahead of the release, and skip pointers to each MPDU's first
cell need a write a MPDU that the next-pointer ports have no cycle for; both were worked through on paper and
not built. Only a table of each in-flight SN's first cell (64 x 9 bits a TID) would find the cell at once, and
that is a new memory. The interface states the exception, and the pending row wake-retry-release holds it.

The write buffer's size comes from ``scripts/write_buffer_model.py``, a cycle model of the write path (393 s
in Python). Each line gives, for a host and link pattern, the most host stalls in one run and the most slots
held; ``abab`` is the host writing two banks alternately while the links read the same banks in step::

   old 4 exact abab/abab:1996/4 mix/mix:8/4 adv/adv:321/4 abab/adv:1295/4 adv/abab:1179/4
   new 5 exact abab/abab:73/5 mix/mix:0/4 adv/adv:0/4 abab/adv:1/5 adv/abab:1/5
   new 6 exact abab/abab:0/5 mix/mix:0/4 adv/adv:0/4 abab/adv:0/5 adv/abab:0/5
   6 total stalls 0 worst run 0 max occupancy 5

The model is a search over patterns, not a proof that six slots always suffice.

Checks on the repaired RTL
--------------------------

``signoff run signoff/bmu.toml`` in ``--only`` groups on the RTL of commit 667683e::

   PASS  bench        16 of 16 items passed, 129 s
   figures: bench_host_in_gbps=32 bench_link_out_gbps=32 bench_wake_to_tx_cycles=10 bench_mbist_cycles=2568
   PASS  coverage     8 of 8 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 1099 s
   figures: lines 99.91%, branches 99.91%, mutants 93.3% (28 of 30), control 95.0% (19 of 20)
   PASS  size         2 of 2 items passed, 39 s
           note: the design has 115819 of the 240000 cells planned
   ERROR gatesim      12 of 13 items passed, 418 s
           error final/build: files.odb: there is no file build/flow/6_final.odb

Every bench run passes on the synthesized netlist from each start; the final netlist's part could not run,
because no final database exists yet. The mutants check drew one new survivor, number 6, in the write
buffer's bank decode (``rtl/bmu_frame_store.sv`` line 84, ``bank == 3'(b)`` with bit 0 of the constant
inverted); survivors 2 and 99 are those of earlier runs. ``make depths``: 32.00 GB/s in and out at
``STAGE_DEPTH`` 2, 4 and 8. ``make lint`` passes.

Mutant 6 touches only slot 4's bank mask: a bank-3 beat pushed into slot 4 gets no bank and is never written,
and a bank-2 beat gets banks 2 and 3. Slot 4 is used only with five beats in the buffer, which no bench run
reached (at most three slots held in the runs probed). A two-bank stress case at the end of the workload run
takes every cell, frees only class-2 cells, and has the host write banks 2 and 3 alternately while three
links read the same banks in step; it fills five slots, fails with mutant 6 on (``host stream did not
drain``) and passes on the RTL. The case depends on the free list's order after reset. With it (commit
2814e62)::

   PASS  bench        16 of 16 items passed, 356 s
   PASS  coverage     8 of 8 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 1199 s
   figures: lines 100%, branches 100% (99.6% and 99.5% by the design's own bench), mutants 96.7% (29 of 30),
   control 95.0% (19 of 20), rtl_simulation_s=27.856

Floorplan at the planned depth
------------------------------

At ``STAGE_DEPTH`` 4 synthesis gives 18,458 um2 of cells (Yosys: 128,840 cells) and 30,182 flops. The floorplan's
target of 52% then gave a core one 2.16 um step taller and wider, a die of 75,211 um2 against the 74,000 um2
goal, and ``pdn`` stopped::

   [WARNING PSM-0039] Unconnected instance u_wake.g_map\[2\].u_map.u_macro/VDD at location (220.338um, 7.584um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The west strip follows the ingress's and control block's share of the flops, which fell from 22.9% to 22.4%,
and the narrower strip moved the linker column and the station maps off the M9 straps that their local grids
meet. The target is now 53%, which keeps the outline of RTL freeze (core 327.24 x 218.16 um, die 73,765 um2,
53.1% full), and the west strip is rounded to 37.8 um plus whole M9 pitches (commit aa1f62f). ``pdn`` then
passes (``All shapes on net VDD are connected``).

Layout
------

``make droute FLOW_THREADS=12`` from synthesis, on the RTL and flow of commit 667683e (the commits after it
change documents, the testbench and a check script only). Stage times with the function checks and other
simulations beside it: synthesis 344 s, floorplan to supply grid 141 s, placement 1,807 s, tree 339 s, mbist
session 2,080 s, shift session 581 s, global-route stage 6,103 s.

==================  ==================  ==================  ==================  ====================================
Stage               func setup / hold   mbist setup / hold  shift setup / hold  Note
                    (ps)                (ps)                (ps)
==================  ==================  ==================  ==================  ====================================
3_place             -44.6 / -2.0        -44.6 / +4.5        -1,588.5 / -2.0     ideal clocks; ``test_scan_en`` not
                                                                                yet buffered
4_cts               -77.2 / +3.3        -57.2 / +3.3        +448.6 / +3.3       shift session: 2,982 buffers on 53
                                                                                nets, 10,335 scan-input delay cells
5_1_grt, 1st route  -806.3 / -79.3      --                  --                  before the stage's slew repair
5_1_grt             -295.1 / -159.4     -295.1 / -159.4     +430.1 / -159.4     after the second whole route
==================  ==================  ==================  ==================  ====================================

Placed func setup is -44.6 ps (closure-4: -4.3 ps at ``STAGE_DEPTH`` 2). Its worst path runs from a station
map's read port through the wake steering to ``u_window.burst_active[5]``.

With ``test_scan_en`` free, the placed shift timing reads its unbuffered net (the worst path ends at a clock
gate's test enable, ``g_link[2].u_egress.u_skid_gate.u_icg``, with 5.6 ns on the port's net). The shift session
then buffers it, and on the tree stage's database the worst path from ``test_scan_en`` meets setup by
+1,062.2 ps (to ``u_reader.g_context[0].u_context.acked[20]``); on the global routes, +779.2 ps.

Global routing ends with no overflow after both routes (first route 27 min 49 s, second 19 min 37 s)::

   Total          8902762       3400473           38.20%             0 /  0 /  0

The stage's repairs on the first route: 968 slew buffers on 550 nets (setup from -806.3 ps to the repair's
start), setup repair capped at 400 iterations to -95.1 ps (1,260 cells resized, 88 buffers), 5,654
scan-input delay cells in nine rounds (-85.1 ps to none below 10 ps) and 934 hold buffers. After the second
whole route func reads -295.1 ps setup and -159.4 ps hold (closure-5, at ``STAGE_DEPTH`` 2 with the earlier
write buffer: -191.9 and -79.2 ps). The worst setup path is new: from ``u_frame_store.lane0_slot[4]`` through
the lane's slot mux to ``u_frame_store.g_bank[2].write_data[64]``, where one stage after a ``BUFx16f``
repeater takes 654.5 ps on the lane wire across the store, and the capture clock is 88 ps earlier than the
launch. The six-slot buffer puts a six-way mux in front of that wire. The worst hold endpoint is a window row's
flop (``u_window.g_group[3].g_row[5].count[0]``), as in earlier runs (pending row scan-hold). The second whole
route losing the first route's repairs is review row R27.

Detailed routing
----------------

``make droute FLOW_THREADS=12`` in a later session, from the same build (the digests of synthesis to global
routing were unchanged, so only the routing stage ran), with nothing else running: 3,681 s, peak 29.6 GB.
Violations after each of the router's reports::

   85,848   20,220   17,772   886   32   20   18   10   10   0

(closure-5: 79,554 after round 0, 1 from round 9, none at its end in round 20). Wire length 1,984,488 um.

The final database without the ECO stage
----------------------------------------

The ECO stage routes the whole design again from its guides after its repair (closure-6: 290 violations
after 14 rounds and about 100 minutes, not ended), which did not fit the session beside a whole sign-off.
The final stage now takes ``FLOW_FINAL_FROM`` (commit 66aa7ad), and this run read the detailed-routing
stage's database with it::

   make signoff FLOW_FINAL_FROM=5_2_route FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

The final stage took 108 s (design area 44,946 um2, 63% of the core) and the GDS 26 s. The flow's timing on
the extracted wires::

   timing: 6_final func setup slow WNS -270.9 ps TNS -65000.3 ps, hold fast WNS -129.8 ps TNS -35185.2 ps
   timing: 6_final mbist setup slow WNS -270.9 ps TNS -62275.1 ps, hold fast WNS -129.8 ps TNS -35508.9 ps
   timing: 6_final shift setup slow WNS 440.0 ps TNS 0.0 ps, hold fast WNS -129.8 ps TNS -33618.4 ps

The worst setup path now runs from ``u_window.claim_queue[18]`` to ``u_wake.g_map[0].scan_station[3]``, the
idle scan's station pick (a 39 fF load on an ``OR5x1`` takes 145 ps with a 440 ps slew, and the next
``AND4x1`` 180 ps); the lane wire to bank 2 comes next at -262.8 ps. Setup repair is capped at 400 iterations
in every stage.

Sign-off
--------

``signoff run signoff/bmu.toml -j 8 --record`` on that database (5,923 s), with no other flow beside it but
the ECO trial and the scan enable's timing session below::

   SIGNOFF FAIL bmu (not signed off): 21 passed; failed: crossings, ir, lvs, record; open: drc, slack, clocks, electrical

===========  ========  ==================================================================================
Check        Verdict   Figure or first failure
===========  ========  ==================================================================================
slack        open      setup -270.9 ps at SS in func and mbist (1,127 of 63,596 endpoints in func, 65.6 ns
                       in all), -28.6 ps at TT (2 endpoints, the lane to bank 2); hold -95.4 ps at SS,
                       -114.2 at TT, -129.8 at FF in every mode (1,928 endpoints at FF in func), worst at
                       window-row scan inputs; shift setup met
electrical   open      1 of 19: 2,736 pins over 320 ps at SS, 317 at TT, 274 at FF in every mode (worst
                       1.192 ns at ``_156271_/A2``, on ``net2081``: a ``BUFx16f`` repeater driving three
                       ``OA21x2`` inputs spread over 94 x 29 um across the north frame-store row, read
                       from the database); 1 to 2 pins over their capacitance limit (worst 25.89 fF
                       against 23.04)
clocks       open      6 of 15: 15 clock pins over 60 ps at TT (worst 108.9 ps,
                       ``u_window.g_group[5].g_row[24].ready``); port registers up to 89.7 ps from their
                       mean at SS against 50 (711 of 1,416)
drc          open      3 of 5: 834 V5 spacing at about (256.2, 169.4) um, 147 V7 enclosure by M7
lvs          fail      7 of 8: 0 shorts, 0 opens of 167,216 nets, every layout item passes; the eighth item
                       failed only because the pending row ``bmu:lvs`` still stood, with nothing under it
ir           fail      2 of 3: VDD 1.762% (12.3 mV, at a frame-store macro), VSS 1.849% (12.9 mV, at a station
                       map), both within 3%; the third item failed only on the stale pending row ``bmu:ir``
crossings    fail      6 of 7: in shift, 2,290 paths from the host and link ports to test_clk flops had no
                       entry (below)
record       fail      ``runs/signoff.csv`` written by this run; the item failed only on the stale pending
                       row ``bmu:record``
routing      pass      6 of 6
power        pass      209.6 mW on the workload at TT, 100% of 590,389 pins annotated
others       pass      lock, size (115,819 of 240,000 cells), structure, design, equiv (6 of 6), bench (16 of
                       16), coverage, mutants, placement, rtl (6 of 6), gatesim (24 of 24: every run on the
                       synthesized and the final netlist from each start), grid, parasitics, corners, macros,
                       exceptions, sdc (33 of 33), constrained (26 of 26), goals (7 of 7)
===========  ========  ==================================================================================

Figures of the run (``runs/signoff.csv``)::

   bench_host_in_gbps=32 bench_link_out_gbps=32 bench_wake_to_tx_cycles=10 bench_mbist_cycles=2568
   synth_cells=1.2884e+05 die_area_um2=73765 core_area_um2=71391 cell_area_um2=25472 wire_length_um=1.9845e+06
   power_mw=209.57 period_ns=1 setup_slack_ns=-0.27093 hold_slack_ns=-0.12984 timed_endpoints=2.2338e+05
   exceptions=16 excepted_endpoints=3824 max_delays_ns=1 core_aspect=1.5

The supply grid of ir-1 (local grids over the small macros, M9 every 10 um), in the flow since commit
519514f, is routed here for the first time and meets the 3% limit; route-7's grid dropped 15.15%. The rows
``bmu:ir``, ``bmu:lvs`` and ``bmu:record`` were removed from ``signoff/pending``.

The crossings in shift mode are new with repair R33: with ``test_scan_en`` free in shift, a capture cycle
reaches the scan flops' D pins from the host and link ports, which the shift SDC bounds to 1.0 ns without a
hold relation, so the check counts them as asynchronous to ``test_clk``. The 2,290 paths start at 13 ports
(``s_axis_host_tvalid``, ``_tdata``, ``_tlast``, ``m_axis_cpl_tready``, each link's event ``tvalid`` and
``tdata`` and TX ``tready``). ``signoff/bmu.toml`` now lists them in one entry for shift mode, scheme
``other``, on the integration guide's rule that the ports carry no data in shift. The check takes such an
entry on its reason alone and does not verify it.

With the three rows removed and the crossing entry added, ``signoff run signoff/bmu.toml -j 3 --only
crossings,ir,lvs,record --record`` on the same database, in a folder of its own::

   PASS  crossings    8 of 8 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  ir           2 of 2 items passed, 1036 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

The record check cannot judge a run of checks that give no figure; ``runs/signoff.csv`` holds the whole run's
figures. With these, the open checks on this database are slack, clocks, electrical and drc.

The project's own checks (``scripts/own_checks.sh``) after the whole run: layout (every floorplan and M7 item,
SLVT 11.4% of 164,581 standard cells), scan chains (16 chains of 1,886 or 1,887 flops, chains 1, 10 and 15 the
longer), the scan shift simulation of all 16 chains on the final netlist (30,333 bits compared, none wrong,
787 s in Icarus), the four-state reset run (12 control outputs known for 400 cycles) and the stage-depth
workloads at ``STAGE_DEPTH`` 2, 4 and 8 (32.00 GB/s in and out at each, 2,432 s): 5 passed, 0 failed.

``scripts/mbist_faults.sh build/flow/6_final.v`` on the final netlist: 19 of 19 cases pass (no fault, each
macro type faulty in turn, each frame-store macro faulty alone; exactly the expected group fails in each),
about 70 s a case in Icarus, three at a time. With ``--wrong-group`` (every faulty case expecting the next
group) the 18 faulty cases failed, the clean one passed and the script exited 1.

The scan enable on the routed wires
-----------------------------------

``scripts/scan_enable_timing.tcl`` times ``test_scan_en`` in shift mode on ``6_final`` with its SPEF, from the
30,179 scan-flop SE pins and 939 clock-gate SE pins back to the port (a report from the port itself does not
end in OpenSTA, since the port reaches the clock gates' test enables)::

   scan_enable: 6_final flops setup slow WNS 900.5 ps at u_reader.g_context[0].u_context.acked[20]$_DFF_P_/SE,
                hold fast WNS 22.3 ps at u_ingress.g_expected[19].row[3]$_DFF_P_/SE
   scan_enable: 6_final gates setup slow WNS 977.2 ps at u_reader.g_context[0].u_context.u_acked_gate.u_icg/SE,
                hold fast WNS 127.9 ps at u_ingress.g_expected[25].u_gate.u_icg/SE

Both edges of the scan enable meet their checks against ``test_clk`` with its 0 to 4.5 ns budget. The figures
are from the committed script's run on ``6_final``. On the floorplan's database, whose flops are not yet scan
flops, it stops with ``scan_enable: found 0 scan-flop SE pins``. ``signoff``'s slack check in shift
mode covers these endpoints too: shift setup is met and its hold misses are the window-row scan inputs above.

The ECO stage beside the sign-off
---------------------------------

``make eco FLOW_THREADS=6`` ran in a copy of the build (a work tree of commit 66aa7ad) beside the sign-off.
Extraction took 100 s, the repair session 1,477 s on the extracted wires::

   eco: func 9820 cells added, 187 resized, 0 removed
   eco: 1473 cells changed flavour only and keep their wires
   eco: 16788 neighbouring cells have their nets rerouted
   eco: 41211 nets touched, 31391 routed wires destroyed
   timing: 5_3_eco_repaired_repaired func setup slow WNS -139.1 ps TNS -26521.8 ps, hold fast WNS -18.4 ps TNS -134.0 ps
   eco: 5_3_eco_repaired_repaired func 424 pins over the slew limit at SS

(figures on the extracted wires for untouched nets and estimates for changed ones, so they guide and do not
sign off). Its routing session was stopped once so as not to overlap the sign-off's heaviest checks, started
again on 12 threads when only one timing audit was left, and was killed by the kernel for lack of memory in
its first round (28.8 GB, 76,573 violations at 30% of round 0), with the sign-off's last checks beside it.
A third start on 12 threads, beside the own checks only, gave these counts after its first rounds, about 13
minutes a round after 22 minutes of pin access and round 0::

   round   0        1        2
           97,287   25,392   21,113

(closure-6: 86,888, 22,265 and 18,445). At that pace its fourteenth round would have come after the session's
landing time, so it was stopped in round 3 to free the machine for the landing checks. The repaired database
(``5_3_eco_repaired.odb``) is kept in that copy of the build; routing it, the final stage and a sign-off on it
are open, and so is why the routing from the repaired guides converges more slowly than from the
global-route stage's (review rows R25 and R27).

Not run on this RTL: the ECO stage's routing and anything after it.
