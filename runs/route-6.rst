route-6: a pass with the clock tree's wide leaves split
=========================================================

route-6 is the pass of commit 1e7a229 from the scan chains on. Its synthesis, floorplan, placement and chains
were run from commit 59cd483 (the same scripts and inputs up to the chains: the stage digests did not change)
and copied to the pass's build folder. It is the first pass to reach GDS with the register-keeping synthesis
(commit 60d5090; route-5 stopped after global routing), the pins that put each link's TX pins north of its event pins (commit 8930e36) and the scan ports'
budgets in func and mbist (commit 888f4d9). Stages ran on 14 threads on the 15-core machine.

Synthesis to the chains
-----------------------

Synthesis took 261 s: 121,373 cells and 36,183.5 um2 (ORFS's count), as in route-5. The floorplan::

   floorplan: synthesized cells 17400 um2, macros 19188 um2
   floorplan: taps 287 um2, core 327.24 x 218.16 um (71391 um2), utilization 51.7%

Placement took 1,337 s, the mbist repair 642 s::

   timing: 3_place func setup slow WNS -32.4 ps TNS -129.9 ps, hold fast WNS -1.9 ps TNS -374.7 ps
   timing: 3_place mbist setup slow WNS 0.0 ps TNS 0.0 ps, hold fast WNS 4.5 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 474.7 ps TNS 0.0 ps, hold fast WNS 14.0 ps TNS 0.0 ps

The chains (7 s) are 16 of 1,750 or 1,751 flops, 28,004 in all.

Clock tree trial: why the clock pins were slow
----------------------------------------------

route-3's clock check failed on clock-pin slew at TT (473.1 ps against ASAP7's 60 ps). To find the cause
before this pass's tree, the tree alone (``flow/cts.tcl`` up to the tree, no repair) was built on a global
placement of this pass's placement input (``flow/global_place.tcl``, 4 threads), and the new report
``scripts/clock_report.tcl`` read every register's and clock gate's clock pin at TT on placement parasitics
(clock wires on M5, as the tree stage estimates them).

====================================================  =======  ==========  ========  ==========  ========
Tree (all on the same global placement)               Leaf     Pins over   Worst     Pins over   Worst
                                                      splits   60 ps, TT   TT (ps)   60 ps, SS   SS (ps)
====================================================  =======  ==========  ========  ==========  ========
as committed at 59cd483 (4,105 tree buffers)          0        1,688       125.2     4,698       not read
``-balance_levels`` (1)                               0        not run     not run   not run     not run
the same, characterization max slew 60 (1)            0        not run     not run   not run     not run
sink clusters of 12 within 25 um (4,413 buffers)      0        1,688       125.2     not run     not run
sink clusters of 10 within 20 um (4,649 buffers)      0        1,690       233.1     not run     not run
leaves split above 80 um                              975      0           54.6      not run     not run
leaves split above 70 um (this pass)                  1,301    0           54.6      0           59.8
leaves split above 50 um                              2,142    0           54.6      not run     not run
====================================================  =======  ==========  ========  ==========  ========

