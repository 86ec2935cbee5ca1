repair-4: the free count behind an early ``tlast`` across the ring's wrap, and one layout of every mend
=======================================================================================================

A fourth check of the block's ports, after repair-3, found that the MPDU right behind one whose ``tlast``
came early was judged against a free count 128 cells wrong when the ingress's cell ring had wrapped between
its commit and fill pointers (review row R38). The lanes that keep their beats (R35) and the burst-end turn
(R36) were mended in the RTL by repair-3 but never laid out. This run mends R38 and lays the RTL of all three
out once from synthesis. R37 (the store idling while the links change short bursts) is not mended.

The repair
----------

On an abort the ingress loads ``avail``, the cells open to new MPDUs, with the free list's count and the
ring's uncommitted part, ``fill_pointer - commit_pointer``. The line came with R30's repair (commit e02bd4b)
as ``10'(free_cells) + 10'(fill_pointer - commit_pointer)``: the size cast gives the subtraction ten bits, so
the seven-bit pointers were widened before they were subtracted. Once the fill pointer had wrapped past 127
and the commit pointer had not, the difference was 896 too high modulo 1024, that is 128 too low: for the
cycle after the abort, the one in which the header behind is judged and a ``STATUS`` read may be answered,
the free count was 128 too low, and with fewer than 128 cells free it wrapped to a large count that admitted
an MPDU whose cells could not be had. Commit a861bdc takes the difference in seven bits,
``10'(7'(fill_pointer - commit_pointer))``. Every subtraction in ``rtl/`` was read for the same pattern; no
other difference of wrapping pointers is widened before it is taken.

The testbench case
------------------

The ``admission`` run ends with six cases (``tb/bmu_tb_admission_cases.sv``, commit ce5f8c4). From a quiet
store with every station dozing, one-cell MPDUs of station 24, sent and acknowledged, bring the cells stored
since reset to a multiple of 128 (the model counts them), and one-cell MPDUs of 1 to 16 bytes for stations 0
to 23 fill the store, which leaves the ring's commit pointer at the fill count modulo 128. Then, back to
back: a 96-byte MPDU of station 28 whose ``tlast`` comes on its second payload beat, the MPDU under test of
station 31 and a ``STATUS`` read.

=======================================  =========================================  =========================================
Case                                     RTL of commit 361c322                      RTL of commit a861bdc
=======================================  =========================================  =========================================
130 free, 33-cell MPDU                   discarded with reason 1; ``STATUS`` 130    admitted; ``STATUS`` 97
129 free, 33-cell MPDU                   discarded with reason 1 (1)                admitted; ``STATUS`` 96
2 free, 3-cell MPDU                      header taken, ``tready`` low; the read     discarded with reason 1; ``STATUS`` 2
                                         not answered within 1,512 cycles (2)
1 free, 2-cell MPDU                      not reached (1)                            discarded with reason 1; ``STATUS`` 1
130 free, read before the 33-cell MPDU   not reached (1)                            admitted; ``STATUS`` 130
128 free, 33-cell MPDU (control)         not reached (1)                            admitted; ``STATUS`` 95
=======================================  =========================================  =========================================

The same at ``STAGE_DEPTH`` 2, 4 and 8, on quick builds of the ``admission`` run (Verilator at -O0). (1) On
the RTL before, the first wrong verdict leaves the model and the block apart, so the cases after it fail on
that and not on their own input; with the error limit raised on a scratch copy, the 129-free case still
showed reason 1. (2) The cases from the third on, run alone on a scratch copy of the testbench at
``STAGE_DEPTH`` 4; the first of them fails as shown and the rest again only behind it, so whether the read
right behind the discard, alone, fails on the old RTL is not known.

Checks on the RTL
-----------------

``signoff run signoff/bmu.toml -j 4 --only lock,design,bench,coverage,mutants`` on commit 8cc908a (the RTL of
a861bdc with the testbench of this record), beside the layout::

   PASS  bench        16 of 16 items passed, 714 s
   PASS  coverage     8 of 8 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 1208 s
   figures: bench_host_in_gbps=32 bench_link_out_gbps=32 bench_wake_to_tx_cycles=10 bench_mbist_cycles=2568

