route-3: the first whole pass, on place-6's placement
=====================================================

The frozen RTL (commit 02da3e1) taken from place-6's placement (16 um collar channels) to the final database,
GDS and the whole sign-off run. The placement, chains and the tree's func session are place-6's
(``runs/place-6.rst``, commit 192b97c). Every later stage ran the committed scripts of commit b34f7dc, one
session each, 8 threads unless a stage says otherwise, with the commands and settings of ``flow/flow.mk``:
``FLOW_SETUP_MAX_ITER`` 400, ``FLOW_GRT_ITERATIONS`` 3, ``FLOW_GRT_ALLOW_CONGESTION`` 1 and
``FLOW_DROUTE_END_ITER`` as given below.

Clock tree
----------

The tree's func session (place-6, 7,653 s) ended at::

   timing: 4_1_cts_tree func setup slow WNS -354.7 ps TNS -38571.0 ps, hold fast WNS -86.0 ps TNS -99360.9 ps
   timing: 4_1_cts func setup slow WNS -69.0 ps TNS -7853.8 ps, hold fast WNS 9.9 ps TNS 0.0 ps

with 34 buffers and 1,485 resized cells from setup repair and 6,229 hold buffers. The register-to-clock-gate
skew after the tree, at SS (``report_clock_skew``)::

    387.23 source latency u_frame_store.read_valid_d2$_SDFF_PN0_/CLK ^
   -179.59 target latency u_frame_store.u_east_gate.u_icg/CLK ^
     30.00 clock uncertainty
    -10.20 CRPR
   --------------
    227.44 setup skew

The mbist session (``flow/repair_mode.tcl``, setup repair capped at 400 iterations, 1,240 s) repaired 47 of
471 failing setup endpoints (30 buffers, 735 resized cells) and inserted 178 hold buffers::

   timing: 4_1_cts mbist setup slow WNS -69.0 ps TNS -8138.4 ps, hold fast WNS -85.1 ps TNS -61254.5 ps
   timing: 4_2_cts_mbist mbist setup slow WNS -24.6 ps TNS -652.5 ps, hold fast WNS 10.0 ps TNS 0.0 ps

Route-2's mbist session, uncapped, took 2,705 s to -28.6 ps.

The shift session (1,093 s) freed the test enables and buffered them (2,739 buffers in 46 nets, 3 more on two
long wires), found no setup violation, then put delay cells in front of the failing scan inputs
(``flow/scan_hold.tcl``), then repaired the other hold endpoints with the scan inputs left out (26 endpoints,
18 buffers)::

   timing: 4_2_cts_mbist shift setup slow WNS 455.6 ps TNS 0.0 ps, hold fast WNS -20.5 ps TNS -98.7 ps
   scan_hold: round 1, 7984 scan inputs below 10.0 ps, worst -98.6 ps
   scan_hold: round 2, 3066 scan inputs below 10.0 ps, worst -72.1 ps
   scan_hold: round 3, 1342 scan inputs below 10.0 ps, worst -60.9 ps
   scan_hold: round 4, 646 scan inputs below 10.0 ps, worst -49.7 ps
   scan_hold: round 5, 385 scan inputs below 10.0 ps, worst -38.5 ps
   scan_hold: round 6, 234 scan inputs below 10.0 ps, worst -27.3 ps
   scan_hold: round 7, 114 scan inputs below 10.0 ps, worst -16.1 ps
   scan_hold: round 8, 17 scan inputs below 10.0 ps, worst -4.9 ps
   scan_hold: round 9, 3 scan inputs below 10.0 ps, worst 6.3 ps
   scan_hold: round 10, 0 scan inputs below 10.0 ps, worst 0.0 ps
   scan_hold: 13791 delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin
   timing: 4_cts shift setup slow WNS 455.6 ps TNS 0.0 ps, hold fast WNS -2.8 ps TNS -3.7 ps

