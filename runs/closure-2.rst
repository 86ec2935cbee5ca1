closure-2: the new RTL placed and routed, and the scan order against the gated rows
===================================================================================

This run takes the RTL with the event receivers served in turn (commit 7a5a05a's design, the flow of commit
77fc13c) from synthesis through the flow on 8 threads, beside trials on 2 to 3 threads. Synthesis, floorplan,
scan replacement and grid were reused from CI's clean run of commit b1ccf41, whose inputs to those stages
are the same (the flow checks their content).

Placement
---------

=====================  ================  =================================================================
Stage                  Time              Result
=====================  ================  =================================================================
3_1_place              3,202 s
3_2_repair_mbist       1,118 s           mbist setup -19.5 ps at SS, hold +4.6 ps at FF
3_place (func)                           setup -21.4 ps (TNS -0.47 ns), hold -2.1 ps
=====================  ================  =================================================================

A global route of the placement before its MBIST repair, with the script of closure-1's trial C (3 extra
rounds, the flow's layers and adjustments, ``-allow_congestion``), left far less overflow than route-7's
netlist did on the same script:

========================================  ================  ===============  ==================================
Placement                                 Congested gcells  Overflow (sum)   In the spine at the east bank
                                                                             (x 175 to 215 um, y 86 to 137 um)
========================================  ================  ===============  ==================================
route-7's netlist (closure-1)             933               1,170            539
this run, ``3_1_place``                   157               169              88
this run's RTL, CI's global placement     141               153              74
========================================  ================  ===============  ==================================

Which change made the difference (the receivers' turn in the window tracker, or the grid of ``runs/ir-1.rst``
with its wider M9 pitch) has not been separated by a trial.

Clock tree options
------------------

On route-7's placement (closure-1's ``3_place.odb``), the tree stage was built three times up to its report
before repair. ``-balance_levels`` gave the same tree as the flow's options. ``-no_insertion_delay`` made it
worse, because the gated registers then lag the free ones by 116 ps on average:

===========================  ===========  ===========  ===========  ==============  ===============  ==============
Options                      Setup (ps)   Hold (ps)    Hold         Clock gates,    Gated flops,     Free flops,
                                                       endpoints    mean (ps)       mean (ps)        mean (ps)
===========================  ===========  ===========  ===========  ==============  ===============  ==============
flow                         -159.3       -65.0        2,252        518.7           611.1            635.0
``-balance_levels``          -159.3       -65.0        2,252        518.7           611.1            635.0
``-no_insertion_delay``      -201.6       -81.1        1,680        421.8           547.2            431.4
===========================  ===========  ===========  ===========  ==============  ===============  ==============

Arrivals are the latest rising arrival at the clock pins over the session's two corners. Neither option was
taken into the flow.

Scan order
----------

A walk of the whole tree (closure-1's trial A2) leaves 86 delay cells at the scan inputs, but follows every
window row's gate across the tracker. The trials below cut route-7's tree (closure-1's ``4_1_cts.odb``) or
this run's tree in other orders and ran the flow's shift session on each, with the test enables freed as the
flow does, so that the gated flops are timed.

===============================================  ========  ===============  ============
Order                                            Tree      Link wire (mm)   Delay cells
===============================================  ========  ===============  ============
whole tree (closure-1, A2)                       route-7   222.7            86
nodes within 20 um whole, the rest by columns    route-7   84.5             9,937
the same, 30 um                                  route-7   93.9             7,500
20 um, latest clock first in each tile           route-7   88.2             8,122
30 um, latest clock first in each tile           route-7   97.2             6,522
tree walk, gates wider than 60 um by columns     this run  96.8             8,202
tree walk, gates wider than 30 um (the flow)     this run  90.6             9,574
===============================================  ========  ===============  ============

Columns are 10 um wide and run south to north and back. A tile is 10 um of a column, and inside it the
items go from the latest clock arrival at FF to the earliest in 20 ps steps.

Every order that links flops of different gates needs thousands of delay cells, and the worst links are
between a gated flop and a free flop beside it. In the shift session of the 30 um trial on route-7's tree
the worst scan input read -187.4 ps at SS, where ``u_window.g_group[3].g_row[17].count[0]`` is clocked at
600.8 ps through its row gate and the free flop after it, ``u_window.w_window_mask[50]``, at 909.1 ps through
two stages of 115.3 ps and 102.7 ps::

   115.27  767.19 ^ clkbuf_4_15_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    38.16  805.35 ^ clkbuf_5_31__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
   102.71  908.06 ^ clkbuf_leaf_121_clk_regs/Y (BUFx12f_ASAP7_75t_L)
   -187.45   slack (VIOLATED)

On this run's tree, the window rows' 6,400 scan flops inside the rows' box (x 178.4 to 327.1 um, y 121.0 to
209.2 um) are clocked at SS from 538.4 to 672.6 ps (mean 598.6 ps), and the other 1,774 flops in the same box
from 555.0 to 693.3 ps (mean 629.2 ps). The skew that the delay cells pay for is the tree's own, about 135 ps
at SS within one area, and an order alone cannot remove it. The flow keeps the tree walk for every compact
branch and takes only the wide gates' flops by column, which keeps the link wire near that of a placement
order.

Clock tree and mode sessions
----------------------------

=====================  ================  =================================================================
Stage                  Time              Result
=====================  ================  =================================================================
4_1_cts                797 s             before repair func -156.7 ps setup, -82.1 ps hold; after
                                         -56.8 ps and +9.9 ps
4_1_chains             22 s              16 chains of 1,750 and 1,751 flops, 90.6 mm of link wire;
                                         17,658 flops of wide gates taken by column
4_2_repair_mbist       3,425 s           mbist -394.3 ps setup before repair, -46.8 ps after; hold +10.1 ps
4_3_repair_shift       930 s             9,574 delay cells on scan inputs in ten rounds (first round 6,565
                                         inputs below 10 ps, worst -43.3 ps), 9 hold buffers; shift
                                         +176.3 ps setup, -8.1 ps hold
=====================  ================  =================================================================

Global routing
--------------

The stage ran as the flow has it and stopped on the first route's overflow (GRT-0116), 1,608 tracks after
its three extra rounds (route-6's first route: 3,616; closure-1's trial A2: 7,734)::

   M4             1453070        578494           39.81%             5 /  1 / 749
   M6             1351015        512636           37.94%             4 /  0 / 542
   Total          8923147       3109446           34.85%            14 /  9 / 1608
   timing: 5_1_grt_routed func setup slow WNS -128.9 ps TNS -24194.0 ps, hold fast WNS -92.4 ps TNS -16122.7 ps

Run again as a trial with ``FLOW_GRT_ALLOW_CONGESTION=1``, the stage's repair (291 buffers for slew, 479 for
hold) and second route left 1,422 tracks (route-7: 3,435) on a design of 43,179 um2 (60% of the core)::

   Total          8923160       3109551           34.85%            15 /  9 / 1422
   timing: 5_1_grt func setup slow WNS -117.9 ps TNS -22201.5 ps, hold fast WNS -88.1 ps TNS -13776.6 ps