Coverage is 99.87% of lines and 99.82% of branches (not reached: three eligible write-buffer beats at once,
and both lanes keeping their beats); mutants 28 of 30 and 18 of 20, with survivors 2, 6, 94 and 99, as on
repair-3's RTL. The same groups on commit ce5f8c4 gave the same figures. ``make depths`` on commit 8cc908a:
32.00 GB/s in and out at ``STAGE_DEPTH`` 2, 4 and 8, every case of the workload run passing.

The burst-change case
---------------------

Review row R37 is not mended. The ``wake`` run has a case for it that runs only with ``+burst_changes``
(commit 8cc908a), as the retry wake case runs only with ``+wake_retry_release``, since the block misses it:
twice from reset, one MPDU on each TID of stations 3, 4 and 5, TID by TID, and the three links taking the
wakes of stations 3, 4 and 5 at one edge. A store beat is counted at every second TX beat of an MPDU and at
its last; the middle half of the store beats must leave at one a cycle.

===============  ==============================  ==============================
``STAGE_DEPTH``  100-byte MPDUs (control)        60-byte MPDUs
===============  ==============================  ==============================
2                60 store beats in 61 cycles     36 in 47 (24.5 GB/s)
4                60 in 60                        36 in 47
8                60 in 60                        36 in 47
===============  ==============================  ==============================

Quick builds (Verilator at -O0) of the ``wake`` run on the RTL of a861bdc. The run without the plusarg passes.

The layout
----------

The RTL of commit a861bdc was laid out from synthesis by the flow of commit 2d41842 (``FLOW_BASE`` empty, so
no patch; the final stage reads the detailed routes, with no ECO stage), ``make route final gds
FLOW_THREADS=12``, with the testbench runs, the function checks and a CI run beside it. Stage times::

   1_synth 399 s   2_3_pdn 166 s   3_1_place 2,214 s   3_2_repair_mbist 356 s   4_1_cts 630 s
   4_2_repair_mbist 1,900 s   4_3_repair_shift 832 s   5_1_grt 8,526 s   5_2_route 3,515 s   6_final 119 s

The floorplan is unchanged (core 327.24 x 218.16 um, 53.1% at the floorplan). The flow's timing, on
placement parasitics up to the tree stage and on global-route parasitics in the global-route stage::

   timing: 3_place func setup slow WNS -29.9 ps TNS -329.3 ps, hold fast WNS -2.1 ps TNS -491.5 ps
   timing: 3_place mbist setup slow WNS -17.1 ps TNS -115.4 ps, hold fast WNS 4.5 ps TNS 0.0 ps
   timing: 4_1_cts_tree func setup slow WNS -177.9 ps TNS -26322.7 ps, hold fast WNS -82.6 ps TNS -56655.3 ps
   timing: 4_cts func setup slow WNS -40.1 ps TNS -3070.0 ps, hold fast WNS 1.4 ps TNS 0.0 ps
   timing: 4_cts mbist setup slow WNS -40.1 ps TNS -3075.4 ps, hold fast WNS 1.4 ps TNS 0.0 ps
   timing: 4_cts shift setup slow WNS 462.2 ps TNS 0.0 ps, hold fast WNS 1.4 ps TNS 0.0 ps
   timing: 5_1_grt_routed func setup slow WNS -439.8 ps TNS -70303.2 ps, hold fast WNS -189.0 ps TNS -62749.3 ps
   timing: 5_1_grt func setup slow WNS -528.1 ps TNS -32351.7 ps, hold fast WNS -121.4 ps TNS -22044.2 ps
   timing: 5_1_grt shift setup slow WNS 399.7 ps TNS 0.0 ps, hold fast WNS -121.4 ps TNS -22044.6 ps