The last line is after legalization, which moved cells by up to 18 um; it is timed with the enables free. The
scan inputs' slack is the worst over the session's two scenes, so a link whose hold is worst at SS, where
the tree's skew is largest, gets its cells too. The 13,791 cells are about half the scan flops: the chains
are stitched by location before the tree is built, so a link often joins branches of different depth. Ordering
each chain by clock branch would need far fewer (open, ``signoff/pending`` row scan-hold).

The tree stage's reports (``flow/clocked_timing.tcl``, every check in place, enables held as in sign-off)::

   timing: 4_cts func setup slow WNS -34.5 ps TNS -725.3 ps, hold fast WNS -2.8 ps TNS -3.7 ps
   timing: 4_cts mbist setup slow WNS -34.5 ps TNS -645.7 ps, hold fast WNS -2.8 ps TNS -3.7 ps
   timing: 4_cts shift setup slow WNS 455.6 ps TNS 0.0 ps, hold fast WNS 10.2 ps TNS 0.0 ps

Global routing
--------------

``flow/global_route.tcl``, three extra rounds, overflow allowed. The first route ended with (GRT-0096)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1345805        598902           44.50%             3 /  0 / 419
   M3             1881720        851807           45.27%             0 /  2 / 13
   M4             1449438        555801           38.35%             5 /  0 / 1945
   M5             1596849        489474           30.65%             1 /  2 / 42
   M6             1354179        543220           40.11%             5 /  0 / 1364
   M7             1307913        144244           11.03%             0 /  2 / 37
   Total          8935904       3183448           35.63%            14 /  6 / 3820
   [INFO GRT-0018] Total wirelength: 2155606 um

That is more than place-6's trial of the same placement without the tree (1,097 after three rounds, 525 after
five). The congestion report puts most of it over the window tracker's state macro in the north-east and
beside it: the nets named most often there are the window rows' clock-gate enables
(``u_window.g_group[].g_row[].u_gate.enable``, 2,779 gcells), the rows' gated clocks and their tree nets
(``row_clk``, ``clknet_*_row_clk``, 4,816), then the frame store's read data (944). The rest lies in a band
from the south row's third bank to the spine between the rows.