Every pin over 60 ps lay below a window row's gated clock (``u_window.g_group[*].g_row[*].row_clk``). The tree
builder gives each row's 27 registers two leaves of up to 16 sinks, and stops its H-tree there however far
apart they lie: the row leaves spanned 100 to 157 um (half perimeter of their sinks' box), because each of a
row's registers is placed beside the lookup logic that reads it. Every other leaf stayed under 47 ps at up to
116 um. The clustering options of ``clock_tree_synthesis`` did not change the row trees, which are built by
the H-tree alone. ``flow/clock_leaves.tcl`` now splits every leaf wider than 70 um in two across its longer
side, the new half on a buffer of the leaf's type fed from the leaf buffer's own input net, so both halves
keep the leaf's depth. With 70 um, 19 pins lay between 40 and 60 ps and none above; with 80 um, 23.

The worst pin of the split trees, 54.6 ps at TT, is a clock gate's (``u_ingress.g_limit[11].u_gate.u_icg``)
66 um from the leaf buffer that also drives a balancing buffer; such mixed leaves are not split. Routed, the
worst clock pin was another: a window completion register at 119.9 ps (see Sign-off). Letting clock gates count as a leaf's sinks split four more leaves
and left that pin as it was, so the script keeps them out.

On the committed tree the port registers' clock arrivals lay from -48.0 to +37.3 ps about their mean at SS
and from -38.5 to +30.4 ps at TT; on the tree split at 70 um, from -45.1 to +37.0 ps at SS and from -36.8
to +30.2 ps at TT. The report's 1,408 port registers hold five clock gates (the ingress's and the egress
skid buffers' input gates), which are clocked ahead of their gated trees by design and lie up to 190.6 ps
early at SS; the 1,403 registers are within the 50 ps that sign-off allows, before any repair or routing.

Clock tree and mode sessions
----------------------------

The tree stage (1,749 s) split 1,298 leaves (widest 157.5 um) and ended::

   timing: 4_1_cts_tree func setup slow WNS -354.2 ps TNS -64409.3 ps, hold fast WNS -99.6 ps TNS -125736.4 ps
   timing: 4_1_cts func setup slow WNS -69.5 ps TNS -7740.6 ps, hold fast WNS 8.0 ps TNS 0.0 ps

with 7,547 hold buffers. The tree of commit 59cd483 was built on the same chains side by side (the stage
alone, then stopped) and ended at -69.6 ps and +8.5 ps with 7,102 hold buffers: the split costs nothing in
setup. Both need more than twice route-5's hold buffers (3,116). Against route-5 this pass has the pin order of
commit 8930e36, the scan ports' budgets of commit 888f4d9 and a placement of its own; which of them raised
the hold repair was not found.

The mbist session (1,542 s) repaired setup to -40.1 ps with 38 hold buffers. The shift session (454 s) buffered
the freed test enables (2,817 buffers in 51 nets) and gave the scan inputs 17,142 delay cells in ten rounds
(9,282 scan inputs below the margin at first, worst -123.5 ps; route-5: 14,134 cells). The stage's reports,
every check in place::

   timing: 4_cts func setup slow WNS -49.9 ps TNS -1429.4 ps, hold fast WNS -7.6 ps TNS -7.6 ps
   timing: 4_cts mbist setup slow WNS -49.9 ps TNS -1038.0 ps, hold fast WNS -7.6 ps TNS -7.6 ps
   timing: 4_cts shift setup slow WNS 436.6 ps TNS 0.0 ps, hold fast WNS 9.2 ps TNS 0.0 ps

``make clock-report`` on ``4_cts.odb`` (func, placement parasitics, one corner a session):

======  ===============  ==============  ==========================  ====================
Corner  Clock pins       Worst slew      Port registers (1,415)      Beyond 50 ps
        over 60 ps       (ps)            about the mean (ps)
======  ===============  ==============  ==========================  ====================
TT      0 of 28,959      54.6            -46.7 to +36.4              0
SS      0                59.8            -72.4 to +48.8              190
FF      0                52.8            -35.7 to +29.6              0
======  ===============  ==============  ==========================  ====================

The worst slew is the clock gate named above at each corner. The port registers fail at SS: the earliest are
the chains' first flops (now port registers, since the scan inputs have a budget) and the ingress's input
registers behind their gate. Commit 56ce3a7 adds ``flow/port_balance.tcl`` to the tree stage for the next
pass. On this pass's ``4_1_cts.odb`` it took the SS spread from -74.6/+50.9 to -46.2/+42.2 ps (76 buffers), as
a session with the slow and fast scenes loaded reads the arrivals. The tree stage of commit 56ce3a7, run again
on this pass's chains (4 threads, outside the pass), balanced them in two rounds to -39.8/+38.8 ps as its
session read them (3 buffers), and ended at the same slack (-69.5 ps, +8.0 ps, 7,555 hold buffers). But the
clock report, which loads SS alone, read that database at -60.0 to +50.6 ps (196 of 1,415 beyond 50 ps): the
two-corner session's arrivals are not one corner's, as the sign-off tool's notes on multi-corner sessions
warn, and the step needs a one-corner measure before it can close the check.

Global routing
--------------

The stage (1,296 s, 14 threads) left 3,616 overflowing tracks after its first route and 3,496 after repair
(384 buffers in 220 nets for slew, 101 hold buffers) and its second route: M4 1,660, M6 1,064, M2 680, M7 44,
M5 41 and M3 7 (route-4: 1,922 and 1,858; route-5: 1,734 and 1,608). The design had 160,048 cells. Its reports::

   timing: 5_1_grt func setup slow WNS -119.5 ps TNS -17756.4 ps, hold fast WNS -81.5 ps TNS -12372.1 ps
   timing: 5_1_grt mbist setup slow WNS -119.5 ps TNS -17073.1 ps, hold fast WNS -81.5 ps TNS -12372.1 ps
   timing: 5_1_grt shift setup slow WNS 419.4 ps TNS 0.0 ps, hold fast WNS -15.4 ps TNS -53.3 ps

.. image:: ../doc/images/congestion-route6.png

The map (``make congestion-map`` with the stage's last report, ``5_1_congestion_repaired-4.rpt``: 2,122
congested gcells, 2,946 tracks over, worst 6) puts most of the overflow in the spine between the frame store's
rows at its east bank, where the write lanes and read data turn towards the linker's column, on M6 over that
bank's macros in both rows, and over the south row's third bank (review row R10). Against route-4 this pass
carries about 5,000 more hold buffers, 3,600 more scan-input delay cells and 1,300 leaf buffers; how much of
the doubled overflow each of them caused was not separated.

Scan chain order against clock arrival (study)
----------------------------------------------

The shift session's 17,142 delay cells serve chain links whose capturing flop is clocked later than the
launching one. From the tree stage's database (func, FF, placement parasitics, clock arrival of each of the
28,004 chain flops) and the chains' order (``scan_chains.txt``), a script outside the flow counted the links
by how much later their capture is clocked, and built, for each chain, an order that walks the chain's flops
in buckets of clock arrival, latest bucket first, each bucket by the stitcher's serpentine:

