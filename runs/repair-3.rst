repair-3: lanes that keep their beats and burst ends in turn, patched into repair-1's global routes
====================================================================================================

A third check of the block's ports, after repair-2, found four faults. The bank-order repair of repair-2
(review row R34) let a beat be picked only while no older beat for its bank was buffered. An older beat left
its slot only in the cycle its lane loaded it into the bank register, so the next beat for that bank was
picked one cycle later, and a bank took at most one beat every other cycle from the buffer. With the three
links reading long MPDUs in step, three cycles on each bank, a bank could take at most five of the host's six
beats in twelve cycles, and the host was refused (R35). The window tracker took burst ends in link order, so
two links changing one-MPDU bursts kept the third link's burst end waiting (R36). The tracker's one operation
every other cycle and the reader context's drain state idle the store when all links change short bursts
(R37). The pick of repair-2 missed setup on lane 1.

The repairs:

- Frame store (commit a158ed8): a write lane keeps its beat while the read holds its bank register, and a
  beat is eligible while every older beat for its bank is on a lane, so the next beat for a bank follows on
  the other lane one cycle later. The picks for the three cases of the lanes (both free, lane 0 keeping,
  lane 1 keeping) are made side by side from registers, and the read request only selects among them.
  Eligible beats lie in different banks, so the second pick has no bank test.
- Window tracker (commit d6be29a): burst ends take turns among the links, with a turn register of their own
  (``end_ahead``, nine flops) that passes after each admitted burst end, as the event receivers' turn does.
- R37 is not repaired.

The testbench cases
-------------------

Bank runs, in the ``workload`` run (``tb/bmu_tb_order_cases.sv``; verification document, section
Write-buffer order), 112 host beats from the first header to the last:

=========================  ===================================  ===================================
Host after the wakes       RTL of commit aaa06a5                RTL of commit a158ed8
=========================  ===================================  ===================================
0 cycles                   112 beats in 129 cycles, 17 refused  112 in 112, none refused
1 cycle                    112 in 129, 17 refused               112 in 112, none refused
2 cycles                   112 in 129, 17 refused               112 in 112, none refused
=========================  ===================================  ===================================

The same at ``STAGE_DEPTH`` 2, 4 and 8; the bank-order case of repair-2 gives 128 in 128 on both. A third
set of bank runs with 100-byte MPDUs, whose one-beat tails make the links read bank 4 six cycles in a row,
was added afterwards (commit dec5dd4) to reach a beat waiting behind an older one off the lanes, which no run
reached: 112 in 112 at each offset on the repaired RTL at ``STAGE_DEPTH`` 4; it was not run on the RTL
before. The write path's cycle model
(``scripts/write_buffer_model.py``) refuses the host 17 or 18 times in the first 112 beats at offsets 0 to 5
with repair-2's pick, and never with this one, which holds at most four of the six slots in every pattern it
runs.

Burst-end turn, in the ``wake`` run (``tb/bmu_tb_turn_cases.sv``): one 60-byte MPDU on every TID of stations
0 to 28, links 0 and 1 waking 14 stations each, one a cycle, and link 2 station 28 alone. Edges from the wake
to link 2's eighth MPDU, and the longest run of ``m_axis_tx2_tvalid`` low between its MPDUs:

==============  ========================  ========================
``STAGE_DEPTH``  RTL of commit a158ed8     RTL of commit d6be29a
==============  ========================  ========================
2               147, 14 cycles            99, 5 cycles
4               146, 14 cycles            98, 6 cycles
8               146, 14 cycles            98, 6 cycles
==============  ========================  ========================

The case fails above 120 edges or 12 cycles. The bench does not reproduce an 882-cycle stop of link 2 seen
at the ports with the same input: before the repair link 2 sent an MPDU every 20 cycles, not none. The
bounds were set between the figures before and after the repair, not derived from a requirement.

Layout by patch, not routed
---------------------------

