route-1: clock tree and routing on the placed database of commit 9e80346
===========================================================================

The stages after placement ran for the first time (``make cts``, ``make groute``, ``make route``, ``make final``,
``make gds``) on the placed database of commit 9e80346, with 8 threads on the 15-core machine while other jobs
ran. The tree session ran with the flow of commit 01ee8c4, the later sessions with that of d1cf32a. The scan chains are not stitched yet (every scan input is tied), so the clock tree starts from
``3_place.odb`` and the shift mode has no shift paths to time.

Placement
---------

The start, from ``flow/timing.tcl`` (placement parasitics, ideal clocks)::

   timing: 3_place func setup slow WNS -333.7 ps TNS -1245578.0 ps, hold fast WNS 4.7 ps TNS 0.0 ps
   timing: 3_place mbist setup slow WNS -333.6 ps TNS -840463.5 ps, hold fast WNS 4.7 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 96.4 ps TNS 0.0 ps, hold fast WNS 21.7 ps TNS 0.0 ps
   Design area 39625 um^2 58% utilization.

Timing is far from met at placement, so none of the stages below can close it. They were run to bring up the
flow to GDS and to see routability, the tree and hold.

Clock tree
----------

``flow/cts.tcl`` moves the clock mux to the middle of the spine under ``clk_core`` (162.54, 109.08 um), takes
the 25 SRAM clock pins off the clock, builds the tree with LVT ``BUFx12f`` buffers and wires estimated on M5,
and then gives each SRAM clock pin a buffer of its own fed from the level above the nearest register leaf. The
tree builder made 3,833 buffers in 1,001 trees: one for the 1,178 clock gates, one for the 5,471 ungated
clusters of registers, and one below each gate. The register tree has 8 buffers from root to leaf.

The tree builder's own choice of dummy load stopped it (CTS-0118 on ``INVx13_ASAP7_75t_SL``), so the tree is
built without dummy loads. The SRAM pins were first hung on the nearest register leaves themselves. In a trial
on a rough placement that left the north frame-store banks 250 ps late, with five macros on one leaf 90 um
away. A buffer for each pin brought the macros to between 15 and 140 ps after the registers (about 600 ps
at SS there).

Skew as the timer reports it (worst pair, clock gates included)::

   func_slow   630.79 source latency u_window.w_inflight[6]$_DFFE_PP_/CLK ^
              -348.68 target latency u_window.g_group[1].g_row[26].u_gate.u_icg/CLK ^
               290.50 setup skew
   func_fast   205.69 setup skew

The skew is between the registers and the clock gates that feed them, so the clock-gating checks lose about
280 ps at SS. The worst setup endpoint after the tree is such a check
(``u_window.g_group[3].g_row[28].u_gate.u_icg/ENA``).

Functional repair (session 1, setup on the worst 10% of the failing endpoints, hold with a 10 ps margin)::

   timing: 4_1_cts_tree func setup slow WNS -419.5 ps TNS -1951844.3 ps, hold fast WNS -72.1 ps TNS -48920.3 ps
   timing: 4_1_cts func setup slow WNS -364.0 ps TNS -1107603.7 ps, hold fast WNS 8.4 ps TNS 0.0 ps
   [INFO RSZ-0032] Inserted 9795 hold buffers.

Hold repair put in 9,795 buffers (1.7% of the area). The worst hold endpoints were the north banks' write
data (``u_frame_store.g_bank[0].u_half_hi.u_macro/wd_in[73]``, -76.3 ps).

The first mbist session read the SDC before its scenes existed. The port budgets then counted from the ideal
clock, and every input port showed about -271 ps of hold::

   timing: 4_1_cts mbist setup slow WNS -382.8 ps TNS -725349.7 ps, hold fast WNS -271.5 ps TNS -412923.8 ps

The repair sessions and timing reports now read the SDC again once the scenes exist, as ``flow/cts.tcl`` did.
The same database then reads::

   timing: 4_1_cts mbist setup slow WNS -368.3 ps TNS -708647.2 ps, hold fast WNS 3.5 ps TNS 0.0 ps

The mbist session (setup on 10% of 7,149 failing endpoints, then hold) and the shift session, which frees
``test_scan_en`` and ``test_mbist_en`` so that their nets are buffered::

   timing: 4_2_cts_mbist mbist setup slow WNS -361.7 ps TNS -684685.2 ps, hold fast WNS 10.0 ps TNS 0.0 ps
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO RSZ-0038] Inserted 123 buffers in 22 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   timing: 4_cts shift setup slow WNS 110.5 ps TNS 0.0 ps, hold fast WNS 10.0 ps TNS 0.0 ps