==================================  ============  ===========  ===========  ===========  ===========  =========
Order                               Chain wire    Later by     Later by     Later by     Later by     Worst
                                    (um)          > 0 ps       > 10 ps      > 20 ps      > 40 ps      (ps)
==================================  ============  ===========  ===========  ===========  ===========  =========
by place (this pass)                35,600        13,956       2,974        1,035        335          80.6
buckets of 40 ps                    43,487        13,939       2,043        387          0            39.4
buckets of 20 ps                    51,277        13,980       927          0            0            19.9
buckets of 15 ps                    54,524        13,849       345          0            0            14.7
==================================  ============  ===========  ===========  ===========  ===========  =========

The buckets bound the worst skew, but about half of the links still capture later than they launch, since
the serpentine inside a bucket ignores arrival. The shift session found 9,282 scan inputs below its 10 ps
margin at first, between the 13,956 links later by any amount and the 2,974 later by over 10 ps, so a link
needs delay at about zero skew (an inference from the counts). Ordered by buckets,
most links would need one delay cell instead of up to ten rounds, so the cells would fall by perhaps a fifth,
not by half; the order has not been put into the stitcher.

Detailed routing, final database and GDS
----------------------------------------

``flow/detail_route.tcl`` (2,976 s on 14 threads; 219,391 fill cells placed first) took pin access 4 minutes,
track assignment 1, and five rounds of 13.5, 14, 10, 4.5 and 1.5 minutes, at a peak of 27.8 GB. The rounds
left 75,258, 16,953, 14,521, 920 and 265 violations (route-3: 73,943, 17,329, 14,995, 869 and 354; route-4's
first four: 70,754, 16,682, 13,766 and 603). The wires are 1,825,922 um long with 2,069,818 vias: M2 283,241,
M3 503,229, M4 386,429, M5 267,815, M6 304,072 and M7 81,133 um.

``flow/final.tcl`` (97 s) wrote the database, netlists, DEF and the SPEF of 162,681 extracted nets; its reports
on that SPEF::

   timing: 6_final func setup slow WNS -181.2 ps TNS -61060.6 ps, hold fast WNS -94.4 ps TNS -19242.6 ps
   timing: 6_final mbist setup slow WNS -181.2 ps TNS -60404.4 ps, hold fast WNS -94.4 ps TNS -19242.6 ps
   timing: 6_final shift setup slow WNS 430.3 ps TNS 0.0 ps, hold fast WNS -13.7 ps TNS -37.2 ps

(route-3: -241.9 and -147.7 ps). The worst setup path runs from the window tracker's ``claim_queue`` to the
wake steering's ``u_wake.g_map[1].scan_station``; the next group ends at a window row's clock-gate enable,
whose gate is clocked about 280 ps ahead of the launching register. The worst hold misses are window rows'
scan inputs (``u_window.g_group[0].g_row[24].*/SI``, -94.4 ps): a link from a flop of row 16 of group 7,
clocked at 278.9 ps on the global routes, to row 24 of group 0, clocked at 425.0 ps. The shift session did
time this link and gave it a delay cell; the miss comes from the routed clock (see Clock arrivals on the
routes, below). A func-mode round of the same delay cells on the global routes (a trial on ``5_1_grt.odb``)
found 2,322 scan inputs below the margin and had not finished timing its first round after 17 minutes, so
it was stopped; the post-route repair stage (``make eco``), which runs that step on the extracted wires, is
where it belongs. The slew report's worst pins are the window tracker's completion entries (480.6 ps against
320 ps at SS) and a row's clock-gate enable.