Placement and the tree stage read better than repair-1's (-44.6 ps placed). The global-route stage does not:
both routes end with no overflow (the second after 15 of the router's 30 extra rounds, 2,341,080 um), but
after the first route its setup repair (709 slew buffers on 434 nets, then -200.2 to -54.5 ps) does not survive
the hold repair and the second whole route (review row R27; repair-1: -95.1 to -295.1 ps). The scan inputs
took 6,232 delay cells (43 left below the margin). The hold repair ran 95 minutes for 364 buffers, from
-160.2 to -101.1 ps (RSZ-0064, unable to repair within the margin): every buffer it places reroutes its nets
globally, and most of its endpoints lie on setup-critical paths.

The global-route database read in a timing session of its own (``flow/clocked_timing.tcl``, func, global-route
parasitics) shows why. The worst setup path is the write buffer's lane wire, as on repair-1 and repair-2::

   597.8  597.8   clock network delay (propagated)
          685.8 ^ u_frame_store.lane0_slot[5]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
   ...
   38.5  975.0 v hold34633/Y (BUFx2_ASAP7_75t_R)
  102.7 1077.7 v _153938_/Y (OR3x4_ASAP7_75t_R)
   73.5 1151.2 v hold34634/Y (BUFx2_ASAP7_75t_R)
   50.5 1201.7 v wire2089/Y (BUFx16f_ASAP7_75t_R)        84.9 fF
  778.4 1980.2 v _155814_/Y (OA21x2_ASAP7_75t_R)
        1980.3 v u_frame_store.g_bank[2].write_data[68]$_DFF_P_/D
  497.2 1497.2   clock network delay (propagated)
         -528.1   slack (VIOLATED)

Three things add up on it: the lane registers are clocked 100.6 ps after bank 2's write-data registers, a
repeater drives the lane's data over the frame store to three banks' multiplexers (778.4 ps on the far
input, the net of the pending row bmu:electrical), and the hold repair put two delay cells on the path. The
worst hold path at FF runs from a slot register to bank 0's write data, with the capture clock 307.0 ps after
the launch (578.6 against 271.6 ps). The tree stage timed these paths on placement parasitics with the clock
estimated on M5 (hold +1.4 ps); on the routed clock nets the frame store's banks and its slot and lane
registers lie on branches 100 to 300 ps apart. No repair of this was tried in this run.

Detailed routing ran to the router's own end with no violation (85,455, 19,371, 16,544, 514, 16, 3, 3 and 0
after rounds 0 to 7; wire length 1,991,487 um). The final stage's timing on the extracted wires::

   timing: 6_final func setup slow WNS -554.2 ps TNS -57827.6 ps, hold fast WNS -120.1 ps TNS -22061.7 ps
   timing: 6_final mbist setup slow WNS -554.2 ps TNS -60998.3 ps, hold fast WNS -120.1 ps TNS -22061.7 ps
   timing: 6_final shift setup slow WNS 400.4 ps TNS 0.0 ps, hold fast WNS -120.1 ps TNS -22062.0 ps

Setup is worse than repair-1's (-270.9 ps at SS), so the issue's bound on later layouts is not met; hold at FF
is better (-129.8 ps on repair-1).

Sign-off
--------

``signoff run signoff/bmu.toml -j 11 --record --out build/signoff/bmu`` on the final database, started with the
project's own checks, the MBIST fault cases and the scan enable's timing beside it, had not ended when this
record was committed (after 106 minutes it was in its routing check). The checks that had reported:

===========  ========  ==================================================================================
Check        Verdict   Figure or first failure
===========  ========  ==================================================================================
slack        open      45 of 60: setup -554.2 ps at SS in func and mbist (1,047 of 63,614 endpoints in func,
                       55.6 ns in all), worst ``lane0_slot[5]`` to ``g_bank[2].write_data[68]``; -296.8 ps
                       at TT (19 endpoints), -136.6 ps at FF (4); hold -120.1 ps at FF (967 endpoints,
                       22.1 ns), worst ``g_slot[5].data_q[128]`` to ``g_bank[0].write_data[128]``; -61.8 ps
                       at TT and -41.7 ps at SS at window-row scan inputs
