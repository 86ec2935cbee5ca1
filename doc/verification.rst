Verification
============

The block is verified at its ports by the self-checking testbench in ``tb/``, whose scoreboard follows the
reference model (``model/bmu_model.py``). The twelve runs of ``design.json`` form the bench that binds at a
release. Five more runs of the same testbench are registered as an extra bench in ``signoff/bmu.toml``,
because ``design.json`` holds twelve runs at most. ``signoff`` runs the extra bench for coverage and
mutants only, and its mutants check requires every run to pass with no mutant on.

Runs and the cases added to them
--------------------------------

=======================  ==========================================================================
Run                      Case
=======================  ==========================================================================
``reset``                Four resets in mid-traffic. In the last two, two register reads wait at
                         the completion port as the reset enters, a register read, a wake on every
                         link and every ``tready`` are offered in every cycle of the reset and the
                         initialization, and an access is made in the cycle the ports open.
                         Then four resets whose fall lies at a rising edge, 1 ps after one, 0.4 of a
                         period after one and 1 ps before the next, each with every source offering.
                         Every reset of the run but the first, the one with scan mode raised inside
                         it included, is followed by an access in the cycle the ports open.
``mbist``                An access in the cycle the host port opens in MBIST mode, and another after
                         the mode is left through reset.
``admission``            Station limit against cells freed while a header waits (below). An MPDU
                         sent in the cycle after one whose ``tlast`` came early (on its 51st or
                         2nd beat), with 20 cells free, for another station and for the same
                         station at its cell limit, and the same with ``tlast`` late and with two
                         idle cycles between. Each second MPDU must be admitted.
                         Last, six times from a quiet store with every station dozing, one-cell
                         MPDUs sent and acknowledged bring the cells stored since reset to a
                         multiple of 128, and one-cell MPDUs of stations 0 to 23 fill the store
                         to 130, 129, 2, 1, 130 and 128 free cells, so the ring's commit pointer
                         stands just below its wrap. A 96-byte MPDU whose ``tlast`` comes one
                         beat early is then followed back to back by a 33-cell MPDU (130, 129
                         and 128 free: admitted), a 3- or 2-cell MPDU (2 and 1 free: discarded
                         with reason 1) and a ``STATUS`` read, which must be answered with the
                         free cells; in the fifth the read comes before the MPDU (review row
                         R38).
                         Then, from a quiet store, a 33-cell MPDU of station 9 followed back to back
                         by 24 two-beat MPDUs of 24 other queues. The long MPDU's cells reach the
                         frame store only after its ``tlast`` and the linker enqueues one cell every
                         second cycle, so the short MPDUs are stored while its cells wait, more of
                         them than the ingress records queues for, and the host waits (below). All
                         25 must leave on their own queues, whole.
``wake``                 Idle scan: station 1's MPDU on link 1 while the lower-numbered awake
                         station's only work is a TID owned by link 0, or left out of link 1's
                         map, for three pairs of links. A wake on a link while the TID's
                         acknowledged cells are still being freed, on three pairs of links, must
                         reach TX in 10 cycles. The same wake for retry work runs only with
                         ``+wake_retry_release``, which no bench run sets, because the block misses
                         the bound there (222 cycles, pending row wake-retry-release).
                         Then, from reset, links 0 and 1 take wakes of 14 stations each, one a
                         cycle, with one 60-byte MPDU on every TID, while link 2 serves station
                         28 alone. Link 2 must send its eight MPDUs within 120 cycles of the wake,
                         with TX ``tvalid`` low for at most 12 cycles between two of them.
                         Then twice from reset, with 100-byte and then 60-byte MPDUs, one on each
                         TID of stations 3, 4 and 5, woken on links 0, 1 and 2 at one edge, and
                         once with 360 cells of MPDUs of 1 to 2,000 bytes on random TIDs of
                         stations 0 to 23, each woken on all three links; the middle half of the
                         store beats, counted at every second TX beat of an MPDU and at its last,
                         must leave at one a cycle (review row R37). The same with 20-byte MPDUs
                         runs only with ``+burst_changes``, which no bench run sets, because the
                         block misses it (pending row burst-changes).
