Runs
====

One row per run that decided something. Times are wall-clock on the 15-core machine with other jobs running.
Timing is at SS for setup and FF for hold, from placement parasitics, with ideal clocks up to placement and
propagated clocks from the clock tree on.

===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================
Run          Commit      Stage reached    Setup WNS    Setup TNS     Hold WNS     Overflow    DRC       Area    Cells       Record
                                          (ps)         (ns)          (ps)                               (um2)
===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================
repair-5     5720429     final (23)       -288.3       -52.9         -56.2        0           not run   --      --          ``repair-5.rst``
repair-4     a861bdc     final (22)       -554.2       -57.8         -120.1       0           see (22)  45,542  --          ``repair-4.rst``
repair-3     d6be29a     patch (21)       -178.7       not run       not run      0           not run   --      --          ``repair-3.rst``
repair-2     f66d545     sign-off (20)    -277.9       -68.4         -133.3       0           981       44,969  164,809     ``repair-2.rst``
repair-1     667683e     sign-off (19)    -270.9       -65.6         -129.8       0           981       44,946  164,581     ``repair-1.rst``
closure-6    626a0a9     ECO (18)         -101.9       -6.4          -0.3         see (18)    see (18)  --      --          ``closure-6.rst``
closure-5    5372dbe     detailed route   -191.9       -6.9          -79.2        0 (17)      0 (17)    43,576  157,017     ``closure-5.rst``
closure-4    aa7c9b0     global route     -149.8       -18.2         -84.4        0 (16)      not run   43,206  --          ``closure-4.rst``
closure-3    b59c44a     global route     -49.0        -1.6          -29.7        800 (15)    not run   --      --          ``closure-3.rst``
closure-2    77fc13c     global route     -117.9       -22.2         -88.1        1,422 (14)  not run   43,179  --          ``closure-2.rst``
closure-1    c5b34cb     global route     -169.7       -37.1         -116.5       7,527 (13)  not run   --      --          ``closure-1.rst``
ir-1         519514f     grid (12)        n/a          n/a           n/a          not run     not run   --      --          ``ir-1.rst``
eco-2        96218a9     ECO (10)         -103.2       -14.5         -6.1         n/a         not run   --      --          ``eco-2.rst``
route-7      f4f1e87     sign-off (11)    -175.5       -69.3         -62.1        3,435       909       --      --          ``route-7.rst``
route-6      1e7a229     sign-off (9)     -181.2       -61.1         -94.4        3,496       265 (6)   43,834  160,048     ``route-6.rst``
route-5      60d5090     global route     -107.7       -19.2         -66.7        1,608       not run   40,900  --          ``route-5.rst``
route-4      c8e6685     global route     -121.3       -12.2         -69.1        1,858       not run   --      153,991     ``route-4.rst``
eco-1        1216ba4     ECO (8)          -116.2       -16.8         -37.4        n/a         see (8)   --      --          ``eco-1.rst``
rtl-1        60d5090     synthesis (7)    n/a          n/a           n/a          n/a         n/a       36,184  121,373     ``rtl-1.rst``
function-3   60d5090     RTL checks       n/a          n/a           n/a          n/a         n/a       --      --          ``rtl-1.rst``
route-3      b34f7dc     sign-off (5)     -241.9       -59.4         -147.7       4,310       354 (6)   43,131  153,297     ``route-3.rst``
route-2      88cf441     clock tree (2)   -40.9        -3.5          +10.0        see record  not run   --      --          ``route-2.rst``
place-6      192b97c     clock tree (3)   -69.0        -7.9          +9.9         525 (4)     not run   40,921  119,728     ``place-6.rst``
function-2   837ca48     RTL checks       n/a          n/a           n/a          n/a         n/a       --      119,707     this table
place-5      02da3e1     placement (1)    -32.8        not read      not read     not run     not run   --      119,728     ``place-5.rst``
place-4      4dc2bd8     placement        -23.5        -0.24         -8.8         not run     not run   40,565  117,173     ``place-4.rst``
cts-1        9e80346     clock tree       -368.2       -1,343.5      -53.4        not run     not run   --      --          ``cts-1.rst``
route-1      9e80346     global route     -361.7       -1,091.2      +10.0        8,130 (1)   not run   --      --          ``route-1.rst``
synth-1      b7a71c2     synthesis        n/a          n/a           n/a          n/a         n/a       39,937  164,035     ``synthesis-size.rst``
synth-d2     cae9f6d     synthesis        n/a          n/a           n/a          n/a         n/a       39,679  163,207     ``synthesis-size.rst``
synth-d4     cae9f6d     synthesis        n/a          n/a           n/a          n/a         n/a       40,584  170,183     ``synthesis-size.rst``
synth-d2b    38676c9     synthesis        n/a          n/a           n/a          n/a         n/a       35,330  120,366     ``synthesis-size.rst``
synth-ci     f68da6b     synthesis        n/a          n/a           n/a          n/a         n/a       35,046  117,800     this table
gpl-ci       a926f9e     global place     -1,662.0     not read      not read     not run     not run   35,046  117,800     this table
place-3      9e80346     placement        -333.7       -1,245.6      +4.7         not run     not run   39,625  117,800     ``place-3.rst``
place-2      f68da6b     placement        -254.7       -885.9        +4.6         not run     not run   39,500  see record  ``place-2.rst``
place-1      see record  placement        -270.4       -935.7        +4.7         not run     not run   40,629  see record  ``place-1.rst``
===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================

