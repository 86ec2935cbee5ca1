route-7: ``make signoff`` from a clean checkout
===============================================

A clean clone of commit f4f1e87 ran ``make signoff FLOW_THREADS=14 SIGNOFF_CORES=6`` on the 15-core machine
with no other flow running, from 11:22:21 to 15:17:39 UTC: **14,118 s (3 h 55 min) of wall time**. The
verdict is ``SIGNOFF FAIL`` (make exits 2): 19 checks pass, sdc and record fail, and routing, ir, drc, lvs,
slack, clocks and electrical are open under their ``signoff/pending`` rows. The project's own checks
(``scripts/own_checks.sh``) pass all five. The clone stood outside the project's usual place, so the lock
check found no locked limits to compare and reported N/A; it is not a pass.

Flow (8,350 s to GDS)
---------------------

===================  =======  ===========================================================================
Stage                Time     Result
===================  =======  ===========================================================================
1_synth              215 s    121,373 cells, 36,183.5 um2
2_1 to 2_3           109 s    core 327.24 x 218.16 um, utilization 51.7%, 1,727 M7 tracks reserved
3_1_place            1,026 s
3_2_repair_mbist     421 s    func at placement -32.4 ps setup, -1.9 ps hold
4_1_cts              1,375 s  tree stage -69.5 ps setup, +8.0 ps hold (func)
4_2 and 4_3          1,298 s  4_cts func -49.9 ps setup, -8.8 ps hold
5_1_grt              831 s    3,435 overflowing tracks after the repair and second route (route-6: 3,496);
                              func -122.6/-52.4 ps
5_2_route            2,079 s  171 violations after the capped rounds (route-6: 265)
6_final              77 s     func -175.5 ps setup (TNS -69.3 ns), -62.1 ps hold (extracted)
6_gds                19 s
===================  =======  ===========================================================================

Sign-off (about 5,000 s on 6 jobs, then the own checks 1,319 s)
---------------------------------------------------------------

===========  ========  ==================================================================================
Check        Verdict   Figure or first failure
===========  ========  ==================================================================================
slack        open      setup -175.5 ps at SS in func and mbist (1,830 of 59,238 endpoints in func, worst
                       ``u_window.l_high[12]`` to ``u_window.r_row[13]``); hold -40.7 ps at SS, -52.9 at
                       TT, -62.1 at FF in every mode (1,039 endpoints at FF), worst at a window row's scan
                       input (route-6: -181.2 and -94.4 ps)
electrical   open      10 of 19: 1,915 pins over 320 ps at SS in each mode (worst 464.5 ps), 8 at TT, 4 at
                       FF; the unbuffered scan input item now passes (commit b8dfd82)
clocks       open      10 of 15: 20 clock pins over 60 ps at TT (worst 97.5 ps, ``u_window.cpl_entry[45]``);
                       port registers 62.2 ps from the mean at SS against 50 (384 of 1,412)
ir           open      VDD 15.148% (106 mV), VSS 11.56% (80.9 mV), both at ``u_wake.g_map[1].u_map.u_macro``
drc          open      3 of 9: 786 V5 spacing, 112 V7 enclosure, 6 M4 horizontal spacing, 2 M4 vertical
                       spacing and 2 M4 bends at about (207.6, 94.5) um, 1 V4 spacing
lvs          open      6 of 7: 21 shorts, one joining VDD and one VSS to signal nets
routing      open      4 of 22 items pass; the violations stand at x = 261 to 265 um, y = 170 to 174 um
sdc          fail      31 of 33: in func and mbist the 16 ``test_scan_in`` ports have no ``[[timing.port]]``
                       input budget, so the SDC's [0, 0.45] ns is not judged against one
record       error     ``runs/signoff.csv`` has no row: the run was not made with ``--record``
exceptions   pass      3 of 3 (route-6 did not run it)
constrained  pass      26 of 26
others       pass      size, structure, design, grid, equiv, bench, placement, coverage, rtl, crossings,
                       gatesim, power (208.33 mW), parasitics, corners, macros, mutants, goals
===========  ========  ==================================================================================

Static drop: where it comes from
--------------------------------

The ir check's own segment currents for VDD (its ``ir/VDD.current.csv``) were read. The station maps' macro
current (5.82 mW each: Liberty plus the locked 3 mW) enters one node per macro, and the largest currents are
6.6 mA and 5.4 mA through single M5-to-M8 stacks at (240.08, 9.36) and (240.08, 29.33) um, beside the macro,
then 7.7 mA on M8 to the M9 strap at x = 248.6 um. Each stack is four cuts per via level (V5 11.8, V6 and V7
8.2 ohm a cut), about 7 ohm, so about 46 mV of the 106 mV falls in one stack, and the rest in the 0.12 um M5
straps (0.463 ohm per square) between the M8 straps 20 um apart.

A trial script outside the flow rebuilt the grid on route-7's 6_final database with one parameter changed and
solved VDD with the sign-off's instance powers (OpenROAD's solver, two threads, about 70 s a trial; the
database's M8 and M9 resistances are slightly below the kit's, so its baseline reads 14.99% against the
check's 15.148%):

=====================================  ===========
Grid                                   VDD drop
=====================================  ===========
as built (M5-to-M8 stacks of 4 cuts)   14.99%
the same grid rebuilt                  14.99%
stacks of 8 cuts                       12.51%
M8 straps every 10 um instead of 20    7.66%
=====================================  ===========

Halving the M8 pitch halves the drop; it is not enough alone for 3%, costs M6 and M7 tracks at the added
stacks, and has not been through placement and routing. A 0.24 um M5 strap is not a legal width (PDN-0114:
0.216 or 0.312 um are). The flow's grid is unchanged.