Why there. The window tracker's state macro (``u_window.u_state.u_macro``) stands at x = 237 to 246 um, y =
136 to 178 um, with its bitmap macro above it. The 6,656 cells of the window's eight row groups lie at x = 190
to 305 um and y = 127 to 187 um (10th to 90th percentile of each group's cell origins, ``5_1_grt.odb``), on
both sides of the state macro, so every row that has cells on both sides crosses it. Over a macro M4 is
blocked and M6 is the only layer that runs east and west, and the overflow lies on M4 beside the macro and on
M6 over it. Moving the two window macros to the core's east edge, so that the rows lie on one side, or
keeping the rows' cells off one side, was not tried in this pass.

.. image:: ../doc/images/congestion-route3.png

Timing on the first global routes, before repair (every check in place)::

   timing: 5_1_grt_routed func setup slow WNS -167.3 ps TNS -22581.6 ps, hold fast WNS -141.3 ps TNS -13536.4 ps

``repair_design`` found 189 slew and one capacitance violation and inserted 357 buffers. Hold repair, scan
inputs left out, found 804 endpoints, worst -22.4 ps (``u_window.g_group[5].g_row[26].ready$_DFF_P_/D``).
That repair ran single-threaded in the timer's required-time search for about 23 minutes and inserted 857 hold
buffers (worst +10.0 ps after it, scan inputs left out). After legalization (at most 18 um) the whole design
was routed again, with three extra rounds; it ended with more overflow than the first route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1345826        600306           44.61%             3 /  0 / 322
   M3             1881720        853924           45.38%             1 /  1 /  3
   M4             1449438        556923           38.42%             6 /  0 / 2163
   M5             1596849        487570           30.53%             1 /  3 / 54
   M6             1354179        543338           40.12%             5 /  0 / 1738
   M7             1307913        138816           10.61%             1 /  2 / 30
   Total          8935925       3180877           35.60%            17 /  6 / 4310
   [INFO GRT-0018] Total wirelength: 2154662 um
   Design area 43131 um^2 60% utilization.

The stage took 2,648 s: each whole route about 6 minutes with its three rounds, ``repair_design`` a few
minutes, hold repair 23. Its reports (``flow/clocked_timing.tcl``, global-route parasitics, every check in
place)::

   timing: 5_1_grt func setup slow WNS -143.6 ps TNS -17416.4 ps, hold fast WNS -161.3 ps TNS -12038.2 ps
   timing: 5_1_grt mbist setup slow WNS -143.6 ps TNS -16793.5 ps, hold fast WNS -161.3 ps TNS -12038.2 ps
   timing: 5_1_grt shift setup slow WNS 445.3 ps TNS 0.0 ps, hold fast WNS -9.4 ps TNS -34.8 ps

The worst setup path runs from ``u_window.l_low[13]`` through a tree of six buffers (fanout 10 each) and
eleven gates to ``u_window.r_next[11]`` (-143.6 ps; 1,008 ps of data path against a capture clock 115 ps
earlier than the launch). The worst hold endpoints in func and mbist are scan inputs in the window tracker's
rows (``u_window.g_group[5].g_row[26].*/SI``, -161.3 to -117.3 ps), where the rows' gated clocks run through
the overflowing gcells: on the global routes those branches are later than the placement estimate that the
shift session gave delay cells for. In func and mbist these checks count with the scan enable held low. The
shift report's -9.4 ps does not clear them: with the test enable held at 1 in that mode, OpenSTA passes no
clock edge through a clock gate, so the flops behind the rows' gates are not timed there. Sign-off times them.

Detailed routing
----------------

``flow/detail_route.tcl`` places fill and decaps, then routes. A first start with ``BMU_DROUTE_END_ITER=10``
on 12 threads was stopped ten minutes into its first iteration, when that iteration alone was seen to take
about half an hour, to bound the stage; the stage then ran with ``BMU_DROUTE_END_ITER=4`` on 14 threads, the
only job on the machine apart from a ``nice`` sign-off run of the RTL checks (below). The router's rounds:

=========  ==========  ============
Round      Time (min)  Violations
=========  ==========  ============
0          34.0        73,943
1          31.4        17,329
2          23.4        14,995
3          11.3        869
4          3.9         354
=========  ==========  ============

The stage took 1 hour 56 minutes: fill, pin access and track assignment about 11, the rounds 1 hour 44, at a
peak of 28.4 GB.
Every net is routed (``design_is_routed``), 1,858,029 um of wire and 2,053,163 vias; ``check_antennas``
finds nothing, as the technology LEF has no antenna rules. The 354 violations left in
``5_2_route_drc.rpt``: 134 shorts, 99 end-of-line keep-outs, 61 metal spacing, 26 cut spacing, 24 end-of-line
spacing, 10 rechecks; 188 on M6. 309 of them lie at x = 225 to 265 um and y = 125 to 190 um, around the
window tracker's state macro, where global routing overflowed. The counts were still falling by more than half
a round when the cap stopped the router.

Final database and GDS
----------------------

``flow/final.tcl`` (234 s) wrote the database, netlists, DEF and the extracted SPEF (155,930 nets)::

   Design area 43131 um^2 60% utilization.

Wire by layer: M2 284,528 um, M3 505,106, M4 381,472, M5 286,345, M6 320,216, M7 80,101. Its reports, on the
extracted parasitics (``flow/clocked_timing.tcl``)::

   timing: 6_final func setup slow WNS -241.9 ps TNS -59367.0 ps, hold fast WNS -147.7 ps TNS -18196.4 ps
   timing: 6_final mbist setup slow WNS -241.9 ps TNS -56501.7 ps, hold fast WNS -147.7 ps TNS -18196.4 ps
   timing: 6_final shift setup slow WNS 456.4 ps TNS 0.0 ps, hold fast WNS -19.6 ps TNS -119.8 ps

The worst setup endpoints are the window tracker's registers (``u_window.r_row[13]`` -241.9 ps,
``r_next``, ``r_distance``) and the third station map's lookup registers (``u_wake.g_map[2]``, -191.1 ps);
the worst hold endpoints are the window rows' scan inputs. The same report lists 1,905 pins over the 320 ps
slew limit at SS, 1,005 of them in the window tracker (its rows' clock-gate enables and gated clocks, up to
495 ps) and 831 on unnamed repair nets; one output over its capacitance limit by 1.3 fF. The register-to-clock-
gate skew at SS is 367 ps (``u_frame_store.read_valid_d2`` against ``u_frame_store.u_east_gate``).