.. image:: ../doc/images/congestion-closure2.png

The map (``scripts/congestion_map.py`` on ``4_cts.odb`` with the first route's last report: 637 congested
gcells, 805 tracks over, worst 4) has lost route-7's scatter over the tracker but keeps the east bank: 362
of the 805 tracks lie in closure-1's hot square, and the 20 um bins at x 180 to 220 um, y 80 to 160 um hold
628. The nets named in those gcells are mostly unnamed logic (6,256 of the entries), then the window rows'
gated clocks (1,041), the row gates' enables (160) and the frame store's bank 5 write data and read data.
The 256 row gates stand at x 232.3 to 273.5 um, y 158.8 to 176.0 um, in the tracker, and their rows reach
west to x 178.4 um, so the rows' clocks and enables cross the spine's east end to the registers that spill
out of the tracker. Giving the window rows room east of the bank, or splitting their selects, is the next
trial; it was not run.

Clock skew in the window rows' area
-----------------------------------

The spread of the clock arrivals among the flops in the rows' area (x from 178.4 um, y from 121.0 um) was
read at three points of the tree stage in a trial on this run's placement, in a session with both corners
loaded (so the latest arrival, at SS), and on the saved tree stage at SS alone:

=================================================  =================  =================
Point                                              Row flops (ps)     Other flops (ps)
=================================================  =================  =================
after the tree builder                             517.9 to 582.2     528.6 to 579.1
after the wide leaves are split                    526.0 to 597.0     530.7 to 592.6
after the SRAM clocks are hung and ports balanced  526.2 to 614.1     533.3 to 624.1
``4_1_cts.odb``, after repair, SS alone            538.4 to 672.6     555.0 to 693.3
=================================================  =================  =================

The builder leaves about 65 ps. The leaf split and the SRAM feeds add about 35 ps, and the last row adds as
much again, though part of that step may be the difference between the two sessions, which was not separated.

Clock-pin slew and port registers
---------------------------------

``make clock-report FLOW_REPORT_STAGE=4_cts`` at TT and at SS, each corner alone, on placement parasitics:

======  ================================================  ==============================================
Corner  Clock pins over 60 ps                             Port registers about their mean (1,419)
======  ================================================  ==============================================
TT      2 of 28,968, worst 72.6 ps (frame store's read    -45.2 to +43.7 ps, none beyond 50 ps
        gate), then 71.7 ps (window bitmap gate)
SS      4, worst 78.1 ps                                  -55.8 to +51.8 ps, 60 beyond 50 ps
======  ================================================  ==============================================

route-7 read 62.2 ps at SS (384 of 1,412 beyond 50 ps) and 20 pins over 60 ps at TT on its routed database.
The routed figures of this tree have not been measured.

Not run
-------

Detailed routing, the ECO stage, the final stage and the sign-off were not run, because the flow starts
detailed routing only from a clean global route. Gatesim and the equivalence checks have not run on this
RTL's netlists.