(23) repair-5: the RTL of commit 5720429 from synthesis with the flow of commit 6e944ff (gated trees rebuilt by
bisection, one repair pass on the global routes, an incremental route and a second scan-input pass); timing and
TNS from the final stage on the extracted wires (the flow's own, not sign-off's); detailed routing ended with
no violation; at the global-route stage -226.5 ps and -79.0 ps, with the flow of 3e64d29 -237.1 and -233.6 ps. A first start on the
floorplan of target 0.53 (a die of 75,209 um2 against the 74,000 um2 goal) was stopped in its global-route
stage.

(22) repair-4: the RTL of commit a861bdc from synthesis to GDS (flow of commit 2d41842, no patch, no ECO stage);
timing is the final stage's on the extracted wires; detailed routing ended with no violation; the sign-off's
figures are in the record.

(21) repair-3: the write-lane and burst-end repairs patched into repair-1's global routes (flow of commits
d0ebdd7 and d14fe7c, 1,869 cells in, 620 out); setup is the stage's own report on global-route parasitics
for paths through the new logic only. Detailed routing was stopped after round 5 with 14,380 violations, so
no final database exists.

(20) repair-2: the bank-order repair patched into repair-1's detailed routes by the patch stage (flow of
commit 5f214a6, 403 cells in, 175 out), the design routed again in detail with no violation (4,160 s) and a
whole ``signoff run --record``: SIGNOFF OPEN, slack, clocks, electrical and drc open; timing and DRC markers
from ``signoff`` on the extracted final database; overflow is repair-1's, as global routing did not run again.

(19) repair-1: the repaired RTL at ``STAGE_DEPTH`` 4 from synthesis to GDS (flow of commit 66aa7ad, the final
stage reading the detailed routes without the ECO stage) and a whole ``signoff run --record``: SIGNOFF FAIL,
slack, clocks, electrical and drc open; func timing and DRC markers from ``signoff`` on the extracted final
database; detailed routing ended with no violation; standard cells without fill, taps and decaps. At the
global-route stage: -295.1 ps setup, -159.4 ps hold.