The repairs were to be patched into repair-1's databases as repair-2's was (``FLOW_BASE`` 667683e). The
patch stage needed three changes first (commit d0ebdd7): the burst-end turn is a new register, which the
stage now makes from a scan flop beside a register of its clock and links into that register's chain; every
register whose logic reads the turn must be rebuilt (``fanout`` in ``flow/patch_registers.txt``: the turn's
9 flops reach 47 lookup-cycle registers); and the lane registers, which gained an enable, have another cell
suffix in the netlist. Synthesis of the checkout's RTL gave 129,940 Yosys cells; the patch covers 80
registers, 1,869 new cells (680 of them the frame store's pick) and 620 removed::

   patch: 1869 cells, 275 nets at the edge, 80 registers
   patch: register u_window.end_ahead[0]$_SDFFE_PN0P_ added beside u_window.event_ahead\[0\]$_SDFFE_PN0P_ ...
   patch: 620 old cells and 620 nets removed
   patch: 1869 cells added

None of the attempts below gave a routed database:

=====  ==============================  ===================================================================
Try    Patch                           Result
=====  ==============================  ===================================================================
1      frame store only (680 cells)    incremental global route with congestion (802 s); on global-route
       into repair-1's detailed        parasitics the lane registers read down to -788.2 ps at SS, over nets
       routes                          detoured around the frame store; repair_timing with every other cell
                                       dont_touch stopped on ODB-0373
2      both repairs, into the          global route 27 minutes, with congestion; -2,020.8 ps at SS at
       detailed routes, new cells      ``lane1_target[1]``
       three sites apart
3      both, into the global-route     global route with no overflow, the stage 76 s; -178.7 ps at SS
       stage's database                (``r_source[0]`` to ``l_high[5]``); largest move 12.9 um; detailed
       (``FLOW_PATCH_FROM=5_1_grt``)   routing: 108,675, 38,016, 34,344, 16,533, 14,808 and 14,380
                                       violations after rounds 0 to 5 (about 70 minutes on 12 threads),
                                       then stopped
4      as 3, new cells eight sites     largest move 29.6 um; -670.9 ps at SS (``w_source[0]`` to
       apart                           ``l_low[12]``); stopped as detailed routing began
=====  ==============================  ===================================================================

The slack figures come from the stage's own report on global-route parasitics, whose clock latencies (about
300 to 370 ps) lie well below the extracted ones (about 460 to 540 ps), so they show where paths fail and not
by how much. In try 3 the violations after round 5 lay in two places: 6,931 around the frame store's new pick
(x 100 to 140 um, y 100 to 140 um) and 7,414 around the window tracker's lookup registers (x 240 to 280 um,
y 100 to 120 um), 35 elsewhere; 6,015 end-of-line keep-outs, 4,651 shorts, 1,313 end-of-line spacings, 1,259
metal spacings, 823 cut spacings. The new cells fill every free site around their ideal places, which the
other cells' fixed places leave no room to spread; spread wider, their wires become too long for the clock.

The patch stage keeps what these tries taught: it starts from the global route's database, places new cells
by their drivers and loads, repairs their slew, and a new stage gives the patch's cells their SLVT twins on the
routed design (commits d0ebdd7 and d14fe7c). At this size the patch is not the way: ``FLOW_BASE`` is now empty
by default, so every stage builds the checkout's RTL. That run was started from synthesis (commit 14d1016's
flow) and was at its global route when this record was written. Its placement reads::

   timing: 3_place func setup slow WNS -26.1 ps TNS -40.5 ps, hold fast WNS -2.1 ps TNS -533.9 ps

(repair-1: -44.6 ps), worst at the linker's next-pointer macro address, not in the repaired logic. No other
figure of this record comes from it.

What stands
-----------

The latest whole sign-off is still repair-2's (``runs/repair-2.rst``), of the RTL of commit f66d545. The RTL
of this record passes the function checks::

   signoff run signoff/bmu.toml -j 4 --only lock,design,bench,coverage,mutants     (commit d0ebdd7)
   PASS  bench        16 of 16 items passed, 475 s
   PASS  coverage     8 of 8 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 870 s

   signoff run signoff/bmu.toml -j 6 --only lock,design,bench,coverage,mutants     (commit dec5dd4)
   PASS  bench        16 of 16 items passed, 252 s
   PASS  coverage     8 of 8 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 595 s

Coverage is 99.79% of lines and 99.73% of branches on d0ebdd7 and 99.87% and 99.82% on dec5dd4; mutants
are 28 of 30 and 18 of 20 on both, with survivors 2, 6, 94 and 99 (verification document, section Mutants).
``make lint`` passes. ``make depths`` on dec5dd4: 32.00 GB/s in and out at ``STAGE_DEPTH`` 2, 4 and 8, every
case of the workload run passing. gatesim, equiv, rtl and every layout check have not run on it.

CI (``.ci/run``) on clean clones passed: commit 695d5e8 with ``CI_CORES=3`` beside the patch tries, and commit
14d1016 (2,294 s, ``CI_CORES=3``) beside the run from synthesis. Review row R37 and the
timing of the new pick and turn on a routed design are open.

Other seeds and depths of three bench runs fail on the RTL before these repairs and after them alike
(verification document, section Runs outside the sign-off bench); they were found while testing this repair
and have not been traced.
