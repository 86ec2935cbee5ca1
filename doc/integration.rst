Integration
===========

``bmu`` is the multi-link power-save buffer manager of the access point: one flat ASAP7 block with 21 SRAM
macros, memory BIST and scan, run from one 1.0 GHz core clock. You place it as a hard macro from the views
that ``make handoff`` writes, and you connect it to the host NoC on its west edge, to the three link MACs on
its east edge, to the chip's test controller on its south edge and to the clock and reset on its north edge.
The ports, formats and registers are specified in the interface document, and the structure behind them in
the plan.

The block is not signed off (section What is not signed off). Every figure below names the run that gave it.

Outline and layers
------------------

The outline is fixed since the floorplan of the frozen RTL and is the same in route-6, route-7 and the flow
of commit cc0589c.

==========================  ==========================================================================
Item                        Value
==========================  ==========================================================================
Die (macro size)            331.56 x 222.48 um, origin at the lower-left corner
Core                        327.24 x 218.16 um, 2.16 um inside the die on every side
Signal layers               M1 to M7 inside the block, pins on M4 (east and west) and M5 (north and south)
Supply layer                M9, with M8 straps below it
Reserved for the SoC        every third M7 track over the whole block (below)
==========================  ==========================================================================

The abstract obstructs M1 to M6 and M8 over the whole outline. M9 holds only the supply pins, so you can
route over the block on M9 between them and on every layer above.

M7 reservation
^^^^^^^^^^^^^^

The radio control bus of the SoC crosses the block on M7. M7 tracks are vertical at x = 0.016 + 0.064 k um
from the block's origin, and the tracks with k divisible by 3, at x = 0.016 + 0.192 j um, are kept free of
every block shape. There are 1,727 of them. The flow makes the reservation with routing blockages one wire
(0.032 um) wide over the full height, keeps the power grid's via pads off them, and the layout check holds the
routed database to it (route-7 passed it).

In the abstract, M7 is obstructed everywhere except a band of 0.096 um centred on each reserved track, which
is the 0.032 um wire with the layer's 0.032 um spacing on both sides. Your wires on these tracks must be
0.032 um wide, centred on the track, and must not via down inside the outline.

Pins
^^^^

======  ============================================================  =====  ======  ========================
Edge    Pins                                                          Count  Layer   Position
======  ============================================================  =====  ======  ========================
West    ``s_axis_host_*``, ``m_axis_cpl_*``                           358    M4      along the edge
East    links 0, 1 and 2 from north to south, in each link the TX     735    M4      below the window macros,
        pins north of the event pins                                                 y = 3.8 to 134.1 um
South   ``test_*``                                                    36     M5      along the edge
North   ``clk_core`` at x = 165.804 um, ``rst_core_n`` 1.92 um east   2      M5      centred
======  ============================================================  =====  ======  ========================

The east span is the one that ``flow/pins.tcl`` gives on the 327.24 x 218.16 um core. Signal pins are 0.024 um wide and 0.084 um deep on M4 and M5 tracks (0.048 um pitch). ``clk_core`` and
``rst_core_n`` are 0.4 um deep. On the west and south edges the pin placer chooses each pin's slot within its
edge region, so their order follows the placement. The link pins on the east edge have fixed places: each
group is sorted by name, bits in ascending order, and spread from north to south at an equal step.

The link MACs must match the east-edge pins slot for slot. ``doc/link_pin_order.csv`` lists every TX and
event pin of the three links from north to south with its layer, its y position and the step to the pin
north of it, and its header gives the M4 pitch, width and spacing and each group's span. Adjacent link pins
stand 0.144 um apart (three M4 tracks) in every group. The file is
written by ``make pin-order`` from a database, and the floorplan check (``make check-floorplan``) fails when
the placed pins no longer match it.

Clocks and reset
----------------

======================  ==========  =========================================================================
Clock                   Frequency   Use
======================  ==========  =========================================================================
``clk_core``            1.0 GHz     every register and macro in functional and MBIST use
``test_clk``            100 MHz     scan shift only, asynchronous to ``clk_core``
======================  ==========  =========================================================================