(18) closure-6: closure-5's routed database through the ECO stage's repair (flow of commit 626a0a9); timing on
the extracted wires for untouched nets and estimates for the 18,800 changed ones, before rerouting; the
incremental route ended with overflow (not reported); the routing of the repaired database had 290 violations
after round 14 and was still running when the record was written.
(17) closure-5: the RTL of commit ff032be with the flow of commit 5372dbe; timing on global-route parasitics at
the end of the global-route stage (after its second route), before detailed routing; overflow after both routes;
DRC is the detailed router's violations (and the routing check's rules item), as no GDS was made; area and
cells at the end of global routing, before fill.
(16) closure-4: the RTL of commit ff032be with the flow of commit aa7c9b0; overflow after the global-route stage's
second route (none after the first either; 600 with three rounds); timing on global-route parasitics at the
end of that stage, the hold at scan inputs in func mode; area at the end of global routing.
(15) closure-3: the RTL of commit ff032be with the floorplan of commit b59c44a; the stage stopped on 800 tracks
after the first route, and the timing columns are the tree stage's after the mbist and shift sessions.
(14) closure-2: the RTL of commit 7a5a05a with the flow of commit 77fc13c; the stage stopped on 1,608 tracks after
its first route, and the figures are from a trial of the stage that allowed the overflow, after its repair and second
route; area at the end of global routing.
(13) closure-1: trials on route-7's netlist as placed on this machine; the figures are trial A2's global route
(chains in the tree's order), after the stage's repair and second route. Global routes of two placements before repair left 1,170 and
1,173 tracks of overflow (read registers free and held in the spine).
(12) ir-1: grid trials on a placed database with OpenROAD's solver; the chosen grid drops 1.75% on VDD and
1.86% on VSS (route-7's check: 15.148% and 11.56%). No later stage ran on it. (10) eco-2: on route-6's routed database, after repair and before rerouting, with global-route estimates on
the changed nets; its detailed routing stopped on a pin without access (DRT-1231). (9) route-6: on the extracted parasitics of the final database (``signoff``'s slack check and the flow's
reports agree); overflow after the global-route stage's second route; violations left by the detailed router
after its capped fifth round; area and cells at the end of global routing, before fill; sign-off of every
check but sdc, exceptions, record, faults and the RTL checks (which CI runs), in ``--only`` groups. (8) eco-1: on route-3's routed database, after repair and before rerouting, with global-route estimates on the
changed nets. route-4 and route-5: on global-route parasitics at the end of the global-route stage; route-4's cells as
the legalizer counts them, route-5's area at placement. (7) rtl-1: ORFS's cell count and area of the synthesis trial, which ran ``equiv`` and ``rtl`` against its
floorplan database. (5) route-3: on the extracted parasitics of the final database, func at SS and FF (``flow/clocked_timing.tcl``);
overflow after the global-route stage's second route; cells as the legalizer counts them before fill. (6)
route-3: violations left in the detailed router's report after its capped fifth round. (1) place-5: at the end
of the func repair session; the run ended there. (2) route-2: after the tree's func
session, on place-5's placement with the grid rebuilt; func setup and hold as the func session ended, scan
inputs left out. (3) place-6: after the tree's func session; the run was stopped in the mbist session. (4)
place-6: overflowing tracks after five extra rounds of a trial global route of its placement. route-1: overflowing tracks after 10 of
30 extra rounds of the global router; round 11 had not ended an hour later,
and the run was stopped.

The mbist mode of place-1 had a setup WNS of -2,800.6 ps and TNS of -1,101.4 ns; shift met setup (+4,632.7 ps)
and hold (+21.5 ps).

function-2 is ``signoff run signoff/bmu.toml --only lock,design,bench,coverage,mutants,goals,size``: all seven
checks pass (SIGNOFF PARTIAL), with host_in and link_out 32.00 GB/s, wake_to_tx 10 cycles, MBIST 2,568 cycles,
99.48% of lines and 99.45% of branches, mutants 29 of 30 and control 14 of 20, and 119,707 cells.

synth-ci and gpl-ci are the stages that CI runs (``make gpl``), at ``STAGE_DEPTH`` 2. gpl-ci's slack is before any
repair and only guides. Its floorplan log::

   floorplan: synthesized cells 16263 um2, macros 19188 um2
   floorplan: taps 299 um2, core 320.76 x 213.84 um (68591 um2), utilization 52.1%
   floorplan: west strip 61.13 um, spine between the frame-store rows 45.84 um
   floorplan: 1693 M7 tracks reserved, pitch 0.192 um, offset 0.016 um

The floorplan check (``make check-gpl``) failed on gpl-ci's database as first written, with 224 unlegalized cells
inside macro halos after global placement alone::

   check: FAIL keep-outs: 224 cells inside a 1.08 um macro halo or a hard blockage

The stage now legalizes after global placement; on the legalized database every check passes, among them::

   check: pass keep-outs: 0 cells inside a 1.08 um macro halo or a hard blockage []
   check: pass M7 reservation: 1693 of 1693 reserved tracks blocked over the die height (pitch 0.192 um, offset 0.016 um), 0 other M7 blockages
   check: pass supply vias off the reserved tracks: 0 of 2640 M7 via pads on or beside a reserved track
   check: pass SLVT share: 17196 of 143640 cells (12.0%), limit 32.0%

``signoff run --early`` on gpl-ci's database (before the legalization step was added) passed every check it makes,
in 10 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 24 s
   PASS  exceptions   3 of 3 items passed, 603 s
   PASS  constrained  26 of 26 items passed, 604 s
   PASS  sdc          33 of 33 items passed, 605 s
   figures: timed_endpoints=86384 exceptions=17 excepted_endpoints=5144 max_delays_ns=1

gpl check and early sign-off on the RTL of commit 4dc2bd8
---------------------------------------------------------

``make gpl`` and ``make check-gpl`` on the synthesis of place-4. The keep-out check first failed on 160 tap cells
whose edge touches the window bitmap macro's halo, by rounding in micrometres; it now treats boxes that only
touch as apart, and every floorplan target is met::

   check: PASS utilization at floorplan: 52.2% of the core (cells, taps and macros), target 52.0%
   check: PASS keep-outs: 0 cells inside a 1.08 um macro halo or a hard blockage []
   check: PASS M7 reservation: 1710 of 1710 reserved tracks blocked over the die height (pitch 0.192 um, offset 0.016 um), 0 other M7 blockages
   check: PASS SLVT share: 15162 of 145696 cells (10.4%), limit 32.0%

``signoff run --early`` on that database, in 17 minutes with other jobs running::

   PASS  placement    2 of 2 items passed, 40 s
   PASS  exceptions   3 of 3 items passed, 1033 s
   PASS  constrained  26 of 26 items passed, 1039 s
   PASS  sdc          33 of 33 items passed, 1039 s
   figures: timed_endpoints=93692 exceptions=17 excepted_endpoints=3822 max_delays_ns=1

The same check on the frozen RTL (commit 02da3e1, 119,728 cells) meets every target::

   gpl: PASS
   check: PASS utilization at floorplan: 51.6% of the core (cells, taps and macros), target 52.0%
   check: PASS keep-outs: 0 cells inside a 1.08 um macro halo or a hard blockage []
   check: PASS M7 reservation: 1727 of 1727 reserved tracks blocked over the die height (pitch 0.192 um, offset 0.016 um), 0 other M7 blockages
   check: PASS SLVT share: 15463 of 148529 cells (10.4%), limit 32.0%

``signoff run --early`` on that database passed again, in 17 minutes::

   PASS  sdc          33 of 33 items passed, 1004 s
   figures: timed_endpoints=94526 exceptions=17 excepted_endpoints=3822 max_delays_ns=1

gatesim-1: the bench on the synthesized netlist
-----------------------------------------------

``signoff run signoff/bmu.toml --only gatesim`` on the build of place-3 (netlist of commit 9e80346), in 7 minutes
at ``-j 4``. Every one of the 11 runs passed on the synthesized netlist from three random starts and from all
ones. The final-netlist part failed to elaborate, because the database it was written from was not yet
stitched, and a tie cell and its net shared one name (``scan_tie_0``); the stitch stage removes both, so the
final netlist of a stitched database has neither::

   error final/build: yosys exited with 1: .../layout/final.v:506770: ERROR: Cannot add cell `\scan_tie_0' because a signal with the same name was already created

function-final: bench, coverage and mutants on the frozen RTL
-------------------------------------------------------------

``signoff run signoff/bmu.toml --only lock,design,bench,coverage,mutants,goals`` at commit e864c78, the RTL of
02da3e1 with the twelve-run bench::

   PASS  bench        16 of 16 items passed, 193 s
   PASS  coverage     8 of 8 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 874 s
   FAIL  goals        4 of 5 items passed, 0 s
   figures: bench_host_in_gbps=32 bench_link_out_gbps=32 bench_wake_to_tx_cycles=10 bench_mbist_cycles=2568

Coverage was 99.48% of lines and 99.45% of branches, and mutants 29 of 30 and 14 of 20 (control). Every goal
was met; the goals check failed only because ``signoff/pending`` still held the link-output row, under which
nothing failed any more, and the row was then removed.

(11) ``make signoff`` from a clean clone, 14,118 s wall time, verdict SIGNOFF FAIL (sdc, record); extracted
parasitics at 6_final; DRC is the drc check's judged markers.