The GDS (24 s) was streamed from the DEF with the kit's cell layouts, the macros empty as ``GDS_ALLOW_EMPTY``
allows, with no orphan cell.

.. image:: ../doc/images/routed-route6.png

Sign-off
--------

The final database, netlists and GDS went through ``signoff run signoff/bmu.toml`` (``signoff`` 1.6d,
configuration of commit 1e7a229, patience 3) in ``--only`` groups side by side, each with its own ``--out``
folder: ``timing`` (corners, parasitics, slack, clocks, electrical, constrained; 3 jobs), ``logic`` (equiv,
rtl, size, structure, crossings, placement, macros, grid, antenna; 2), ``gatesim`` (3), ``power,ir`` (2),
``routing`` and ``drc,lvs``. The last two were stopped after 26 minutes and started again with more jobs once
the others had freed the cores: ``routing`` on 2 jobs, ``drc`` on 8; lvs had finished in the first start. The
clock check was also started in a group of its own (3 jobs) while the timing group's audits ran, and
stopped once the timing group had given its verdict; the timing group took 5,470 s, most of it in one audit
a mode for clocks and constrained. The project's own checks (``scripts/own_checks.sh``, 2 threads) ran beside them.

===========  ========  ==================================================================================
Check        Verdict   Figure or first failure
===========  ========  ==================================================================================
size         pass      2 of 2
equiv        pass      6 of 6: the final netlist equals the synthesized one
rtl          pass      6 of 6 of its own items: the final netlist matches the RTL (route-3 failed, see
                       ``runs/rtl-1.rst``); the seventh item failed only because the pending row
                       ``bmu:rtl`` no longer covered a failure, and the row is removed
structure    pass      7 of 7, with the listed constant outputs (7) and unread inputs (56)
crossings    pass      5 of 5
placement    pass      4 of 4
macros       pass      27 of 27
grid         pass      7 of 7
antenna      n/a       the kit has no antenna rules
gatesim      pass      24 of 24 of its own items: every bench run passes on the synthesized and the final
                       netlist from three random starts and from all ones (735 s); the pending row
                       ``bmu:gatesim`` is removed
power        pass      208.32 mW on the workload, 3 of 3 of its own items; the row ``bmu:power`` is removed
ir           fail      VDD 15.148% (106 mV) and VSS 11.56% (80.9 mV) against 3%, both worst at the station
                       map ``u_wake.g_map[1].u_map.u_macro`` (242.5, 18.8 um) on the south edge, fed over
                       the 17 M9 pin shapes of each rail
corners      pass      14 of 14
parasitics   pass      3 of 3
slack        fail      49 of 60: setup -181.2 ps at SS in func and mbist (1,580 of 59,238 endpoints in
                       func); hold -61.2 ps at SS, -81.3 at TT and -94.4 at FF in func, mbist and shift
                       (1,198 endpoints at FF), all at window rows' scan inputs
electrical   fail      9 of 19: 1,769 pins over the 320 ps slew limit at SS in each mode (worst 480.6 ps,
                       ``u_window.cpl_entry[112]``), 39 at TT, 12 at FF (worst 339.6 ps at a window row's
                       leaf clock buffer); ``test_scan_in[2]`` to ``[5]`` reach logic with no buffer
clocks       fail      10 of 15: clock-pin slew at TT up to 119.9 ps against 60 on 19 of 28,007 pins in each
                       mode (worst ``u_window.cpl_entry[45]``; route-3: 473.1 ps on 4,423); port registers
                       up to 59.8 ps from the mean arrival at SS against 50 in func and mbist (251 of
                       1,412, earliest ``u_ingress.g_input[1].entry_data``), 43.8 ps at TT and 35.0 ps at
                       FF; shift's 32 scan port registers within its bound
constrained  pass      26 of 27: the scan ports are now constrained in func and mbist; the 27th item failed
                       only because the pending row ``bmu:constrained`` no longer covered a failure, and
                       the row is removed (rst_core_n is timed by ``set_max_delay`` alone)