``workload``             Ends with the host at one beat a cycle for 10,000 cycles, MPDUs of 24
                         stations in turn (1 to 16 and 1,500 to 2,000 bytes), station s awake on
                         link s mod 3 only, each MPDU acknowledged 40 cycles after its last TX beat.
                         ``tready`` must not fall while no completion waits, and nothing may be
                         discarded. Then, from reset and with every cell taken once, the host
                         writes banks 2 and 3 alternately (two-beat MPDUs in class-2 cells) while
                         the three links read the same banks in step, after three three-beat
                         MPDUs (banks 2, 3 and 4). Under the current pick no run of the bench
                         puts a beat in the fifth or sixth slot (section Mutants). Last, three times from reset, the
                         host sends 64 two-beat MPDUs into class-1 cells (banks 4 and 5 in turn),
                         its first header taken at the edge at which the three links take wakes of
                         stations whose MPDUs sit in class-1 cells, or 1 or 2 cycles later.
                         ``tready`` must stay high while no completion waits, 128 beats in 128
                         cycles. Three more times from reset the same host stream (56 MPDUs) meets
                         the three links reading long class-1 MPDUs in step, three cycles on each
                         of banks 0, 1, 4 and 5, and then five-beat MPDUs that read bank 4 six
                         cycles in a row: 112 beats in 112 cycles (section Write-buffer order).
``samequeue``            Every queue: two one-cell MPDUs on each of the 256 TIDs, drained over the
                         three links, a window start write on every idle queue, and a second round
                         from the new SNs.
``mbist`` with           One run for each macro type with a faulty model (below).
``+macro_fault``
=======================  ==========================================================================

Closed ports in reset
---------------------

A monitor in every run (``tb/bmu_tb_closed.sv``) requires every ``tready`` and ``tvalid`` output to be low,
and no transfer to complete, from the third rising edge after ``rst_core_n`` falls until the host port opens.
That is the edge at which the logic behind the ports enters reset. The reset run offers transfers in each of
those cycles. Before each of its last two resets it also stalls two register reads at the completion port, so
that a completion beat is waiting as the reset enters, and the run fails if none is. Transfers at the first
two edges of a reset are counted and printed, not failed, because the interface allows them.

The monitor was seen to fail twice. On the RTL of commit 7a5a05a, which closed the ports at the fourth edge,
the ``reset`` and ``mbist`` runs fail at the third edge (``tready`` and TX ``tvalid`` still high, event and TX
transfers completing). With only the completion port's ``tvalid`` reset one edge late, the ``reset`` run fails
at the third edge of both offered resets.

The monitor counts edges from the time of the fall, which the bench records as it drives ``rst_core_n`` low,
not from the value it samples at the edge. A fall at the very time of a rising edge is not counted at that
edge. The interface lets a fall in an edge's setup window be seen one edge later, and the RTL sees such a
fall one edge later, since the synchronizer's clear takes effect after the reset pipeline has sampled at that
edge. Counting from the recorded time keeps the monitor independent of the order in which the simulator runs
the two events. With that edge counted, the ``reset`` run fails at the reset whose fall lies at an edge, with
every ``tready`` and two TX ``tvalid`` outputs still high and transfers completing at the third counted edge,
and passes the other three.

The first cycle after reset is checked after every reset of the ``reset`` run but the first of the
simulation, at the entry into MBIST mode, and in the ``mbist`` run without a faulty macro after leaving the
mode. A register read, and in functional mode a wake on every link, is queued while the ports are closed,
and each must be accepted in the cycle the host port opens. In MBIST mode only the host port opens, so only
the read is offered. The runs show the ports open 262 cycles after the first edge with reset released in
functional mode, and 6 cycles after it in MBIST mode, where the 256 table rows are skipped. With the
MBIST-mode read expected one cycle after the port opens, the ``mbist`` run fails at the entry into the mode
(the read is accepted at cycle 38, the cycle the port opens).

Not checked, and why:

- The setup window itself. Both the RTL and the gate-level runs have no delays, so a fall 1 ps before an edge
  is seen at that edge. Only the fall at the edge's own time step stands in for a late one.
