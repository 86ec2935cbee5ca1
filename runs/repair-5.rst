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