The shift line is with both enables free. Each mode on the tree stage's database, with the committed SDCs
(``flow/clocked_timing.tcl``, placement parasitics)::

   timing: 4_cts func setup slow WNS -361.7 ps TNS -1091241.1 ps, hold fast WNS 10.0 ps TNS 0.0 ps
   timing: 4_cts mbist setup slow WNS -361.7 ps TNS -685021.7 ps, hold fast WNS 10.0 ps TNS 0.0 ps
   timing: 4_cts shift setup slow WNS 110.5 ps TNS 0.0 ps, hold fast WNS 10.3 ps TNS 0.0 ps

Sixteen pins break the 320 ps slew limit in every mode, nearly all on the ``test_mode`` and ``test_clk`` nets,
which now run about 100 um from their south-edge pins to the clock mux in the spine::

   u_clock_mux.u_mux/B2                  320.00  514.38 -194.38 (VIOLATED)
   u_clock_mux.u_mux/B1                  320.00  419.15  -99.15 (VIOLATED)
   test_mode                             320.00  337.41  -17.41 (VIOLATED)

No session repairs them: ``test_mode`` is held by case analysis in every mode, and the ``test_clk`` branch is a
clock net that the tree (built in func) does not cover. Three window registers miss the limit by under 1 ps.

Global routing
--------------

``make groute`` routes with the placement stage's adjustments (0.25 on M2 to M6, none on M7, whose reserved
tracks are blockages) and fails on any overflow left after 30 rounds. The router reports the capacity that
is left::

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1792288       1288707          28.10%
   M3         Vertical      2401601       1781923          25.80%
   M4         Horizontal    1848410       1376972          25.51%
   M5         Vertical      2088337       1522945          27.07%
   M6         Horizontal    1906792       1284938          32.61%
   M7         Vertical      1253931       1253931          0.00%

The first pass left overflow, and the router started its extra rounds (GRT-0101), each taking two to four
minutes. Its report after the fifth round (``build/flow/reports/5_1_congestion-5.rpt``) lists 5,849 congested
cells with a total overflow of 11,339 tracks, 10,383 of them horizontal, and at most 10 in one cell::

   violation type: Horizontal congestion
   	comment: capacity:6 usage:7 overflow:1
   	bbox = (189.8100, 76.9500) - (190.3800, 77.5200) on Layer -

The picture of this report (``make congestion-map``, ``scripts/congestion_map.py``; in the repository as
``doc/images/congestion.png`` up to commit d692e87, which now holds route-2's map) draws it over the macros,
yellow for one track of overflow and red for ten. Of the overflow, 62% lies at x = 60 to 100 um and y = 140 to
200 um, over the west macro of the north row's first bank and in that bank's collar channel, where
the write lanes from the west strip enter the frame store. Over a macro only M6 runs east and west, so the
lanes and the collar's horizontal nets share a third of the horizontal layers there. The short marks at the
same places on every macro are the M5 to M8 supply stacks, which take M6 and M7 tracks. The next largest
groups, about 10% each, run along the east side of the north row's third bank and the linker column.

This is a floorplan and placement matter (more horizontal room at the west end of the north row, or the
write lanes spread over both rows), which the routing stage cannot repair. The router had not ended when
this record was written. After the tenth round its report listed 4,567 cells and 8,130 tracks of overflow
(7,059 horizontal), 67% of it in the same place. Whether the overflow reaches zero within the 30 rounds is not
known. If it does not, the router stops with an error, and ``make route``, ``make final`` and ``make gds`` do
not run.

In a trial on a rough placement without timing repair the router was stopped after six rounds. A separate
``pin_access`` step before global routing was dropped, because it had not ended after 8 minutes on 4 threads
and the detailed router computes pin access again anyway.

Not run or not known yet
------------------------

- Global routing's result: the run was stopped in its eleventh extra round, which had not ended after an
  hour, so the last figure is 8,130 overflowing tracks after round 10. Detailed routing, fill, the final
  database, netlists, parasitics and GDS were not reached.
- The GUI's heat map (``scripts/congestion_image.tcl``), which needs a routed database, and the layout
  picture ``doc/images/routed.png`` (``scripts/layout_image.py``, from the GDS).
- The ``test_mode`` and ``test_clk`` slew misses above.
- ``signoff run`` on the final database.
- Scan chains in this run; cts-1 built the tree on the stitched database (``runs/cts-1.rst``).

Runtimes and memory
-------------------

==========================  ========  ==========================================
Step                        Time (s)  Note
==========================  ========  ==========================================
4_1_cts                     1,962     tree about 10 minutes, setup repair 14, hold 8
4_2_repair_mbist            1,330     setup repair most of it
4_3_repair_shift            390
4_cts timing (three modes)  240       side by side, 2 threads each, from the log times
5_1_grt                     stopped   round 11 had not ended after an hour; 4.3 GB peak
==========================  ========  ==========================================