- Ports while ``test_mode`` is high. The interface specifies none in scan mode, so the bench raises
  ``test_mode`` only inside a reset, with ``test_clk`` still, and checks that no port opens while the reset is
  held, that the ports open 262 cycles after the release and that the first access is accepted. Scan shift
  runs on netlists (``scripts/scan_shift_sim.sh``).
- A reset shorter than two cycles, which the plan rules out.

Station limit after a free
--------------------------

The station's limit is set to 24 cells and two 1,500-byte MPDUs (12 cells each) are sent on link 2 and
left unacknowledged. With the completion port held, register reads are queued and then a third 12-cell
header, which is refused for the limit and waits in the ingress once the completion path is full. The
first MPDU is then acknowledged. The header must be admitted exactly at the limit and sent while the
completion port is still held. The number of reads that leaves the header waiting, rather than queued
behind a read, depends on the completion path's depth, so 2 to 7 reads are tried and one round at least
must show the late admission (5 reads on the RTL). The reference model accepts either outcome for a header
whose verdict depends on when its station's cells are freed, and follows what the ports show.

Write-buffer order
------------------

The bank-order case at the end of the ``workload`` run takes every cell once from reset, so that the free
list hands out cells in order and every class-1 cell holds an MPDU of stations 2 to 5. Station 2's 64 MPDUs
are then sent and acknowledged on link 0, which leaves only class-1 cells free. Links 0 to 2 take wakes of
stations 3, 4 and 5 at one edge, and the host's 64 two-beat MPDUs for dozing stations follow 0, 1 or 2
cycles later, so that every host beat goes to bank 4 or 5 in turn while the three links read the same two
banks. The case checks the three offsets it sets, and fails if ``tready`` falls while no completion waits
or if the 128 beats take more than 128 cycles.

On the RTL of commit 667683e the three offsets gave 128 beats in 137, 136 and 137 cycles, with 9, 8 and 9
refusals, at ``STAGE_DEPTH`` 2, 4 and 8, and on the RTL of commit aaa06a5 128 beats in 128 cycles.

The bank-runs case that follows fills the store the same way with station 2 in every class-1 cell, returns
those 128 cells, and stores two 1,500-byte MPDUs for each of stations 3, 4 and 5, whose cells are all class 1.
The three links then read these long MPDUs in step, three cycles on each of banks 0, 1, 4 and 5, while the
host's 56 two-beat MPDUs go to banks 4 and 5 in turn, 0, 1 or 2 cycles after the wakes. It fails on the same
terms over 112 beats. On the RTL of commit aaa06a5 it gave 112 beats in 129 cycles with 17 refusals at each
offset (``STAGE_DEPTH`` 2, 4 and 8), because a bank then took a buffered beat only every other cycle. On the
RTL of commit a158ed8 both cases give every beat in one cycle at each offset and depth.

The bank-runs case then runs three more times with 100-byte MPDUs for stations 3 to 5 (five beats, a
one-beat second cell), whose tails make the links read bank 4 six cycles in a row at each MPDU boundary. Beats
for bank 4 then pile up behind the held bank register, and one waits behind an older beat that is not on a
lane, which no other run reaches. On the repaired RTL (commit dec5dd4) it gives 112 beats in 112 cycles at
each offset at ``STAGE_DEPTH`` 4, and the workload run passes at 2 and 8 (``make depths``); it was not run on
the RTL before. With it, ``signoff run signoff/bmu.toml -j 6 --only
lock,design,bench,coverage`` on commit dec5dd4 leaves two points of the pick uncovered: three eligible beats
at once, so that the second pick must pass over one, and both lanes keeping their beats in one cycle.

The cases do not look inside the block, so they cannot show that the beats meet in the write buffer as
described. They depend on the free list's order after reset and on the cycle at which each burst starts, and
a change to either could let them pass without reaching the hazard. The bench's link model acknowledges
station 2's MPDUs with one block-ack after the burst, not one per MPDU. Offsets of 3 to 5 cycles are not run;
the write path's cycle model (plan, Frame store) runs offsets 0 to 5.

MBIST fail groups
-----------------

