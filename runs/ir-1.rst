ir-1: power grid trials for static drop
=======================================

route-7's ir check read 15.148% (106 mV) on VDD and 11.56% (80.9 mV) on VSS, both at the middle station map,
against the limit of 3% (21 mV at 0.7 V). This run sized a new grid from a drop budget (plan, Power grid) and
tried each step with OpenROAD's solver. The chosen grid (T1) is in ``flow/pdn.tcl`` at commit 519514f. No
flow stage after the grid and no sign-off check was run on it.

Method
------

``make ir-trial`` (``scripts/ir_trial.tcl``) reads a placed database, takes up its grid, builds the grid of
``flow/pdn.tcl`` with the values that IR_SET changes, and solves VDD and VSS with ``analyze_power_grid`` on two
threads, fed over the M9 pins. Layer resistances are the kit's per square (M5 0.463, M8 and M9 0.401 ohm, as
M7, since the kit gives them none) and per cut (V5 11.8, V6 and V7 8.2, V8 6.3 ohm). Every macro draws its
locked power plus 2.82 mW, which is a station map's Liberty power in route-7's power check. The standard cells
share the rest of route-7's 208.33 mW by area (50.1 mW). The script prints the worst drop of each net with
its instance, PASS or FAIL against ``ir_drop_pct`` of the locked limits, and the signal tracks that the grid
takes. A trial takes 6 to 7 minutes for both nets.

The database is the placement of commit cc0589c's flow (``3_1_place.odb``). About 100 repair buffers in it
stood between rows, which left their supply pins unconnected for the solver (PSM-0069), so a scratch
session ran ``detailed_placement`` on a copy first (at most 0.7 um of displacement). The database after
``flow/repair_mbist.tcl`` was not available.

Grid tracks count what a trial's grid takes from signal routing. For M5 it is the tracks that the straps
close, as full core-height tracks. For M6 and M7 it is the tracks that each stack's via pad covers or comes
within a spacing of, summed over the stacks, since a pad cuts those tracks where it stands.

Trials
------

T0 is the grid of commit 76cc438 rebuilt. T1 to T5 used a scratch copy of ``flow/pdn.tcl`` with the local
grids at 0.12 um M5 straps (T1 and T2 with 0.12 um core straps and M8 every 20 um), T6 the file of commit
4bf76b0 and T9 that of commit 519514f, which draws T1's grid. Every trial from T1 has the M9 straps every
10 um at an offset of 9.24 um.

====  ===========================================  ===============  ===============  ======  ===========  ======
Run   Grid                                         VDD drop         VSS drop         M5      M6 cuts      M7
                                                                                     tracks  (stacks)     cuts
====  ===========================================  ===============  ===============  ======  ===========  ======
T0    as built (M8 and M9 every 20 um)             15.137% (106.0)  11.542% (80.8)   486     6,710        1,952
                                                   station map 1    station map 1            (1,342)
T1    local grids, M5 every 0.768 um (chosen)      1.746% (12.2)    1.855% (13.0)    577     11,595       3,738
                                                   frame store      station map 0            (2,319)
T2    local grids, M5 every 1.536 um               1.904% (13.3)    3.284% (23.0)    525     9,165        2,856
                                                   station map 1    station map 0            (1,833)
T3    T2, core M5 0.216 um, M8 every 30 um         2.011% (14.1)    3.284% (23.0)    760     7,380        2,608
                                                   frame store      station map 0            (1,476)
T4    T1, core M5 0.216 um, M8 every 30 um         2.011% (14.1)    1.990% (13.9)    812     9,815        3,492
                                                   frame store      frame store              (1,963)
T5    T4, local M5 every 1.152 um                  2.011% (14.1)    2.476% (17.3)    777     8,130        2,884
                                                   frame store      station map 0            (1,626)
T6    T5, local M5 0.216 um                        2.011% (14.1)    2.189% (15.3)    814     8,180        2,888
                                                   frame store      station map 0            (1,636)
T9    T1 from ``flow/pdn.tcl``                     1.746% (12.2)    1.855% (13.0)    577     11,595       3,738
                                                   frame store      station map 0            (2,319)
====  ===========================================  ===============  ===============  ======  ===========  ======

Drops are in percent of 0.7 V with mV in parentheses. "frame store" is
``u_frame_store.g_bank[2].u_half_lo`` (VDD) or ``g_bank[2].u_half_hi`` (VSS), and station map N is
``u_wake.g_map[N].u_map.u_macro``. T0 reads within 0.02% of route-7's check on both nets, although its database
is unrouted and its cell powers are spread by area, because the drop at the station maps outweighs the rest.
Before T1, two scratch trials on the grid stage's database (standard-cell power on the tap cells) gave 5.27%
on VDD with M8 and M9 every 10 um and 8-cut stacks, and 5.42% with a local grid over the station maps alone,
where the linker's register files (37.9 mV) then led.

