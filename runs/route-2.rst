route-2: the first whole pass, on place-5's placement
=====================================================

The frozen RTL (commit 02da3e1) taken from placement to the final database, GDS and sign-off. The run starts
from place-5's placement (``3_1_place.odb``, the end of its func session) with the power grid rebuilt to the
four-cut supply stacks of ``flow/pdn.tcl`` (``pdngen -ripup`` and the committed grid definition, in a scratch
session; ``runs/place-6.rst`` gives the reason). Its collar channels are therefore 10 um wide, as in place-5;
the flow now makes them 16 um, and place-6 places the same RTL on that floorplan. Every later stage ran the
committed scripts, one session each, 8 threads, with the commands of ``flow/flow.mk``; the commit of each
script is given with its stage.

Placement and scan
------------------

``flow/repair_mbist.tcl`` (commit fdedbd5), on the rebuilt database::

   place: mbist_slow setup WNS -21.1 ps, hold WNS 16.7 ps
   place: mbist_fast setup WNS 216.5 ps, hold WNS 4.9 ps

``flow/scan_stitch.tcl`` stitched 27,793 scan flops into 16 chains of 1,737 to 1,738 flops.

Clock tree
----------

``flow/cts.tcl`` ran three times. The first two stopped in legalization after hold repair:

=======  ============================================  ==============  =============  ===============
Commit   SRAM clock buffers fed from                   Frame-store     Hold buffers   Result
                                                       input hold at
                                                       FF (worst)
=======  ============================================  ==============  =============  ===============
fdedbd5  the net above the nearest register leaf       not reported    18,870         DPL-0036
e30228f  three levels above the nearest register leaf  -105 ps         14,852         DPL-0036
88cf441  one level above the bank's write gate         +35 ps          see below
=======  ============================================  ==============  =============  ===============

The frame-store macros' write data and row come from registers behind their bank's write gate, whose branch
of the tree is shallower than the ungated leaves, so a macro clocked at the leaves' depth, or even three levels
above it, was clocked after those registers. The macros need 50 ps of input hold. At commit fdedbd5 3,487
endpoints were short, by up to 123 ps after the tree, nearly all of them the frame-store macros' 278 inputs
each; their hold buffers filled the 10 um collar channels and legalization failed. Fed from one level above the
bank's write gate, every frame-store macro's inputs had 35 to 54 ps of hold slack after the tree. The scan
inputs were left to the shift session in all three (``leave_scan_inputs_to_shift``).

The third run's sessions (``flow/clocked.tcl`` lines, placement parasitics, propagated clocks; setup repair on
the worst 10% of the failing endpoints, hold to 10 ps beyond the SDC)::

   timing: 4_1_cts_tree func setup slow WNS -391.3 ps TNS -96156.4 ps, hold fast WNS -83.0 ps TNS -83940.8 ps
   timing: 4_1_cts func setup slow WNS -40.9 ps TNS -3458.6 ps, hold fast WNS 10.0 ps TNS 0.0 ps
   timing: 4_1_cts mbist setup slow WNS -148.8 ps TNS -4454.8 ps, hold fast WNS -87.7 ps TNS -51836.6 ps
   timing: 4_2_cts_mbist mbist setup slow WNS -28.6 ps TNS -473.8 ps, hold fast WNS 10.0 ps TNS 0.0 ps

=============================  ==========  ==========
Session                        cts-1       route-2
=============================  ==========  ==========
func hold endpoints            9,871       2,061
func hold buffers              18,658      1,253
func hold WNS after (ps)       -53.4       +10.0
func setup WNS after (ps)      -368.2      -40.9
mbist hold buffers             not run     44
=============================  ==========  ==========

The func session took 35 minutes, the mbist session 45. With the frame-store macros clocked ahead of their
write registers and the scan inputs left to shift, func hold repair needed 1,253 buffers, against 18,658 in
cts-1; and the read path, which starts at the macro clock, gained the time that the tree had taken from it
(func setup WNS -40.9 ps after repair, against -368.2 ps). The mbist session's worst endpoint before repair was
a frame-store macro's address pin (``u_frame_store.g_bank[2].u_half_hi.u_macro/addr_in[2]``, -148.8 ps): in
mbist mode the address comes from the MBIST controller, and the earlier macro clock takes from that path what
it gives the read path.

The register-to-clock-gate skew is unchanged by this (``report_clock_skew`` after the tree, SS)::

    644.69 source latency u_frame_store.read_valid_d2$_SDFF_PN0_/CLK ^
   -324.44 target latency u_frame_store.u_east_gate.u_icg/CLK ^
    328.47 setup skew