electrical   open      1 of 19: 2,986 pins over 320 ps at SS, 293 at TT, 262 at FF in every mode (worst
                       1.65 ns at ``_155215_/A2``); 3 pins over their capacitance limit (``_131132_/Y``,
                       26.34 fF against 23.04 at FF)
drc          open      3 of 5: 837 V5 spacing, 145 V7 enclosure (982; repair-1 981), on 157 of 782 windows
clocks       open      6 of 15: 31 clock pins over 60 ps at TT (worst 121.0 ps, ``u_window.cpl_entry[120]``);
                       port registers up to 88.5 ps from their mean at SS (317 of 1,416), 78.6 at TT, 75.1
                       at FF, worst ``g_link[2].u_event_rx.event_bitmap[38]``
lvs          pass      7 of 7
ir           pass      VDD 1.76% (12.3 mV), VSS 1.85% (12.9 mV), against 3%
others       pass      lock, design, structure, placement, grid, bench (16 of 16), coverage, rtl (6 of 6),
                       crossings, mutants, power (3 of 3), parasitics, corners (14 of 14), macros (27 of 27),
                       sdc (33 of 33), constrained (26 of 26), exceptions (3 of 3)
===========  ========  ==================================================================================

Not reported when this record was committed: gatesim, size, equiv, routing, goals, levels, faults and
record; ``runs/signoff.csv`` still holds repair-2's figures.

Of the issue's bounds on later layouts (repair-1's figures), hold at FF is met (-120.1 against -129.8 ps) and
setup (-554.2 against -270.9 ps), slew pins (2,986 against 2,736) and judged DRC markers (982 against 981)
are not, and nor is clock-pin slew (31 pins up to 121.0 ps against 15 up to 108.9 ps); port skew is met
(88.5 against 89.7 ps). The write buffer's pick and the burst-end turn meet
setup at SS in the sign-off's func SS endpoint list (``timing/func/SS/sta.tsv``): the pick's 24 registers by
97.6 ps at least (repair-2: -199.5 ps), ``end_ahead`` by 328.5 ps, and the tracker's lookup registers
(``l_high``, ``l_low``), which read the turn, by 48.5 ps.

The project's own checks on the final database and netlist, run one by one (``scripts/own_checks.sh`` runs
them with the stage-depth check, which ran as ``make depths`` above): floorplan targets pass
(``scripts/check_layout.py``: SLVT 18,986 of 172,996 cells, 11.0%; 1,727 reserved M7 tracks free); scan
chains pass (16 of 1,886 to 1,887 flops, 30,188 in all); scan shift passes (30,324 bits, none wrong, 1,023
s in Icarus); reset: 12 of 12 control outputs known for 400 cycles. ``scripts/mbist_faults.sh
build/flow/6_final.v``: 19 of 19 cases pass. ``scripts/scan_enable_timing.tcl`` on ``6_final``::

   scan_enable: 6_final flops setup slow WNS 823.1 ps at u_window.g_group[3].g_row[31].count[0]$_DFF_P_/SE, hold fast WNS 23.4 ps at u_ingress.g_expected[147].row[6]$_DFF_P_/SE
   scan_enable: 6_final gates setup slow WNS 1369.7 ps at u_window.g_group[6].g_row[3].u_gate.u_icg/SE, hold fast WNS 164.9 ps at u_ingress.g_expected[146].u_gate.u_icg/SE

CI (``.ci/run``) on clean clones passed: commit 2d41842 (3,227 s with ``CI_CORES=3``, beside the layout) and
commit 8cc908a (2,940 s in its checks, with ``CI_CORES=3``, beside detailed routing).

What stands
-----------

R38, R35 and R36 are mended and laid out. R37 is not mended and has a case that fails, run on request. The
layout misses setup by more than repair-1's and, like every layout before it, is not signed off; the ECO
stage, which could repair the lane wires and the hold on routed wires, was not run (its rerouting has never
finished in a session).

