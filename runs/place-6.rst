place-6: routing room at the frame store, and the placement with 16 um collar channels
======================================================================================

Global routing of place-5's placement
-------------------------------------

route-1 stopped in global routing on the placement of an older RTL. Before placing the frozen RTL again, its
placement from place-5 (``3_1_place.odb``, after the func repair session, commit 02da3e1) was routed globally
in a scratch session with the placement stage's layer adjustments (0.25 on M2 to M6, none on M7), five extra
rounds and ``-allow_congestion``, so that the overflow of each round could be read. A round took about a
minute on 8 threads. Total overflow in tracks, from the router's report after each extra round:

=========================================  =======  =======  =======  =======
Extra round                                2        3        4        5
=========================================  =======  =======  =======  =======
Supply stacks of 20 cuts (the grid then)   9,042    5,215    3,863    2,599
Supply stacks of 4 cuts                    6,839    3,388    2,363    1,742
=========================================  =======  =======  =======  =======

Supply stacks. The M5 to M8 stacks stood one cut wide and 20 cuts tall across the 1.6 um of each M8 strap, so
their M6 pads (``VIA56_20_1_78_78_M6_M7``, 1,342 of them) each closed 25 M6 tracks at every M5 strap. Over
a macro M6 is the only layer that runs east and west, and the router's report showed gcells of capacity 0
there, in the rows of the M8 straps. ``flow/pdn.tcl`` now limits each stack to four cuts
(``-max_rows 4``). The second row of the table is the same placement with its grid rebuilt so
(``pdngen -ripup`` and the committed grid definition, scratch session). The floorplan check on that
database passes the M7 reservation (1,727 of 1,727 tracks) and finds none of the 2,684 M7 via pads on or
beside a reserved track.

A trial that also lowered M6's capacity adjustment over the macros with
``set_global_routing_region_adjustment`` made the overflow worse (17,638 after round 2): the region
adjustment is applied on top of the layer adjustment, not in place of it. It is not used.

Where the overflow lies. After five rounds with the shorter stacks, 1,385 of the 1,742 tracks (80%) lie at
x = 60 to 100 um and y = 120 to 220 um, over the north row's first collar channel and the macro west of it.
The nets named in those gcells (1,931) are, by where their pins lie:

===========================================================  =====
Nets with pins                                               Count
===========================================================  =====
only in or beside that channel (collar, write registers)     896
in the west strip and the channel (write lanes)              502
in the channel and further east (lanes, through repeaters)   486
in the west strip, the channel and further east              47
===========================================================  =====

The channel holds the bank's 278 macro inputs and 256 outputs, its write registers and collars, and the
write lanes' repeaters that ``repair_design`` put there on the way east. At 10 um there is not room for
the horizontal wiring of all of it. ``flow/floorplan.tcl`` now makes every collar channel 16 um, which
widens the frame store by 18 um, to about 148 um, and narrows the east strip by as much; utilization is
unchanged at 51.6%.

Placement with 16 um channels
-----------------------------

``make signoff FLOW_THREADS=6`` was started in a clean build folder of commit 192b97c, with the frozen RTL's
synthesis reused (its inputs were unchanged). The floorplan, scan replacement, grid and placement stages ran
(``flow/floorplan.tcl`` logs ``core 327.24 x 218.16 um (71391 um2), utilization 51.6%``). The placement
figures (``flow/timing.tcl``, placement parasitics, ideal clocks)::

   timing: 3_place func setup slow WNS -31.7 ps TNS -442.3 ps, hold fast WNS -8.6 ps TNS -6076.0 ps
   timing: 3_place mbist setup slow WNS -31.2 ps TNS -277.4 ps, hold fast WNS 4.7 ps TNS 0.0 ps
   timing: 3_place shift setup slow WNS 507.6 ps TNS 0.0 ps, hold fast WNS 13.6 ps TNS 0.0 ps
   Design area 40921 um^2 57% utilization.

``scripts/check_floorplan.py`` on this placement meets every target: six banks MY/R0 around 16.0 um collar
channels, no cell in a keep-out, the M7 reservation 1,727 of 1,727, none of the 2,684 M7 via pads on or beside
a reserved track, SLVT 11.6% of cells.

Global routing of this placement in the same scratch session as above (after the mbist session, ideal
clocks, five extra rounds) left less than a third of the 10 um floorplan's overflow:

=========================================  =======  =======  =======  =======
Extra round                                2        3        4        5
=========================================  =======  =======  =======  =======
10 um channels, four-cut stacks (place-5)  6,839    3,388    2,363    1,742
16 um channels, four-cut stacks (place-6)  3,845    1,097    717      525
=========================================  =======  =======  =======  =======

None of the 525 tracks left lies over the north row's first channel; most lie at x = 140 to 220 um, spread
over both rows' third banks and the linker column.

The clock tree stage (commit 88cf441, frame-store macros clocked from one level above their write gates)
took 2 hours 8 minutes, most of it in the func setup repair, which printed no progress line for over an
hour::

   timing: 4_1_cts_tree func setup slow WNS -354.7 ps TNS -38571.0 ps, hold fast WNS -86.0 ps TNS -99360.9 ps
   timing: 4_1_cts func setup slow WNS -69.0 ps TNS -7853.8 ps, hold fast WNS 9.9 ps TNS 0.0 ps
   [INFO RSZ-0032] Inserted 6229 hold buffers.

Every frame-store macro's input hold slack after the tree was 22 to 51 ps. The run was stopped in its mbist
session, so that route-2 had the machine's cores. Its databases up to the tree are kept outside the
repository; the stages after the tree, routing and sign-off of this floorplan have not been run.