The shift session (``flow/repair_mode.tcl``, commit fdedbd5) freed ``test_scan_en``, ``test_mbist_en`` and
``test_mode`` and buffered their nets (2,754 buffers in 47 nets). Before that its hold was -36.5 ps (TNS
-0.27 ns); after it, the hold repair found 8,213 endpoints below its 10 ps margin, worst -109.9 ps at a scan
input (``u_linker.forward_tails_fields[1]$_DFF_P_/SI``, TNS -51.3 ns), and printed no progress line in the
81 minutes before it was stopped. Why the enables' buffering moved the scan inputs' hold by 73 ps was not
found. The pass went on from the mbist session's database, so the shift mode has no repair session of its
own: its scan-input hold is repaired only by the global-route stage's hold repair, which runs in func with
the scan-input checks in place, and the ``test_mode`` and ``test_clk`` nets are not buffered.

Global routing
--------------

``flow/global_route.tcl`` (commit 073a726) with ``BMU_GRT_ALLOW_CONGESTION=1`` and ``BMU_GRT_ITERATIONS=3``,
on 14 threads. A first start with 30 extra rounds was stopped after nine, at about 2.5 minutes a round, to
bound the stage's time; its report after round 5 gave 2,024 tracks (against 1,742
for the same placement without the tree in the trial of ``runs/place-6.rst``). The second start's routing took
5 minutes and ended with overflow (GRT-0096)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1346439        570979           42.41%             2 /  0 / 54
   M3             1875576        812099           43.30%             0 /  3 / 74
   M4             1446273        550204           38.04%             5 /  0 / 984
   M5             1595597        442983           27.76%             1 /  3 / 71
   M6             1354179        498483           36.81%             5 /  1 / 1493
   M7             1307913        130427            9.97%             1 /  2 / 85
   Total          8925977       3005175           33.67%            14 /  9 / 2761
   [INFO GRT-0018] Total wirelength: 2036363 um

.. image:: ../doc/images/congestion.png

The map (``scripts/congestion_map.py`` on the final congestion report) draws the overflow over the macros,
yellow for one track and red for ten: it lies over the north row's first collar channel and the macro west of
it, over the south row's middle macros (the east half of its second bank and the west half of its third),
and over the window tracker's state macro.

Timing on the global routes, before repair (scan inputs included)::

   timing: 5_1_grt_routed func setup slow WNS -103.5 ps TNS -18935.9 ps, hold fast WNS -100.0 ps TNS -60527.8 ps

After the routing, ``repair_design`` on the global routes found 142 slew and one capacitance violation and
inserted 293 buffers in 142 nets (about 15 minutes); the incremental global route that follows had not ended
70 minutes later, and the run was stopped there.

Not reached or not run
----------------------

- The rest of the global-route stage (hold repair without the scan inputs, the second incremental route),
  detailed routing (``FLOW_DROUTE_END_ITER`` 5 was to be used), fill, the final database, netlists,
  parasitics and GDS.
- The whole sign-off run in every mode and corner, power and IR drop, DRC and LVS, and gate-level simulation
  on the final netlist. The checks that need no layout ran in function-2 (``runs/index.rst``) and pass.
- A shift repair session: the one started did not end (see above), so shift hold and the ``test_mode`` and
  ``test_clk`` slews are unrepaired. The tree stage's timing reports (``flow/clocked_timing.tcl``, all
  checks in place)::

     timing: 4_cts func setup slow WNS -28.6 ps TNS -680.4 ps, hold fast WNS -87.7 ps TNS -51913.9 ps
     timing: 4_cts mbist setup slow WNS -28.6 ps TNS -473.8 ps, hold fast WNS -87.7 ps TNS -51913.9 ps
     timing: 4_cts shift setup slow WNS 479.5 ps TNS 0.0 ps, hold fast WNS -36.5 ps TNS -274.0 ps

  In func and mbist the hold misses are at the scan inputs, which the timer checks with the scan enable held
  low; the sessions that repaired those modes left them out, and their own lines read +10.0 ps.
- ``make signoff`` from a clean checkout, and its wall time: the stages of this pass alone took over five
  hours (below).

Runtimes
--------

==========================  ========  =================================================================
Stage                       Time (s)  Note
==========================  ========  =================================================================
3_2_repair_mbist            403       on the rebuilt grid
3_3_chains                  11
4_1_cts (third run)         2,111     tree, func setup and hold repair; the first two took 33 and 35 min
4_2_repair_mbist            2,705     setup repair most of it
4_3_repair_shift            stopped   81 minutes in hold repair
5_1_grt (second start)      stopped   routing 5 min, ``repair_design`` about 15 min, incremental route
                                      not ended after 70 min
==========================  ========  =================================================================