Each macro model inverts bit 0 of row 0 on reads when ``+macro_fault`` names its type, so every instance of
that type fails. Exactly the type's group must fail and every other group pass. The frame store's model also
takes ``+macro_fault_at``, which makes only the instance whose path contains its text faulty (for example
``g_bank[2].u_half_hi.``) and prints that instance's path, so one failing collar among the twelve can be
tested alone.

=======================  =========  ========  ===========================  =================================
Macro type               Instances  Group     RTL run                      Synthesized netlist (1_synth.v)
=======================  =========  ========  ===========================  =================================
none                     21         none      ``mbist``                    pass, 121 s
``fakeram_256x128``      12         0001      extra bench                  pass, 121 s
``fakeregfile_128x64``   3          0010      extra bench                  pass, 117 s
``fakeregfile_64x64``    1          0010      extra bench                  pass, 113 s
``fakeram_256x64``       1          0100      extra bench                  pass, 115 s
``fakeram7_256x32``      1          0100      ``design.json``              pass, 112 s
``fakeram_32x46``        3          1000      extra bench                  pass, 114 s
=======================  =========  ========  ===========================  =================================

``scripts/mbist_faults.sh NETLIST`` (``make mbist-faults NETLIST=...``) runs the same cases on a netlist in
Icarus with the kit's cell models and ``tb/gate/mbist_fault_tb.v``, three at a time (``MBIST_JOBS``).
``scripts/mbist_faults.sh rtl`` runs them on the RTL in Verilator, because Icarus does not read the RTL's
struct literals. The netlist column above is from commit c7df245 on the synthesized netlist of the flow run
then in progress, with every run reading ``MBIST_STATUS`` at 2,568 cycles. With ``--wrong-group`` every
faulty case expects the next group; on that netlist the six faulty cases failed, the clean one passed and the
script exited 1.

The script also runs one case for each frame-store macro, with only that macro faulty. Such a case passes
when the in-band read of ``MBIST_STATUS`` shows exactly group 0001 failing and the model reports exactly one
faulty instance.

=========  ======================  ========  ======================  =====================================
Bank       Faulty macro            Group     RTL                     Synthesized netlist
=========  ======================  ========  ======================  =====================================
0 to 5     ``u_half_lo`` alone     0001      pass, each of the six   pass, each of the six, 123 to 134 s
0 to 5     ``u_half_hi`` alone     0001      pass, each of the six   pass, each of the six, 124 to 138 s
=========  ======================  ========  ======================  =====================================

Both columns come from commit 2561072, every run reading ``MBIST_STATUS`` as ``0a080012`` (2,568 cycles,
group 0001). The netlist is the Yosys step of the flow's synthesis on that RTL (ORFS's ``1_2_yosys.v``, which
``make synth`` copies to ``1_synth.v``), 121,653 cells, and the seven type cases passed on it again (113 to
126 s). On the RTL, ``--wrong-group`` failed all 18 faulty cases and passed the clean one, and the script
exited 1. With a text that matches both macros of bank 1, the model reports two faulty instances, which fails
a bank case. The netlist was not run with ``--wrong-group``.

On repair-1's final netlist (``6_final.v``, RTL of commit 667683e, placed, routed and stitched) all 19 cases
pass, every faulty case reading exactly its group, about 70 s a case. With ``--wrong-group`` on that netlist
the 18 faulty cases failed, the clean one passed and the script exited 1.
On repair-2's final netlist (RTL of commit f66d545) all 19 cases pass again, 62 to 91 s a case (9.5 minutes,
three at a time); ``--wrong-group`` was not run on it.

Mutants
-------

``signoff run signoff/bmu.toml -j 3 --only lock,design,bench,mutants`` draws 30 mutants over all modules and
20 in control logic. The runs below draw the same mutants.

=============  ==============  ===============  ==============================================================
Commit         All             Control          Control survivors
=============  ==============  ===============  ==============================================================
76cc438        29 of 30        14 of 20 (70%)   93 ingress, 94 and 99 reader context, 98 window shadow row,
                                                102 and 109 linker queue flags