Both clocks meet in ``bmu_clock_mux`` at the root of the block's single tree, in the spine between the frame
store's rows. The mux selects ``test_clk`` while ``test_mode`` is high and ``clk_core`` otherwise, and
``test_mode`` changes only while ``rst_core_n`` is low. The constraints take 30 ps of setup and 8 ps of hold uncertainty for each clock. The timing models give the
tree's insertion delay as the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``, so that you can
balance your own tree against it.

``rst_core_n`` is active low and can be asserted asynchronously. Hold it low for at least two ``clk_core``
cycles. ``bmu_reset_sync`` retimes its release over three flops and passes it through a two-stage reset
pipeline to each region. Reset returns every register to its reset value and empties every queue, FIFO and
read context. The block then initializes its tables (128 pointer rows, 256 window rows, 32 station-map rows)
and opens its ports 262 ``clk_core`` cycles after the first rising edge at which ``rst_core_n`` is seen
high. ``STATUS.init_done`` rises in the cycle in which the ports open. While ``test_mode`` is high the
synchronizer holds the core's reset released, so the scan flops shift freely.

Ports during reset and initialization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======================================  ======================================================================
Port                                    During reset and initialization
======================================  ======================================================================
``s_axis_host_tready``                  low; no host beat is taken
``m_axis_cpl_tvalid``                   low; no completion is sent
``m_axis_txN_tvalid``                   low; no TX beat is sent
``s_axis_evN_tready``                   low; no event is taken
``test_scan_out``                       low whenever ``test_mode`` is low
``test_mode``, ``test_mbist_en``        sampled as static; change them only while ``rst_core_n`` is low
======================================  ======================================================================

In MBIST mode the tables are not initialized. The host port opens after the reset pipeline and accepts
register packets only, answering every other packet with an error completion, and the event and TX ports stay
closed until you leave the mode through reset.

Port budgets
------------

Each budget is the part of the clock period that the logic outside the block may take, counted from the
mean clock arrival at the block's registers. An input's budget is the latest arrival after the clock edge
(its earliest is 0, the hold bound). An output's budget is the time left for the path from the pin to your
capturing register (its earliest is also 0). Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
loaded with 10 fF in the block's constraints, and every input is registered in the block and every output
leaves a register.

==============================================================  ===========  ===========  ===========
Ports                                                           Modes        Input        Output
==============================================================  ===========  ===========  ===========
``s_axis_host_*``, ``m_axis_cpl_*``                             func, mbist  0 to 500 ps  0 to 500 ps
``m_axis_txN_*``, ``s_axis_evN_*``                              func, mbist  0 to 400 ps  0 to 400 ps
``test_scan_in``, ``test_scan_out``                             func, mbist  0 to 450 ps  0 to 450 ps
``test_scan_in``, ``test_scan_en``, ``test_scan_out``           shift        0 to 4.5 ns  0 to 4.5 ns
``rst_core_n``                                                  func, mbist  1.0 ns       none
==============================================================  ===========  ===========  ===========

``rst_core_n`` is bounded to 1.0 ns from the pin and has no hold relation to ``clk_core``, because the
synchronizer retimes its release. In shift mode the host and link ports carry no data. Their paths are bounded to 1.0 ns without a hold
relation to ``test_clk``. ``test_mode`` and ``test_mbist_en`` are static in every mode, and ``test_scan_en`` in
func and mbist, so they have no budget there. In shift, the rise of ``test_scan_en`` before the first shift edge
and its fall after the last are timed at every scan flop and clock gate against ``test_clk``.

Test modes
----------

==========  ===========  ==============  ===============  ===========
Mode        test_mode    test_scan_en    test_mbist_en    Clock
==========  ===========  ==============  ===============  ===========
func        0            0               0                clk_core
mbist       0            0               1                clk_core
shift       1            1               0                test_clk
==========  ===========  ==============  ===============  ===========

Enter and leave every mode through reset: set ``test_mode`` and ``test_mbist_en`` while ``rst_core_n`` is
low, then release it.