Cause
-----

The solver feeds a macro through its own M4 rails, and a station map is 6.1 um wide, so only one core M5
strap crossed each map. Its 8.3 mA ran along 0.12 um M5 straps (3.86 ohm/um) to the nearest M8 strap, up
to 10 um away, and up one 4-cut stack (7.05 ohm) beside the map. Three maps stand in one column, so 6.6 mA
went up a single stack (46 mV) and 7.7 mA along M8 (0.25 ohm/um) to the M9 strap. The linker and window
macros (8.4 um wide) dropped 28 to 37 mV for the same reason. The frame-store macros are crossed by three M5
straps and four M8 straps each and dropped about 12 mV.

Fix
---

Each of the nine small macros gets a local grid of 0.12 um M5 straps every 0.768 um and 1.2 um M8 straps every
5.6 um, stacked to each other over the macro and joined to M9. The M9 pins now come every 10 um, with a VDD
and a VSS strap over the station maps and the linker column, which costs no signal track. The core grid is
unchanged (0.12 um M5 straps, M8 every 20 um, 4-cut stacks).

T3 to T6 paid for the local stacks by core M8 straps every 30 um and 0.216 um core M5 straps. To see which
cost the router feels, a scratch session routed three trial grids globally on the same placement (placement
layers and adjustments of ``flow/global_route.tcl``, three extra rounds, ``-allow_congestion``, two threads,
about 140 s each). Overflowing tracks after the last round:

=====  =====  =====  =====  =====  =====  =====  =====
Grid   M2     M3     M4     M5     M6     M7     Total
=====  =====  =====  =====  =====  =====  =====  =====
T0     234    4      496    105    479    41     1,359
T1     171    4      620    103    512    19     1,429
T6     200    8      587    185    489    40     1,509
=====  =====  =====  =====  =====  =====  =====  =====

The wider core straps took 5% of M5's capacity (1,517,863 against 1,597,950) and cost more than the extra M6
pads, which the router counts as about 0.2% of M6. T1 drops least and overflows less than T6, so it is the
chosen grid. Against T0 it adds 70 overflowing tracks (5%) in this comparison. The rounds are few and a single
run each, so differences of this size are close to the router's own spread.

A grid stage from scratch (``flow/pdn.tcl`` of commit 21669cf, which draws T1's grid, on the scan database,
own build folder) logs::

   pdn: 1727 M7 blockages restored
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The floorplan check's reservation part (``check_reservation`` of ``scripts/check_floorplan.py``) on that
database::

   check: PASS M7 reservation: 1727 of 1727 reserved tracks blocked over the die height (pitch 0.192 um, offset 0.016 um), 0 other M7 blockages
   check: PASS no M7 strap: 0 supply wires on M7
   check: PASS supply vias off the reserved tracks: 0 of 4638 M7 via pads on or beside a reserved track

``scripts/check_layout.py`` also reads routed wires, so its full check waits for a routed database.

With 0.12 um local straps beside 0.216 um core straps (T4), a grid stage on a database without a grid dropped
every local M5-to-M8 stack (978 of PDN-0195, "Ripup" in pdngen's failed-via report) and left the small macros
unconnected, while the trial, which rebuilt over the old grid, kept them. With equal widths (T1, T6) the
stage builds them. The cause was not found, and ``flow/pdn.tcl`` says to keep the widths equal.

Trial script on a bad grid
--------------------------

``make ir-trial IR_NETS=VDD IR_SET="local_rows=1 stack_rows=1 m8_pitch=60.0"`` (one-cut stacks, M8 every
60 um) failed as it should, and make exited with an error::

   ir-trial: FAIL VDD 13.003% (91.0 mV) at u_frame_store.g_bank[1].u_half_lo.u_macro (117.74, 178.22), limit 3%
   ir-trial: FAIL, VDD over 3%, see build/ir/T10-fail-demo

An earlier attempt with M9 every 40 um left some local grids without an M9 strap above them, and the solver
stopped on the unconnected macros (PSM-0069), which also fails the target.

Not run or open
---------------

* No placement, detailed routing or sign-off ran on the new grid, and the global-route comparison above is on
  a placement made with the old grid. The kit's DRC deck has not seen the local stacks (route-7 already has
  786 V5 spacing markers).
* Macro powers other than the station maps' are an estimate (locked power plus 2.82 mW). The register files
  have two clock pins and may draw more.
* route-7's ir check must be repeated on a routed database with this grid before ``signoff/pending`` loses
  its ir row.