The GDS was streamed from the DEF with the kit's cell layouts (66 s, the macros empty as
``GDS_ALLOW_EMPTY`` allows; the commands of ``make gds``):

.. image:: ../doc/images/routed.png

The picture is the GDS drawn with the kit's layer colours (``scripts/layout_image.py``).

Sign-off
--------

Every check of ``signoff run signoff/bmu.toml`` but faults (``signoff`` 1.6d, configuration of commit b34f7dc, patience 3)
ran on this pass's final database, netlists and GDS, in ``--only`` groups side by side, each with its own
``--out`` folder: the RTL checks (``lock,design,bench,coverage,mutants,goals``, started during detailed routing
at ``nice`` 19 on 3 cores), then on the final database ``timing`` (the logic, layout and timing checks, 3
cores), ``gatesim`` (3), ``equiv,rtl`` (2), ``power,ir`` (2), and after the GDS ``drc,lvs`` (3).

===========  ========  ==================================================================================
Check        Verdict   Figure or first failure
===========  ========  ==================================================================================
lock         pass
design       pass      14 of 14
bench        pass      12 runs; host_in and link_out 32.00 GB/s, wake_to_tx 10 cycles, MBIST 2,568 cycles
coverage     pass      99.48% of lines, 99.45% of branches
mutants      pass      96.7% (29 of 30), control 70.0% (14 of 20)
goals        pass      4 of 4
size         pass      2 of 2
gatesim      fail      12 of 24: every run passes on the synthesized netlist from three random starts and all
                       ones; every run fails on the final netlist, each log's first error being
                       ``test_scan_out`` toggling in functional mode
equiv        pass      the final netlist equals the synthesized one, 6 of 6
rtl          fail      3 of 6: 1 of 508 outputs (``m_axis_cpl_tdata[41]``), 15,619 of 27,866 registers' next
                       states and 492 of 2,530 macro inputs differ from the RTL as the check reads it;
                       238 RTL registers and 39 netlist registers have no partner
structure    fail      4 of 6: 7 constant outputs and 56 unread inputs not listed (see below)
crossings    fail      2 of 4: the reset synchronizer's three flops had no ``[[crossing]]`` entry, in func
                       and mbist (see below)
frozen       n/a       the configuration freezes nothing
placement    pass      4 of 4
macros       pass      27 of 27
grid         pass      7 of 7
antenna      n/a       the kit has no antenna rules
power, ir    error     the workload fails on the final netlist (``test_scan_out`` in functional mode), so
                       no activity was measured
lvs          fail      6 of 7: 51 shorts (two between a supply and signal nets), where the router left 134
corners      pass      14 of 14
parasitics   pass      3 of 3
slack        fail      49 of 60: setup -241.9 ps at SS in func and mbist (1,586 of 58,800 endpoints in func,
                       ``u_window.l_low[13]`` to ``u_window.r_row[13]``); hold -146.4 ps at SS, -148.8 at TT,
                       -147.7 at FF in func, mbist and shift (1,254 endpoints at FF), all at the window
                       rows' scan inputs
electrical   fail      0 of 19: 1,904 pins over the 320 ps slew limit at SS (worst 495 ps at a window row's
                       clock-gate enable), 96 at TT, 47 at FF; one output 1 fF over its capacitance limit
drc          fail      3 of 9, on 157 of the die's 782 windows: 906 markers in six judged rules (777 V5
                       spacing, 119 V7 enclosure, 4 M6 bends, 2 each of M4 bends, M4 spacing and V4
                       spacing), all at x = 197 to 267 um, y = 129 to 168 um; 80,251 markers in rules that
                       stock blocks break too are not judged (4,956 s)