Scan
^^^^

Every flop but the reset synchronizer's is a scan flop, stitched into 16 chains by location after
placement. Chain i runs from ``test_scan_in[i]`` to ``test_scan_out[i]``. The last flop of each chain drives
its output through a gate with ``test_mode``, so the outputs stay low in functional use.

==========  ==============  ========================================================================
Chains      Length (flops)  Run
==========  ==============  ========================================================================
1, 10, 15   1,887           repair-2, 30,179 chain flops in all; the stage gives (flops mod 16)
others      1,886           chains one flop more
==========  ==============  ========================================================================

To shift, hold ``test_mode`` and ``test_scan_en`` high and clock ``test_clk`` at up to 100 MHz. A shift
simulation of all 16 chains on repair-2's final netlist at 100 MHz passed (30,333 bits, none wrong). The
shift mode's constraints leave ``test_scan_en`` free, so a capture cycle (``test_scan_en`` low under
``test_clk``) is timed with the shift.

MBIST
^^^^^

With ``test_mbist_en`` high, one March C- engine tests all 21 macros at once at ``clk_core``. You run it in
band over the host port:

1. Hold ``rst_core_n`` low, set ``test_mbist_en`` high and ``test_mode`` low, and release reset.
2. Write 1 to ``MBIST_CONTROL`` (0x0018) with a register write packet (type 2).
3. Read ``MBIST_STATUS`` (0x0020) with register read packets (type 3) until ``done`` (bit 1) is set.
4. Take the result from bits 7:4 and the run's length from bits 31:16, then leave the mode through reset.

==========  ============================  ========================================
Bit         Group                         Macros
==========  ============================  ========================================
4           frame store                   12 ``fakeram_256x128``
5           linker                        3 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
6           window tracker                ``fakeram_256x64``, ``fakeram7_256x32``
7           station maps                  3 ``fakeram_32x46``
==========  ============================  ========================================

A set bit means that at least one macro of the group failed. The run takes 2,568 cycles with every group
passing (function-final, limit 12,000), and a bench run with one faulty macro flags exactly its group.

Power
-----

The block has one supply pair. VDD and VSS are 17 M9 straps each, 1.6 um wide and 218.2 um long, on a
20 um pitch (VDD from x = 8.56 um, VSS from x = 5.36 um). Connect your grid to every strap. The block draws
208.3 mW on the bench's workload in functional mode (route-7, every macro at its locked power: 6 mW for each
256x128 frame-store macro and 3 mW for every other macro).

The chip's static IR drop budget is 3%, and this flat block takes all of it, so your grid must deliver the
supply at the M9 pins with no drop of its own. The block does not meet its share yet: route-7 measured
15.148% on VDD (106 mV) and 11.56% on VSS (80.9 mV), both worst at the station map
``u_wake.g_map[1].u_map.u_macro`` on the south edge.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from the final database
(``build/flow/6_final.odb``) and the products beside it. ``FLOW_FINAL=PATH`` names another database, and
``HANDOFF_RUN=NAME`` names its run in the manifest. The target never runs a flow stage.

===================================  =====================================================================
File                                 Contents
===================================  =====================================================================
``layout/bmu.odb``, ``bmu.gds``      routed database and GDS, copied
``layout/bmu.lef``                   abstract: signal pins on their edges and layers, supply pins on M9,
                                     obstructions that leave the reserved M7 tracks free
``netlist/bmu.v``                    final netlist without fill, tap and decap cells
``netlist/bmu_physical.v``           final netlist with every cell
``lib/bmu_MODE_CORNER.lib``          timing model of each mode at SS, TT and FF
``spef/bmu_CORNER.spef.gz``          parasitics at SS, TT and FF
``sdc/bmu_MODE_CORNER.sdc``          each mode's constraints as read on the final database (``write_sdc``)
``reports/MODE_CORNER.rpt``          timing of every mode at every corner
``model_sdc/bmu_MODE.sdc``           the constraints the models were written from
``MANIFEST``                         commit, database and run of every view, with sizes and digests
===================================  =====================================================================