3c8b6aa        29 of 30        18 of 20 (90%)   94 and 99 reader context
36b5485        29 of 30        18 of 20 (90%)   94 and 99 reader context
f66d545        28 of 30        19 of 20 (95%)   99 reader context
e01d8b9        29 of 30        19 of 20 (95%)   99 reader context
d0ebdd7        28 of 30        18 of 20 (90%)   94 and 99 reader context
dec5dd4        28 of 30        18 of 20 (90%)   94 and 99 reader context
29f39ac        28 of 30        18 of 20 (90%)   94 and 99 reader context
5720429        27 of 30        19 of 20 (95%)   99 reader context
3e64d29        28 of 30        19 of 20 (95%)   99 reader context
=============  ==============  ===============  ==============================================================

The last three rows draw from the RTL of the write buffer's six slots and bank order, so their draw differs
from the rows above. The row of commit 29f39ac is CI's function check on a clean checkout (``signoff run
signoff/bmu.toml -j 8 --only lock,design,bench,coverage,mutants,placement,goals``); its survivors over all
modules are 2 and 6. In the row of commit f66d545 (repair-2's whole sign-off) mutant 6 survives besides 2: it
inverts bit 0 of a constant in the bank decode, which touches only slot 4's bank mask. Under the bank-order
pick the first beat into slot 4 was always for bank 2, and a bank-2 beat that is also written to bank 3 is
overwritten there by the real bank-3 beat. The two-bank stress case leads with three three-beat MPDUs, so
that the first beat into slot 4 was for bank 3, which the mutant never writes.

Under the pick of commit a158ed8, in which a lane keeps its beat until the bank register loads it, the bench
no longer reaches slots 4 and 5. On a scratch copy the mutant was applied to each slot and bank (bank b's
decode compares with b xor 1). Every variant on slots 0 to 3 fails the ``workload`` run, and every variant on
slots 4 and 5 passes the eleven runs tried (all but the MBIST fault run). The write path's cycle model holds
at most three beats when the three links read one bank pair in step, three cycles on each bank, at host
offsets 0 to 5. Mutant 6 therefore survives whenever the draw puts it on slot 4 or 5.

The row of commit d0ebdd7 (both repairs of repair-3, ``signoff run signoff/bmu.toml -j 4 --only
lock,design,bench,coverage,mutants``, 870 s for the mutants) has survivors 2 and 6 over all modules and 94
and 99 in control. Mutant 94 holds ``ctx_retry`` at 1 in link 1's ``end_early``, so that a new burst's last
MPDU is dequeued at its end rather than while its last cell is read. A case in which each link in turn serves
one station alone, with one or two 60-byte MPDUs on every TID, gave the same TX timing with and without the
mutant on a scratch copy (70 and 104 edges for link 1), so the case was not kept and mutant 94 stands as a
survivor that no run tells apart.

The row of commit 5720429 (R37's and R39's repair, ``signoff run signoff/bmu.toml -j 4 --only
lock,design,bench,coverage,mutants``, 1,333 s for the mutants) draws from the new tracker and contexts. Its
survivors over all modules are 2, 6 and 20, and in control 99. Mutant 20 holds bit 2 of the state memory's
functional address at 1 (``rtl/bmu_sram_256x32.sv``, line 26), so queues q and q + 4 share a row. The tracker
now takes its state word from the shadows, and only a table read and the shadow assertion read the memory, so
the bench did not see it. The samequeue run reads every window start back after writing all 256 (commit
819a1bb). On a scratch copy with the mutant, built without assertions, the read of queue 0 returns
queue 4's start (106 for 102) and the run fails; on the RTL it passes. CI's function check on a clean
checkout of commit 3e64d29 (``-j 4``, 1,133 s for the mutants) kills it, which leaves 2 and 6 over all modules
and 99 in control.

Committed-MPDU record
---------------------

The ingress records the queue of each MPDU whose cells are stored but not yet passed to the frame store, eight
at most, and holds the host's next ``tlast`` while the record is full. The admission run's last case fills
it: a 33-cell MPDU, whose cells are handed on at one every second cycle once its ``tlast`` is in, followed by
24 two-beat MPDUs of other queues. On the RTL at ``STAGE_DEPTH`` 4 the host waits 40 cycles in that case and
every MPDU leaves on its own queue (quick Verilator build of the admission run, ``BENCH PASS``); the run also
passes at ``STAGE_DEPTH`` 2 and 8.

The one-line fault that makes the record nine deep (``MPDU_DEPTH`` 9 in ``rtl/bmu_ingress.sv``; the read and
write pointers stay three bits wide) passes the eleven other runs of ``design.json`` on a scratch copy with
the fault (quick Verilator builds, ``BENCH PASS`` each). With it the ninth entry overwrites the long
MPDU's queue while its cells still wait, and the rest of its cells are linked to a short MPDU's queue. On a
scratch copy with the fault the admission run fails in this case: with assertions compiled the linker's
assertion "first-cell flag of queue 139 out of step" stops it at edge 55,733; with assertions left out
(``verilator --no-assert``) the scoreboard reports at the TX ports a header of type 15 on link 2 and MPDUs of
stations that are not awake on their link, and the run ends in ``BENCH FAIL``.

Burst changes
-------------

The wake run's burst-change cases time the store beats on the three TX ports while the links change bursts
(review row R37). Quick Verilator builds of the wake run, with ``+burst_changes`` so that the 20-byte case runs
too, on the RTL of commit 4bd215a (before) and commit 5720429 (after), each with the testbench of 5720429:

===============  =======================  =======================  =======================  =======================
``STAGE_DEPTH``  100-byte MPDUs           60-byte MPDUs            mixed, 1 to 2,000 bytes  20-byte MPDUs
===============  =======================  =======================  =======================  =======================
2, before        60 store beats in 61     36 in 47                 687 in 688               24 in 47
4, before        60 in 60                 36 in 47                 684 in 684               24 in 47
8, before        60 in 60                 36 in 47                 688 in 688               24 in 47
2, after         60 in 59                 36 in 36                 684 in 684               24 in 34
4, after         60 in 59                 36 in 36                 698 in 698               24 in 34
8, after         60 in 59                 36 in 36                 687 in 687               24 in 34
===============  =======================  =======================  =======================  =======================

A span one cycle shorter than the beats comes from two links whose counted TX beats fall in one cycle. The
mixed case fails before only at depth 2, so the 60-byte case is the one that shows the fault at every depth.
The 20-byte case stays open: with two store beats a burst the links' next bursts are chosen only once the
burst end before the current one is written, a new burst waits for its claim's delivery before it decides its
end, and three links would need the linker's whole dequeue rate (pending row burst-changes).

Runs outside the sign-off bench
-------------------------------

The sign-off bench runs each test once, at ``STAGE_DEPTH`` 4 with seed 1. On the RTL of commit 5720429, quick
Verilator builds of ``random`` pass at seeds 1 to 10 at depth 4 and at seed 1 at depths 2 and 8, and every other
run of ``design.json`` passes at depths 2 and 8 except these two:

=====================  ======================================================================================
Run                    First error
=====================  ======================================================================================
``protocol``, depth 8  ``retry burst not stopped after the event`` (link 0, queue 155, SN 29, at edge 10362)
``blockack``, depth 2  ``event turn: no block-ack on link 1 waited behind the flood``
=====================  ======================================================================================

Before that commit ``random`` failed at seeds 2, 3, 4, 6 and 7 and at depths 2 and 8 with ``new burst while
retry work waits``. Two causes were traced. The reference model expected a retry even while the linker was
still freeing the TID's acknowledged cells, during which the block offers only new work (plan, Waking): in
``random`` at seed 1, queue 184's ``rel_busy`` stayed high from edge 2591 to 2649 and the steering chose new
work at 2648 (traced on the RTL with R37's fix and without R39's), and the RTL of 5720429 with the model
unchanged fails there too (edge 2666), as it does at seeds 4, 7 and 10. The model now allows a new burst while a release of
the TID may still run, by the same serial estimate of the linker's release that bounds the free cells. The
other was a fault of the block (review row R39). The first of the two runs above is not traced; the second is a
timing assumption of the event-turn case, which at depth 2 no longer builds the queue it checks. Both are listed
as open in the README.

The row of commit 36b5485 comes from ``signoff run signoff/bmu.toml -j 3 --only
lock,design,bench,coverage,mutants``, with the reset and MBIST cases above in the bench. That run gave:

========  ==================================================================================  =======
Check     Result                                                                              Time
========  ==================================================================================  =======
bench     pass, 16 of 16 items, 30.8 s of RTL simulation                                      445 s
coverage  pass, 100% of 2,330 lines and of 1,092 branches with the extra bench, 99.6% and      454 s
          99.5% by the runs of ``design.json`` alone
mutants   pass, 29 of 30 over all modules (96.7%) and 18 of 20 in control logic (90%)         1,444 s
========  ==================================================================================  =======

Survivor 2 remains a survivor in that check, which does not read the proof below.

The station-limit case catches 93 (a waiting header's station count not lowered) in the admission run. The
every-queue case catches 98 (the shadow row of queue 217 loaded every cycle), 102 (queue 226's flags never
written) and 109 (queue 75's linked flag never cleared) in the samequeue run.

Two control survivors remain:

- 94 keeps link 1's reader context from ending a new burst early, while its last cell is read. The context
  then ends the burst at the MPDU boundary with the same dequeue, a few cycles later. The interface fixes no
  cycle for a burst's end, so the mutant is equivalent at the ports as specified. Only a block-ack timed
  inside those cycles would tell the two apart, and the scoreboard refuses such a block-ack as timing
  dependent.
- 99 loads link 0's dequeue cell and continuing flag in every cycle instead of when the dequeue is issued.
  The two differ only for a continuing dequeue that the linker takes two or more cycles after its issue,
  because the context moves to the next MPDU's first cell in the cycle after the issue. The linker then
  writes the queue's pending head from that cell, and clears its pending flag when nothing else waits in the
  queue. The burst's next dequeue writes both again from its own cell, and the last one always carries the
  right cell, because the context holds its cell until the burst ends. No lookup reads the queue in between,
  since the window tracker keeps the TID claimed until the burst end, which follows the last dequeue. An
  enqueue in between can write the pending head, and the next dequeue overwrites that too. The mutant is
  therefore equivalent at the ports, although the linker's pending flag is wrong for a few cycles.

  A copy of the RTL of commit ff032be with the mutant in link 0's context, and a probe beside it that
  compares each entry the linker takes with the one issued, shows this on the bench (not kept). The workload
  run has one such dequeue, of queue 7 with cell 214 and no continuing flag in place of cell 274 with the
  flag, and the linker's assertion "dequeue on queue 7 with an empty pending part" fires at the next dequeue
  of that queue. The random run has one more, on queue 170 with more work queued, and no assertion. Run to
  their ends, both pass, and their port traces (every host beat, event, TX MPDU and completion with its
  cycle, 10,887 and 8,261 lines) are the same line for line with and without the mutant. The mutants check
  reads the RTL without its assertions, so it cannot see the flag either. The mutant is not proved
  equivalent. The two designs' linker tables differ for those cycles, which the matched-signal induction of
  ``formal/cpl_data_proof.sh`` cannot express, so the claim rests on the argument above and on these runs.

Survivor 2 of the draw over all modules loads the completion data register in every ``out_load`` cycle, so
``m_axis_cpl_tdata`` takes the completion FIFO's head entry also in cycles in which no message is ready. Such a
load always leaves ``m_axis_cpl_tvalid`` low, and AXI4-Stream leaves ``tdata`` undefined while ``tvalid`` is
low, so the mutant is equivalent at the ports as specified. ``formal/cpl_data_proof.sh`` proves it in Yosys. It
matches ``bmu_csr`` against a copy with the mutant, compares the data output only while ``tvalid`` is high and
every other signal in every cycle, and proves all 2,398 matched signals by induction from equal states (8 s,
commit af6419f). The kit's clock gate is read as the AND of clock and enables, so the enable of every gated
register is among the proved signals. The completion port is driven straight from these registers, so the
proof holds at the block's port. With ``--load-while-stalled`` the copy also loads while a beat waits at the
port, the 64 data bits stay unproven and the script fails.
