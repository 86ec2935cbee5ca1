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

Detailed routing started after the stage on 12 threads (peak 29 GB in round 0) and was stopped in its third
round, 43 minutes in, so that the machine was free for the landing checks::

   [INFO DRT-0199]   Number of violations = 85848.
   [INFO DRT-0199]   Number of violations = 20220.

(closure-5 from its clean global route: 79,554 after round 0). A shift timing session on the global routes
that reports the scan enable's hold paths had not printed after 40 minutes and was stopped too. The scan
enable's hold on the global routes is therefore bounded only by the shift mode's worst hold, -159.4 ps, whose
path runs between two window-row flops.

Not run on this RTL: the end of detailed routing, the ECO stage, the final stage, the GDS and the whole
sign-off, so no sign-off figure comes from it; ``gatesim``'s final-netlist part, ``equiv`` and ``rtl``, which
need the final netlist. The ECO stage repairs func only, so the scan enable's routed hold in shift would not
be repaired after routing.

CI's checks were run on this content before landing, on the legalized global placement of the same build:
``make lint`` passes, the floorplan check meets every target (utilization 53.1% against 53%), the function
group (lock, design, bench, coverage, mutants, placement, goals) passes with die 73,765 um2 and aspect 1.50,
and the early run passes sdc (33 of 33), constrained and exceptions.