routing      fail      4 of 29: 346 violations of the technology LEF's rules (115 M6 shorts, 61 metal
                       spacing, 48 M6 end-of-line keep-outs, and 22 more rules), 342 of them at x = 190 to
                       270 um, y = 120 to 190 um, around the window tracker's state macro (5,591 s)
exceptions   pass      3 of 3
sdc          pass      33 of 33
clocks       fail      8 of 15: clock-pin slew at TT up to 473.1 ps against 60 (4,423 of 27,796 clock pins
                       over, worst ``u_window.g_group[5].g_row[26].ready``, a window row behind its clock
                       gate); port registers up to 82.5 ps from the mean arrival at SS against 50 (599 of
                       1,399) and 60.9 ps at TT (355), in func and mbist
constrained  fail      22 of 26: the 16 ``test_scan_in`` inputs and 16 ``test_scan_out`` outputs have no
                       input or output delay in func and mbist
levels       n/a       no macro is a hardened block
record       not run   ``runs/signoff.csv`` has not been written
faults       not run   left out of every group; the configuration lists no ``[[fault]]``
===========  ========  ==================================================================================

clocks, sdc, constrained, exceptions and levels ran after the rest, in one group of their own (``--only``,
3 jobs, 12,273 s, most of it in the sdc and exceptions audits, about 50 minutes per mode). The scan ports now
have the test interface's budget in func and mbist as well. The clock slew and port skew need the tree built
to a 60 ps slew at TT and the port registers balanced, which no pass has done yet.

Rows added after the run. The structure failure named ports that the interface leaves constant or unread:
bits 39, 40 and 42 to 45 and 47 of ``m_axis_cpl_tdata``, reserved in beat 0 and zero in every register's
value, and the events' reserved bits 15 to 12 and 31 to 28 with the host's ``tkeep``. They are now listed under
``[[allow]]`` with their reasons, and the reset synchronizer under ``[[crossing]]`` (scheme reset, func and
mbist). ``signoff run signoff/bmu.toml --only structure,crossings`` with those entries then passed both (7 of 7
and 5 of 5).

The rtl check's cause was not found. The final netlist equals the synthesized one (``equiv``) and every bench
run passes on the synthesized netlist, so the difference lies between the RTL as the check reads it and the
synthesized netlist; the check lists every unproved point in its ``points.txt``, which this record does not
analyse further.

The project's own checks (``scripts/own_checks.sh`` on the final database, 2 threads): layout passed (232 s);
reset-x passed, 12 of 12 control outputs known for 400 cycles; stage-depth passed (32.00 GB/s at
``STAGE_DEPTH`` 2 and 8). scan-chains failed: its walk back from each scan enable pin stopped after 64 buffers,
and route-3's scan enable reaches the flops of chains 4 to 15 through up to 72 (``repair_design``'s trees of
a 27,793-pin net). With the walk raised to 1,024 (commit 0d18a30) the check passes on the same database and
fails on a chain list with two flops of chain 0 swapped. The scan-shift check in that run was spoiled by a
second simulation started in its work folder; run again alone on the same netlist it passed, 16 chains and
27,951 bits compared, none wrong, in 1,274 s.

Runtimes
--------

==========================  ========  =================================================================
Stage                       Time (s)  Note
==========================  ========  =================================================================
4_1_cts                     7,653     place-6's tree and func repair
4_2_repair_mbist            1,240     setup repair capped at 400 iterations
4_3_repair_shift            1,093     enables' buffers, scan-input delay cells, hold repair
5_1_grt                     2,648     two whole routes, ``repair_design``, hold repair (23 minutes)
5_2_route                   6,934     14 threads, five rounds; a first start was stopped after 10 minutes
6_final                     234
GDS                         66
sign-off, RTL checks        2,934     3 cores at ``nice`` 19, beside detailed routing
==========================  ========  =================================================================