Each timing model is written in a session of its own with one corner loaded, because with several corners
the fast view takes the slow delays and hides hold. It is written from the mode's constraints with no
driving cell on the clock port, because the model would otherwise add that cell's delay to every arc. The
arcs carry the block's own derates (5% on cells and nets, 10% on the macros, which have a typical view
only), so do not derate the ``bmu`` cell again. The supplies are ``pg_pin`` groups. Each mode has its own
model, and you time each of your modes with the matching one. The mbist model has the same arcs as the func
model but not the same values: at TT on the placed database of the flow of commit cc0589c, 22 of the 1,562
arcs differed by more than 1 ps, all of them setup and hold checks at the event kind bits
(``s_axis_evN_tdata[3:0]``).

ASAP7 has one set of extraction rules, so the three SPEF files carry the same extraction. The reports and
the written SDC come from the committed constraints in one session for each mode and corner.

``make check-handoff`` holds the views to each other. The abstract's pins, both netlists' ports and every
model's pins must agree in name and direction, the supplies must be the model's ``pg_pin`` groups, only the
physical netlist may hold fill, tap and decap cells, the abstract must leave every reserved M7 track free,
and every written SDC and model SDC must read on the final netlist with no name that matches nothing.
``make check-handoff-faults`` runs the check on damaged copies (a LEF pin renamed, a model pin's direction
turned, a constraint on a port the block lacks, an M7 obstruction over reserved tracks, the physical netlist
in place of the logical one) and the floorplan check on a link pin order with one position changed, and
fails unless each one fails. Run on views built from the placed database of the flow of commit cc0589c
(parasitics estimated from placement, so no hand-off), the check passed and all six damaged copies and the
changed pin order failed as expected.

What is not signed off
----------------------

No pass of the block is signed off. The whole sign-off of repair-2 (RTL of commit f66d545, patched into
repair-1's routed database and routed again, without the ECO stage) ended ``SIGNOFF OPEN``, and each open
item stands in the project's pending list with its figure:

========================  ==================================================================================
Item                      State on repair-2
========================  ==================================================================================
Setup and hold            setup -277.9 ps at SS in func and mbist (the write buffer's lane to bank 2, then
                          the write buffer's pick for lane 1), hold -133.3 ps at FF at window rows' scan
                          inputs
Clocks                    17 clock pins over 60 ps of slew at TT; port registers up to 86.6 ps from their
                          mean at SS against 50 ps
Electrical                2,748 pins over the 320 ps slew limit at SS
DRC                       834 V5 spacing and 147 V7 enclosure markers
Scan hold                 window rows' scan inputs miss hold on the routed clocks
========================  ==================================================================================

Routing (no violation), LVS (0 shorts, 0 opens), static IR drop (1.76% on VDD, 1.85% on VSS), power,
the SDC, constraint and exception checks, gatesim on the final netlist and both equivalence checks pass on
that database.

Beyond those items, keep in mind the following:

- The RTL has changed since that database: the write buffer's lanes keep their beats and the window tracker's
  burst ends take turns (review rows R35 and R36), the tracker admits a new burst's claim and burst end in any
  cycle, a context takes its next burst once its last dequeue is accepted, and a block-ack waits while its
  TID's burst end is not yet written (R37 and R39). No hand-off view describes this RTL. The frame store still
  idles for some cycles when all three links change bursts of two store beats (MPDUs of 32 bytes or less).

- The macros have a typical Liberty view only, so every delay through them is an estimate at SS and FF.
- In shift mode the scan enable's rise and fall meet setup and hold at every scan flop and clock gate on
  repair-2's extracted wires (setup +904.2 ps, hold +23.1 ps at the scan flops). The capture paths from the
  host and link ports are bounded to 1.0 ns without a hold relation and are taken as held static by the
  tester (an entry in the project's crossing list, which the crossing check does not verify).
- The timing models, SPEF and reports are only as good as the database they were written from, which carries
  the open items above. The manifest names that database.
- ``make check-handoff`` compares the views with each other. It does not compare a model's delays with a
  flat timing of the block.
