repair-5: the window tracker at one burst operation a cycle, block-acks behind their burst end, and a new layout
=================================================================================================================

A check of the block's ports after repair-4 found the frame store idle while the three links change bursts
of a few store beats together (review row R37, pending row burst-changes), and the layout of repair-4 slower
than repair-1's. This run mends R37 in the RTL, mends a fault that the mend's first bench runs showed (review
row R39), and lays the RTL out again.

The repair
----------

Every burst needs a claim and a burst end in the window tracker. The tracker's memories are single-port, and
each operation read its rows in one cycle and wrote them in the next, so the arbiter admitted one operation
every other cycle. With one 60-byte MPDU (three store beats) a burst on three links, the claims and burst ends
filled every admission and the contexts waited in their drain state for their last burst end:

::

   T 13901 admit kind=2 link=0 q=27
   T 13901 ctx c0 drainwait granted=0 deqv=1 out=0 done=0 walk=0 wk=1 be=1
   T 13902 W kind=0 link=1 q=36 fire=1
   T 13903 admit kind=0 link=2 q=44

(a probe of the ``wake`` run's 60-byte case on the RTL of commit 4bd215a: an admission every other cycle,
alternately a claim, kind 0, and a burst end, kind 2; ``be=1`` is the context's last burst end still waiting).

Commit 5720429 takes every operation's state word from the shadow flops, which already held all of it and
which an assertion had checked against every memory read. A new burst's claim and a burst end of a new burst
then read no memory row and push no release or completion after their write, so the arbiter admits them in
any cycle. A block-ack, release, drop, retry claim or table access still reads the memory in its second cycle,
so it is admitted only after a cycle without an admission, and while one waits nothing else is admitted after
a lookup. Claims now take the lookup cycle like every other operation, so a claim's delivery comes one cycle
later than before. The reader's contexts hand the burst end to their end register once the last dequeue is
accepted; the register waits for the burst's outstanding dequeues, which finish in order, and the context
takes its next burst at once.

The first bench runs of that RTL failed ``random`` at seed 1 (``new burst while retry work waits``). A probe
traced two causes. On queue 184 at edge 4163 a block-ack reached the tracker before the burst end of the burst
it answered, because that burst end waited in the context behind the end of a retry burst, which waited for
room in the release path; the tracker did not yet count the burst's three MPDUs in flight, took the block-ack
as outside the window and armed no retry (review row R39). Block-acks now wait in their receiver while their
TID's burst has ended at a reader and its burst end is not written. The other was the reference model's: on
queue 184 at edge 2648 the steering chose new work while ``rel_busy`` was high (edges 2591 to 2649), as the plan
asks (Waking), and the model called for the retry. The model now allows a new burst while a release of the TID
may still run.

The testbench cases
-------------------

The ``wake`` run's burst-change cases now run in the bench: 100-byte and 60-byte MPDUs on stations 3, 4 and 5
and 360 cells of MPDUs of 1 to 2,000 bytes for 24 stations awake on all three links. The 20-byte case runs only
with ``+burst_changes``. Quick Verilator builds of the ``wake`` run with ``+burst_changes``, testbench of
commit 5720429, the middle half of the store beats and the cycles they took:

===============  ============  ============  ================  ============
``STAGE_DEPTH``  100 bytes     60 bytes      mixed lengths     20 bytes
===============  ============  ============  ================  ============
2, RTL 4bd215a   60 in 61      36 in 47      687 in 688        24 in 47
4, RTL 4bd215a   60 in 60      36 in 47      684 in 684        24 in 47
8, RTL 4bd215a   60 in 60      36 in 47      688 in 688        24 in 47
2, RTL 5720429   60 in 59      36 in 36      684 in 684        24 in 34
4, RTL 5720429   60 in 59      36 in 36      698 in 698        24 in 34
8, RTL 5720429   60 in 59      36 in 36      687 in 687        24 in 34
===============  ============  ============  ================  ============

The tracker's change alone gave 36 in 37 at depth 4; the context's change brought it to 36. With two store
beats a burst the links still idle (pending row burst-changes).

On the RTL of 5720429 the eleven runs of ``design.json`` pass at depth 4 with ``wake_to_tx_cycles`` 10 and 32.00
GB/s in and out; ``random`` passes at seeds 1 to 10, where seeds 2, 3, 4, 6 and 7 failed before; at depths 2
and 8 every run passes except ``blockack`` at 2 and ``protocol`` at 8, which failed before too. Without R39's
fix ``random`` fails at seeds 1 and 3, and without the model's change at seeds 1, 4, 7 and 10.

``signoff run signoff/bmu.toml -j 4 --only lock,design,bench,coverage,mutants`` on commit 5720429::

   PASS  bench        16 of 16 items passed, 811 s
   PASS  coverage     8 of 8 items passed, 845 s
   PASS  mutants      2 of 2 items passed, 1333 s
   figures: bench_host_in_gbps=32 bench_link_out_gbps=32 bench_wake_to_tx_cycles=10 bench_mbist_cycles=2568

Coverage is 99.87% of lines and 99.82% of branches, as before. Mutants are 27 of 30 and 19 of 20, with
survivors 2, 6 and 20 over all modules and 99 in control. Mutant 20 holds bit 2 of the state memory's
address at 1, which only a table read can see now; the samequeue run reads every window start back (commit
819a1bb), which fails on a scratch copy with the mutant, and CI's function check on commit 3e64d29 gives 28
of 30 and 19 of 20. ``signoff run --only gatesim,size,equiv`` on the tree stage's stitched database
(``-D odb=build/flow/4_1_chains.odb``, the final netlist not being made yet): gatesim 24 of 24, size 2 of 2
(131,420 cells synthesized), equiv 6 of 6.

The layout
----------

The RTL of commit 5720429 adds 295 um2 of synthesized cells (18,762 against 18,467 um2), which at the
floorplan's target of 0.53 took the core one grid step larger each way. CI's function check failed on that
(``fail die_area_um2: 75209 (at most 74000)``), and the first start of this layout, on that floorplan, was
stopped in its global-route stage. At a target of 0.535 (commit 8f57542) the core is 327.24 x 218.16 um again,
53.6% at the floorplan, die 73,765 um2.

The flow of commit 3e64d29 adds two changes from trials on repair-4's RTL and placement. The tree stage
rebuilds every gated tree that has a net of three or more buffers spanning more than 50 um by bisection, every
leaf at one depth (28 trees: the frame-store banks, slots, read and east gates, two ingress gates and the
egress stages). Below bank 0's write gate one branch buffer had driven 10 leaf buffers on a 144 um net that
the router took 302 um around a macro, and its leaves' outputs spread from 336 to 520 ps at FF on the routes.
The global-route stage reads the first route's parasitics once, takes placement estimates for the nets that
its repairs make or change, and routes only those nets afterwards, in place of a second whole route.

``make route final gds FLOW_THREADS=8`` from the floorplan. Stage times::

   2_3_pdn 124 s   3_1_place 1,553 s   3_2_repair_mbist 840 s   4_1_cts 553 s   4_2_repair_mbist 1,967 s
   4_3_repair_shift 552 s   5_1_grt 1,926 s

The flow's timing, on placement parasitics up to the tree stage and on global-route parasitics in the
global-route stage::

   timing: 3_place func setup slow WNS -73.3 ps TNS -1219.6 ps, hold fast WNS -2.1 ps TNS -467.6 ps
   timing: 3_place mbist setup slow WNS -46.4 ps TNS -202.9 ps, hold fast WNS 4.6 ps TNS 0.0 ps
   timing: 4_1_cts_tree func setup slow WNS -187.3 ps TNS -63364.2 ps, hold fast WNS -82.0 ps TNS -55937.6 ps
   timing: 4_cts func setup slow WNS -72.8 ps TNS -5756.8 ps, hold fast WNS -3.1 ps TNS -4.6 ps
   timing: 4_cts mbist setup slow WNS -72.8 ps TNS -5119.9 ps, hold fast WNS -3.1 ps TNS -4.6 ps
   timing: 5_1_grt_routed func setup slow WNS -257.7 ps TNS -51410.9 ps, hold fast WNS -218.8 ps TNS -39741.3 ps
   timing: 5_1_grt func setup slow WNS -237.1 ps TNS -24013.8 ps, hold fast WNS -233.6 ps TNS -23526.0 ps
   timing: 5_1_grt mbist setup slow WNS -237.1 ps TNS -25007.2 ps, hold fast WNS -233.6 ps TNS -23525.8 ps

The placed setup misses the project's -50 ps target: the worst path runs from the linker's enqueue
registers to the tails memory's write mask through five slew buffers in a row (-73.3 ps), where the first
start on the larger core read -40.1 ps. The global-route stage took 32 minutes (repair 867 s, incremental
route 78 s; repair-4's: 2.4 hours on 12 threads) and left no overflow. Its setup repair holds on the
routes: -237.1 ps against repair-4's -528.1 ps at the same stage. The worst setup paths are the read bus into
``east_data`` (a repeater driving 51.2 fF, 659 ps of slew at the flop) and the steering's station scan from
the window tracker's claim flags (-224.8 to -155.9 ps at ``scan_station``), which the tree stage read at
-72.8 ps. The write lanes into the banks no longer lead. Hold is worse than repair-4's (-121.4 ps): the worst,
-233.6 ps, is a scan input between two window rows, ``g_row[14].count[4]`` clocked at 292.4 ps and
``g_row[1].row[5]`` at 594.1 ps at FF. The window rows' gated trees were not rebuilt: their root buffers drive
eight buffers each over 160 to 185 um of span (half perimeter), up to 792 ps of slew at their inputs
(``clkbuf_split_927/A``). The stage's ten rounds of scan-input delay cells (6,929 cells) left 50 scan inputs
below the 10 ps margin. 440 pins are over the slew limit at SS in the stage's report, 114 of them on clock
buffers.

Detailed routing of that database was stopped in its second round (90,666 violations after round 0). The
stage was run again from the same tree-stage database with up to 30 rounds of scan-input delay cells and a
second pass of them on the routes of the repaired nets (commit 6e944ff), at 4 threads beside the routing::

   timing: 5_1_grt_routed func setup slow WNS -257.7 ps TNS -51410.9 ps, hold fast WNS -218.8 ps TNS -39741.3 ps
   scan_hold: 7096 delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin
   groute: repair 1338 s
   groute: incremental route 45 s
   timing: 5_1_grt_first func setup slow WNS -226.5 ps TNS -28031.9 ps, hold fast WNS -171.3 ps TNS -15520.5 ps
   scan_hold: 1712 delay cells (BUFx2_ASAP7_75t_R) inserted, 0 scan inputs still below the margin
   groute: second scan-input pass 31 s
   timing: 5_1_grt func setup slow WNS -226.5 ps TNS -28509.1 ps, hold fast WNS -79.0 ps TNS -3797.9 ps

The first pass needed 22 rounds. On the new routes 534 scan inputs read below the margin again (worst -171.3
ps), because the pass had judged the nets that the repairs made on placement estimates; the second pass took
them to none. This database, made at ``FLOW_THREADS=4`` by the committed script (the same commands, with the
round count then written as a number), is repair-5's global-route database, and detailed routing started from
it at 8 threads. The stage's mode reports were not run on it. CI (``.ci/run`` on a clean clone, ``CI_CORES=4``,
beside the routing) passed on commit 6e944ff in 2,488 s.

Detailed routing ended with no violation in 5,192 s at 8 threads (92,630, 23,685, 21,111, 1,770, 750, 474,
366, 260, 153, 81, 22, 11, 11 and 0 after rounds 0 to 13; wire length 2,072,863 um). The final stage (93 s)
timed the extracted wires::

   timing: 6_final func setup slow WNS -288.3 ps TNS -52922.8 ps, hold fast WNS -56.2 ps TNS -919.0 ps
   timing: 6_final mbist setup slow WNS -288.3 ps TNS -55540.0 ps, hold fast WNS -56.2 ps TNS -919.0 ps
   timing: 6_final shift setup slow WNS 474.1 ps TNS 0.0 ps, hold fast WNS -56.2 ps TNS -919.0 ps

These are the flow's own figures, not sign-off's. Setup is 17.4 ps worse than repair-1's -270.9 ps (repair-4:
-554.2 ps) and hold better than repair-1's -129.8 ps. The GDS was being written when this record was made;
sign-off, the clock and slew counts and DRC have not been run on this database.

What stands
-----------

R37 is mended for bursts of three store beats or more and R39 is mended, both in the sign-off bench; two-beat
bursts on three links still idle the store (pending row burst-changes). The layout of this RTL has reached
a final database routed with no violation, but sign-off has not run on it, and on the flow's own final
timing setup (-288.3 ps at SS) misses repair-1's -270.9 ps while hold (-56.2 ps at FF) is better. At the global-route stage
setup (-226.5 ps) and hold (-79.0 ps) both read better than repair-4's there (-528.1 and -121.4 ps) and than
repair-1's final figures, on global-route parasitics. Not tried: rebuilding the window rows' gated trees and
repeaters on the read bus.