routing      fail      4 of 28 (1,811 s on 2 jobs): 262 violations of the technology LEF's rules (66 M2
                       end-of-line keep-outs, 32 M2 and 30 M3 shorts, 30 M4 keep-outs, 26 metal spacing and
                       others), 186 of them at x = 255 to 275 um, y = 160 to 185 um
drc          fail      3 of 8, on 157 of the die's 782 windows (913 s on 8 jobs): 915 markers in five
                       judged rules (790 V5 spacing, 111 V7 enclosure, 6 M4 spacing, 6 M5 spacing, 2 V4
                       spacing); 81,789 markers in rules that stock blocks break too are not judged
lvs          fail      6 of 7: 23 shorts in the GDS, two of them joining VDD or VSS to signal nets
sdc          not run   its audit took about 50 minutes a mode in route-3's run (where it passed); it was
                       left out to land the pass's figures
exceptions   not run   as sdc (route-3: pass)
levels       n/a       no macro is a hardened block
record       not run   ``runs/signoff.csv`` has not been written
faults       not run   the configuration lists no ``[[fault]]``
===========  ========  ==================================================================================

lock, design, bench, coverage, mutants and goals judge the RTL and the bench, which this pass did not change;
they are run by ``make ci`` on every commit and were not run again with this pass.

The project's own checks on the final database and netlist (``scripts/own_checks.sh``, 1,589 s) pass all
five: layout (the M7 reservation among them: 0 of 19,441 M7 shapes on or beside a reserved track), scan
chains (16 of 1,750 or 1,751 flops), scan shift (16 chains, 28,156 bits compared, none wrong, 755 s in
Icarus), reset (12 control outputs known for 400 cycles) and stage depth (32.00 GB/s in and out at 2 and 8).

Where the routing and drc failures lie. 185 of the detailed router's 265 violations (``5_2_route_drc.rpt``:
118 end-of-line keep-outs, 78 shorts, 27 end-of-line spacings, 26 metal spacings and others) lie in one 10 um
square at x = 260 to 270 um, y = 170 to 180 um, and the 790 V5 spacing markers of drc lie beside it. The
square from x = 258 to 272 um and y = 165 to 180 um holds 51 of the window rows' clock gates with their 51
row tree roots (``clkbuf_0_u_window.*``) and 59 split-leaf buffers, 140 BUFx12f in all, with 202 scan flops
and 228 scan-input delay cells: the gates sit together beside the row-select logic, and each pulls its
row's clock up to the clock layers (M4 to M7) there. Spreading the gates towards their rows, or a smaller
buffer for the row roots, was not tried.

Clock arrivals on the routes
----------------------------

After the pass, every register's and clock gate's clock arrival at SS was read twice in func, from
``4_cts.odb`` on the tree stage's placement estimate (clock wires on M5) and from ``6_final.odb`` with its
SPEF (a scratch script in the style of ``scripts/clock_report.tcl``, one corner a session). Of 28,959 clock
pins, the 22,303 outside the window rows arrive on average 21.6 ps earlier on the routes than estimated
(standard deviation 10.2 ps). The 6,400 window-row registers arrive 0.9 ps later on average, but 509 of them
over 20 ps later, 77 over 50 ps and 33 over 70 ps:

============================================  ==========  ==========  ================================
Register                                      Estimated   Routed      Tree
============================================  ==========  ==========  ================================
``g_group[7].g_row[16].retry[3]`` (launch)    533.1 ps    522.3 ps    root net 59 x 46 um
``g_group[0].g_row[24].count[4]``             560.8 ps    559.5 ps    root net 101 x 64 um
``g_group[0].g_row[24].retry[3]`` (capture)   555.0 ps    652.1 ps    same root net, another leaf
============================================  ==========  ==========  ================================

The link of the worst hold miss read +12.0 ps at FF in the shift session's view of ``4_cts.odb``, where it
has one delay cell, so that session does time the scan inputs behind clock gates (it frees the test enable).
The miss on the routes comes from the capture row's clock, 97 ps later than estimated on one leaf and 1 ps
on another leaf of the same root. A row's 26 registers spread over up to 100 x 80 um, and its root buffer
stands with the gate in the congested square named above, so the routed root net can differ much from the
estimate. Hold repair on the placement estimate cannot see this. Repair on the extracted wires
(``flow/eco.tcl``) can, and shorter row trees would shrink the error. The sign-off SDC of the shift mode
holds the test enable at 1, and there OpenSTA passes no edge through a gate and reports no path at that
scan input.
