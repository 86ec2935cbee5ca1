Plan
====

``bmu`` is the multi-link power-save buffer manager of a Wi-Fi 7 access point. The host DMA writes each
station's MPDUs once into a 48 KB frame store. When the station wakes on one of the three links (2.4, 5 and
6 GHz), the block sends the station's MPDUs on the waking link, keeps them in a 64-MPDU window per station and
TID until they are acknowledged or released, and retries the unacknowledged ones on the link that owns them,
also after an EMLSR link switch. The block is one flat level on ASAP7 with 21 SRAM macros and runs from one
1.0 GHz core clock, ``clk_core``. This document is the specification: it gives the structure, the pipelines
and their budgets, the floorplan and the clocking. What you see at the ports and registers is in the
interface document, which this one does not repeat.

Sizes
-----

=======================  ==============================================================================
Item                     Value
=======================  ==============================================================================
Stations, TIDs, queues   32 stations x 8 TIDs = 256 queues, queue q = station x 8 + TID
Cells                    384 cells of 128 bytes (four 256-bit beats), 48 KB
Cell id                  ``{pair[6:0], class[1:0]}``, class 0 to 2
Window                   64 MPDUs per queue, SN modulo 4096
Links                    3, each with a 128-bit TX port and a 96-bit event port
``STAGE_DEPTH``          egress staging per link in 256-bit beats, 4 as built, 2 to 8 accepted
=======================  ==============================================================================

Normal operation
----------------

MPDUs in. The ingress writer registers each host beat, decodes the header and admits the MPDU or discards it
(interface, Admission). An admitted MPDU takes its cells from the free list. The header becomes beat 0 of the
first cell and the payload follows, four beats to a cell. Beats go to the frame store's write buffer, and a
cell is enqueued on its queue only after all its beats are written. The queue counts an MPDU as complete when
its last cell is enqueued, and only complete MPDUs are ever started by a link.

Queues. A queue is one chain of cells in the next-pointer memory. The in-flight part runs from the in-flight
head (IH) to the cell before the pending head (PH), and the pending part from PH to the tail. Every enqueue
onto a non-empty chain links the new cell to the tail, even when the pending part is empty, and the cell count
covers every linked cell. A dequeue moves one MPDU from the pending part to the in-flight part by moving PH
past it, and unlinks nothing. A release frees cells from IH once their MPDUs are acknowledged or dropped.

The next-pointer entry of a cell holds the next cell together with that next cell's last-cell-of-MPDU flag
and its number of valid beats. A walk therefore knows how many beats to read from a cell before it reads the
cell, and an enqueue writes exactly one next-pointer entry (the link from the old tail). The information for
IH sits in the tails word and that for PH in the heads word.

Waking. A wake event on link L marks the station awake on L, and the wake steering reads L's station map row.
It chooses a TID that the map allows on L, that has work, whose owner is nobody or L and that is not already
chosen (its claim-pending flag). Retry work comes before new work. A retry is offered only once the linker has
no release work waiting for the TID, because a retry burst starts at IH. New work starts at PH, which a
release never moves, so it is offered while the TID's acknowledged cells are still being freed. The choice
sets the claim-pending flag in the same cycle, so the claim cannot fail, and the window tracker records the
claim (owner = L) with top priority. An idle link also scans the stations that are awake on it and have work,
one map row per free map cycle, so that MPDUs that arrive for an awake station are sent without another wake.

Reading. The link reader has one read context per link. A new burst starts at PH and sends complete MPDUs,
taking each from the queue's complete count as it starts it. A retry burst starts at IH, which is then the
first cell of the MPDU at the window start, and walks the in-flight part, sending every MPDU whose bitmap bit
is clear and following the pointers through the acknowledged ones without reading them. The claim's write
cycle delivers to the context the window start (for a retry) or the next SN to send (for new MPDUs), the count
of MPDUs in flight and, for a retry, the bitmap. The context needs them only from its second MPDU on: the MPDU
at the window start is unacknowledged by definition, and a new burst is chosen only while the window is not
full. A context that reaches its first MPDU boundary, or its burst end, before the delivery waits for it. The
reader issues at most one frame-store read a cycle, for a link with a free staging entry, round-robin, and a
waking link's first read has strict priority.

Burst changes. A context takes the start of its next burst as soon as it knows that its current burst ends,
which for a new burst is while the last cell of its last MPDU is read and for a retry burst is at its last MPDU
boundary. The start, its lookup and its delivery wait beside the context. Once the last read has been granted
and the last dequeue accepted, the burst end goes to a register of its own, where it waits until the burst's
dequeues are done, and the context starts the waiting burst in the same cycle. Between two bursts a link
therefore waits neither for its dequeues, nor for the window tracker to write the burst end, nor for a new
choice and lookup. This matters because a link takes at most half a beat a cycle, so two links that change
bursts at the same time leave the frame store idle. The window tracker admits a new burst's claim and burst end
in any cycle (Window tracker), so the three links can change bursts of three store beats or more together
without idling the store (review row R37). With MPDUs of two store beats (32 bytes or less) on all three links
the store still idles: a link's next burst is chosen only once the burst end before its current one is
written, a new burst waits for its claim's delivery before it decides its end, and the linker dequeues one MPDU
every other cycle, which such bursts on three links would use in full (pending row burst-changes).

Egress. Each egress stages ``STAGE_DEPTH`` beats, splits each 256-bit beat into two 128-bit TX beats and puts
the retry count into the TX header.

Acknowledgment. A block-ack from the owner is merged into the window bitmap, the window start moves to the
first unacknowledged SN, and the MPDUs passed are released to the free list one cell per linker slot. A
completion reports each move. When no MPDU is left in flight and no burst of the TID runs, the owner is
cleared. When holes remain, the TID's retry is armed.

Units
-----

======================  ======================  =======  ==============================================================
Unit                    Module                  Region   Contents
======================  ======================  =======  ==============================================================
Ingress writer          ``bmu_ingress``         west     Input register, header decode, admission (expected SN per TID,
                                                         station cell counts and limits), cell cutting
Control                 ``bmu_csr``             west     Registers, table access, MBIST control and status,
                                                         completion stream
Frame store             ``bmu_frame_store``     centre   Six banks of two macros with collars, six-beat write buffer
                                                         with two write lanes, a write register per bank, bank
                                                         arbitration, one read register after the bank select,
                                                         read spine to the east register
MBIST controller        ``bmu_mbist``           spine    March C- on all 21 macros at once, result per group
Cell linker             ``bmu_linker``          east     Free list, 256 queues, complete-MPDU counts, lookups, walks,
                                                         release engine, initialization of the pointer memories
Link reader             ``bmu_reader``          east     Three read contexts, retry bitmaps, credits, beat selection
Egress                  ``bmu_egress``          east     One per link: staging FIFO, 256-to-128 serializer, TX header
Event receiver          ``bmu_event_rx``        east     One per link: event register, decode, block-ack and release
                                                         FIFO of three entries behind an output register
Wake steering           ``bmu_wake``            east     Station maps, awake flags, map lookups, TID choice
Window tracker          ``bmu_window``          east     Operation arbiter, two-cycle release loop, shadows, flags,
                                                         window completions
Wrappers                ``bmu_sram_*``,                  One SRAM wrapper per macro type with its collar, the ICG, the
                        ``bmu_clock_gate``,              test clock mux and the reset synchronizer
                        ``bmu_clock_mux``,
                        ``bmu_reset_sync``
======================  ======================  =======  ==============================================================

The write buffer sits in the frame store and not in the ingress, because its slots are released by the loads
of the bank write registers cycle by cycle, and the lanes from its slots to those registers must stay within
one cycle.

Memories
--------

===================  ======================  =====  ====================================================
Function             Macro                   Count  Word
===================  ======================  =====  ====================================================
Frame store          ``fakeram_256x128``     12     half of a 256-bit beat; bank b's low macro holds bits
                                                    127:0
Next pointers        ``fakeregfile_128x64``  2      three cells a row, 21 bits each, of which bits 11:0
                                                    hold the next cell's id, last flag and beat count; copy
                                                    A serves allocation and release, copy B walks and
                                                    dequeues, both are written alike
Queue heads          ``fakeregfile_64x64``   1      four queues a row, 16 bits each: PH valid and PH
                                                    information
Tails and counts     ``fakeregfile_128x64``  1      two queues a row, 32 bits each: cell count, tail,
                                                    IH information
Window bitmaps       ``fakeram_256x64``      1      one queue a row, bit SN mod 64
Window state         ``fakeram7_256x32``     1      window start, owner, retry count, next SN to send
                                                    (7 low bits)
Station maps         ``fakeram_32x46``       3      one per link, one station a row: TID mask of the link
===================  ======================  =====  ====================================================

Beat j of cell ``{p, k}`` lies in bank ``(4k + j) mod 6`` at row ``2p + (4k + j) div 6``. Consecutive beats
of a cell sit in consecutive banks, and the three cells of a pair fill rows 2p and 2p + 1 of all six banks.

Station cell limits are held in flops beside the admission logic, which needs them in the header's cycle,
and not in the station-map rows. The expected SN of each TID (12 bits x 256) is also held in flops there.
The table lookups of a header are made in the cycle that it enters the decision stage, from registered keys
of the input FIFO head (the TID and station in one-hot form and the SN). The keys are formed a cycle earlier
from the entry that will be the head, so no mux of the FIFO entries lies in the lookup path.

ASAP7 ships only a stub model of the ``fakeram7`` macros and a model with the wrong ports for the register
files, so the project has one behavioural model per macro type with plain writes. The macros have a
typical Liberty view only, so every timing figure that rests on them is an estimate.

Cell linker
-----------

The linker works in slots of two cycles, c0 and c1. In each slot it can allocate one cell, enqueue one cell,
dequeue one MPDU and release one cell, twice the host's cell rate, so an MPDU's partial last cell costs the
host nothing. Every pointer memory uses its read port and its write port in both cycles of a slot. Each
operation owns fixed port cycles, reads in one cycle and writes in the next, and takes a same-row write of
the same cycle by forwarding, because a register file returns the old word when a row is read and written
in one cycle.

===========  =====================  =====================  =====================  =====================
Memory       Read c0                Read c1                Write c0               Write c1
===========  =====================  =====================  =====================  =====================
Next A       allocation (next of    release (next of IH)   release (append to     enqueue (link from
             the free head)                                the free tail)         the old tail)
Next B       walk                   dequeue (next of the   release (as A)         enqueue (as A)
                                    MPDU's last cell), or
                                    walk when idle
Heads        lookup                 lookup                 dequeue (new PH)       enqueue (PH when the
                                                                                  pending part is empty)
Tails        enqueue, or lookup     release, or lookup     release (IH, count)    enqueue (tail, count)
===========  =====================  =====================  =====================  =====================

Demand against supply in one slot, with one of each operation and three walking links:

===========  ===================  ====================  ===================  ====================
Memory       Reads needed         Reads available       Writes needed        Writes available
===========  ===================  ====================  ===================  ====================
Next A       2                    2                     2                    2
Next B       1 dequeue + walks    2                     2                    2
Heads        lookups              2                     2                    2
Tails        2 + lookups          2                     2                    2
===========  ===================  ====================  ===================  ====================

Walks need one read a cell. The three links together read at most one beat a cycle, which is half a cell
a slot, so copy B's spare read covers them with room for the walks through acknowledged MPDUs. A lookup
(the first cell of a new context) takes any read cycle of the heads or tails memory, ahead of every other
operation, so three wakes in one cycle look up at edges 3, 4 and 5. A lookup that takes the tails read of an
enqueue or a release delays that operation by one slot. Enqueue and release requests wait in short FIFOs, and
at twice the host's cell rate the linker catches up in the following slots.

The complete-MPDU count and a pending-valid flag per queue are flops in the linker, because the steering reads
every TID's work at once and an enqueue must know in its own slot whether the pending part is empty. Each count
is held as the state of a 9-bit linear-feedback shift register (x^9 + x^5 + 1) behind a clock gate per queue, so
a step up or down is a shift of the queue's own register and no queue needs an adder. Only the empty state and
the state after 384 steps are compared.

An enqueue and a dequeue decode their queue number in their read cycle into two 16-bit one-hot registers, so
the write cycle selects the queue's flags straight from flops. The enqueue takes the empty test for its link
write from the queue's linked flag and not from the cell count that the tails read returns, and a check in the
write cycle holds the two equal.

Same-queue cases in one slot, with E an enqueue of cell c, D a dequeue of the MPDU ending at cell m, and R a
release of cell IH (the order of effect in a slot is E, then D, then R):

=================================  ===================  ============================================================
Queue before the slot              Operations           Result
=================================  ===================  ============================================================
Empty                              E                    tail = IH = PH = c, count 1
Pending empty, in flight > 1 cell  E                    link tail to c, tail = PH = c, count + 1
Pending empty, in flight = 1 cell  E and R (IH = tail)  link tail to c, IH = PH = tail = c, count unchanged; the
                                                        new cell is forwarded as IH and nothing is lost
Pending empty, in flight = 1 cell  R                    count 0, queue empty
Pending one MPDU, nothing after    D                    PH invalid (pending part empty)
Pending one MPDU, nothing after    E and D              link m to c, PH = c (E comes first, so D sees the cell)
Pending several MPDUs              D                    PH = next of m, read from copy B with forwarding
Any                                D and R              independent: R works below PH, D at PH
=================================  ===================  ============================================================

The free list has one case of its own. When the last free cell is allocated in the slot of a release, the
released cell becomes both free head and free tail, and nothing is appended to a cell that has left the list.

This table follows the same-queue cases of the linked-list engine reference (Link-List Engine, queue pointer
and descriptor update: empty, single-cell and non-empty queue), with two differences. A cell is never passed
through without being linked, because a dequeued cell stays in flight, and the free-list append of a release
has its own write cycle, so it can never meet a link write on one port.

Window tracker
--------------

The window memories are single-port. An admitted operation looks up its queue's shadow flops in its first
cycle, which hold the whole state word, and writes its rows in its third. A block-ack, release, drop, retry
claim or table access also reads the memory rows in its second cycle, so the arbiter admits it only in a cycle
that follows one without an admission, and a waiting one keeps every other operation out of the cycle after an
admission. A new burst's claim and a burst end of a new burst read no memory row and push no release or
completion, so they are admitted in any cycle, and the three links can claim and end bursts at one operation a
cycle between them. Claims and drops come first
in link order, burst ends second with the links in turn, then block-acks and releases from the three event
receivers in turn (see `Event order`_), and table accesses from the control block last. A table request (address, data and kind) crosses from the control block in the
west through a register in the east, one beside the tracker and one beside the station maps, which adds one
cycle to every table access. The register drops the request in the cycle of its completion, because the control
block lowers its request only a cycle later. The window start, owner and retry count of every queue are also
held in shadow flops, every operation takes its state word from them, and an assertion checks every memory read
against them. The state word holds the next SN to
send rather than the MPDUs in flight, so a block-ack's write cycle only selects the new window start. The count
of MPDUs in flight, the number released, the release request and the completion are formed one cycle after the
write from registered values. Every shadow of the row (window start, owner, MPDUs in flight, retry count,
retry-limit and retry-armed flags) is written in that later cycle too, from the same registers, so the search
result drives only the memory inputs and one register per bit, not 256 rows. The claim-pending flag covers that
extra cycle, so no choice reads a stale owner or window-full flag, and the arbiter admits no lookup of a queue
before its shadow row is written. The steering reads only flags per TID (retry armed, new work, retry limit
reached, window full, owner), so that a choice needs no window start or count. Until a context has its
delivery, the loop takes its current MPDU to be the one at the window start, so that rule 2 holds in that gap
too. A retry burst that still waits beside a busy context matches no context, so the loop frees nothing of its
TID and owes every MPDU it passes until the burst end. The MPDUs still to free are a register per burst record,
because they are non-zero only during a retry burst. Each link has two burst records, one for the burst that is
ending and one for the next, so the steering can choose for a link whose burst end has not been written yet. A
burst end, block-ack or release finds its record by the queue, because the two records of a link never hold the
same queue. The stop and release flags are also kept per record. The reader is told only whether its link is
stopped, so a stop left over from the ending burst can end the next burst after its first MPDU, which costs
throughput but never frees a cell early. The claim-pending flag is not stored: a queue is pending while a
link's claim register or one of its burst records holds it, or while a loop operation on it is in flight. A
link's claim register loads in every cycle in which the link holds no claim and has a free burst record, and a
free record follows the choice in every cycle. These are the only cycles in which the steering may choose for
the link, so the choice drives no load enable.

====================  ====================================================================================
Operation             Write cycle
====================  ====================================================================================
Claim (link L)        owner = L; for a retry, retry count + 1 and the bitmap goes to L's context. The
                      steering has already handed the new count to the reader with the start, from the
                      retry-count shadow, so the first retry MPDU needs nothing from the claim
Drop                  the MPDUs in flight are released, window start = last SN sent + 1, retry count 0,
                      owner cleared, kind 3 completion
Burst end             MPDUs in flight + new MPDUs sent; owed MPDUs released; claim-pending cleared; owner
                      cleared when nothing is in flight or a release arrived during the burst
Block-ack             merge, advance, release, kind 2 completion; owner cleared when nothing is in flight and
                      no burst runs; retry armed when holes remain; the context stopped when the window start
                      passes its current MPDU
Release               owner cleared and retry armed, or, during the owner's burst, the burst stopped at its next
                      MPDU boundary
Table access          read the state word, or set window start (and the expected SN) on an empty queue
====================  ====================================================================================

While a retry burst runs on a TID, a block-ack frees MPDUs only up to the start of the MPDU that the burst is
sending and adds the rest to the MPDUs still to free, which the burst's end releases. A new burst sends MPDUs
past the last SN sent, which only its burst end adds to the MPDUs in flight, so a block-ack never frees a cell
that a new burst can still read. For the same reason a block-ack waits in its receiver while its TID's burst
has ended at a reader and the burst end is not yet written, since the window would take the burst's MPDUs as
outside it and arm no retry. A burst end can wait that long behind a retry burst's end, which waits for room in
the release path.

Event order
^^^^^^^^^^^

The three event receivers take turns. After a block-ack or release of link L is admitted, link L + 1 (mod 3)
is served first, then L + 2, then L. The burst ends of the three links take turns in the same way, with a turn
of their own that passes after each admitted burst end. Two links that change one-MPDU bursts every eight
cycles offer a claim and a burst end each per burst, which fills every admission, so in link order the third
link's burst end would wait until they ran out of work. Claims stay ahead of burst ends and events in link
order because the wake latency needs them first (R3). A link claims only into a free burst record, and only a
burst end frees one, so claims cannot keep a burst end out for long. Each turn is a register of three
ready-decoded masks, each naming the links ranked ahead of one link. It is loaded from the lookup registers
rather than from the grant, which keeps the grant's load unchanged. A burst end can be admitted in the lookup
cycle of another, so in that cycle the grant takes the new turn straight from the lookup registers. A burst
end's or receiver's grant gains one AND term per other link and nothing else, so the admit path is no deeper
than with link order, and the claim grants are unchanged.

A receiver's first operation waits behind at most one operation of each other receiver. Every grant ahead of
it passes the turn to a link between the one granted and it, and a link whose operation is still in the loop
is not a candidate. This gives the bound that the interface states, from the edge that accepts a block-ack
to the edge that raises its kind 2 completion on ``m_axis_cpl_tvalid``, when no claim, drop or burst end
waits, no other operation of the TID is in the loop, and both completion FIFOs can take the completion.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
Event register to the receiver's output register            1
Lookup admitted just before it is offered (no admission)    1
One operation of each of the two other receivers            4
Lookup, read and write registers                            3
Registers of the cycle after the write, completion output   2
Window completion FIFO, completion port register            2
Total                                                       13
==========================================================  ======

Without the two waits the total is 8 cycles. Each claim, drop or burst end admitted while the operation waits
adds at most two cycles, and an operation behind others of its own link waits for those first. With link
order, a flood of block-acks on links 0 and 1 kept link 2 out for as long as it lasted, because each of them
is offered again four cycles after its last admission and they alternate in the two free slots.

Release loop path
^^^^^^^^^^^^^^^^^

The arbiter predecodes the queue of every source beside its grant, so the lookup cycle selects the shadow row
with two one-hot selects of 16 and no queue bit fans out to every row. The lookup cycle also registers the
block-ack bitmap, rotated to window positions in the event receiver, which holds its head until the write
accepts it. The event receiver offers its head from an output register that refills from its FIFO, or straight
from the event register when the FIFO is empty. An operation is therefore offered in the cycle after its event
register as before, and no FIFO read mux lies ahead of the wire to the arbiter. Everything that depends only on
the event and the window start is formed in the read cycle and registered: the mask of positions whose SN lies
both in the block-ack's range and in the window, the positions at or above the window start, the mask of MPDUs
in flight, and the positions up to a retry burst's current MPDU. In the write cycle the loop merges the bitmap,
finds the first clear bit at or after the window start with two masked priority encoders (positions from the
window start up, then from 0), takes the found position as the low six bits of the new window start and
increments the upper bits only when the search wrapped, clears the passed bits and forms both words.

==================================================  =========
Budget at SS, 1.0 ns                                ps
==================================================  =========
Period                                              1,000
Setup uncertainty                                   -30
Bitmap macro clock to output (218 ps + 10%)         -240
Macro setup                                         -50
Collar input mux                                    -40
Left for logic and wire                             640
Merge and mask (2 levels)                           60
Two 64-bit priority encoders and select             200
Window start select, upper bits +1 on a wrap        90
Passed-bit clear mask and write word                100
Wire, 40 to 80 um                                   50
Planned total                                       500
==================================================  =========

Table writes (window start) are held in a register ahead of the write-data mux, so their hold buffers sit off
the loop. The loop ends at the two memories and at the registers of the cycle after the write, and the 256
shadow rows are loaded from those registers in that cycle, so their fan-out is not part of the budget.

Wake latency
------------

Edge 0 is the edge at which the wake event is accepted. The first TX beat must be valid by edge 10.

====  ========================================================================================
Edge  Step
====  ========================================================================================
0     Event register
1     Station map row captured by its macro
2     TID chosen from map, awake flag, work, owner shadow and claim-pending flags; claim-pending set
3     Lookup of PH (heads) or IH (tails) captured by the macro; the claim enters the loop
4     First cell in the reader's read-request register
5     Frame-store address captured by the bank
6     Read register after the bank select, beside the spine
7     East register at the end of the spine
8     TX header in the egress output register, tvalid high
====  ========================================================================================

Three wakes accepted in one cycle choose in link order in the same cycle. Their lookups take edges 3, 4 and
5 (one read a cycle on each pointer memory, lookups ahead of everything else), their first frame-store reads
go out at edges 5, 6 and 7, and their TX headers are valid at edges 8, 9 and 10. The worst case has no cycle in
hand, so no stage may be added to this path. The header enters the TX register directly whatever the state
of ``tready``, because the egress's skid register (section Frame store and egress credit) holds a half-beat
only behind a stalled TX beat. A station that wakes on two links one cycle apart is served by both when it has
two TIDs with work; the second link skips the TID the first one chose. A full completion stream never delays
a claim.

Frame store and egress credit
-----------------------------

Each bank does one access a cycle, and the read has priority. Writes reach the banks through two register
stages, so that no path runs from the choice of a beat over the long lane wires to the macros. In the first
cycle the write buffer, which holds six beats, picks its two oldest beats that are not on a lane and
registers the picks. A beat can be picked only while every older beat for its bank is on a lane, so each bank
takes its beats in the order they arrived and the two picks are for different banks. In the second cycle two
write lanes carry the picked beats from their slots to a write register beside each bank's macros. A bank
register writes its beat in every cycle in which the read does not take the bank. It takes the lane's beat
when it is empty or writes in that cycle. When the read holds a full register, the lane keeps its beat for
the next cycle, and the other lane takes the oldest beat that is not for that bank. A slot is free once its
beat is in a bank register. The picks for each case of the lanes (both free, lane 0 keeping, lane 1 keeping)
are made side by side from registers, so the read request reaches only the bank pins, the bank registers'
hold and load enables, the lanes' select between the picks and the release of the two lane slots.

A bank therefore writes in every cycle in which the read leaves it free and a beat for it has been in the
buffer for two cycles, the cycle after another of its writes included, and beats for the other banks pass a
beat that waits. A beat is written at the earliest in the third cycle after the one in which it enters the
buffer, and it holds its slot for at least two cycles, so at one beat a cycle two slots hold beats on their
way. The other slots take the beats that wait while the read holds their bank. Over any run of cycles the
host sends at most half of its beats to one bank, plus one, and each link reads at most half of its beats
from one bank, plus one, because the shortest MPDU has two beats, consecutive beats of a cell lie in
consecutive banks and a bank can repeat only across a cell boundary. One bank is therefore asked for at most
one access a cycle, plus four, over any run. The hardest cases are the host writing two banks alternately
(two-beat MPDUs in cells of one class) while the three links read the same two banks in step, three cycles on
each, and the same host stream while the links read long MPDUs in step, three cycles on each of four banks.
A cycle model of the write path (``scripts/write_buffer_model.py``, which models this pick and the one before
it) takes at most four of the six slots in these cases and in random patterns that stray from them (links out
of step, gaps between reads, single-beat cell tails, streams biased to one bank), so ``wr_ready`` stays high
and the host keeps one beat a cycle. With the pick before it, where a beat waited for every older beat of its
bank to be written, a bank took a beat from the buffer only every other cycle and the model refuses the host
in both cases.

A cell is enqueued once none of its beats is on the write port, in the buffer or in a bank register, two
cycles later than with the banks written straight from the buffer.

The reader issues a read for link L only when L's staging has a free entry, counting reads in flight. From a
staging pop to the refilled entry the loop is four cycles, so a depth of 2 keeps one link at its full half beat
a cycle, and three links can take one and a half beats a cycle against the store's one.

Each egress has a 128-bit skid register beside its TX register. The serializer hands on a half-beat in every
cycle in which the skid register is empty. The half goes to the TX register when that register is empty or
its beat moves in this cycle, and to the skid register otherwise. A stalled TX register reloads from the skid
register when ``tready`` returns. A staging pop therefore depends only on flops, and ``tready`` drives nothing
but the load enables of the two registers, so the port's input budget never reaches the reader's credit and
grant. While ``tready`` stays high the skid register stays empty, and pops and TX beats keep the timing of a
single output register.

Throughput
----------

The requirement is one 256-bit beat into and one out of the frame store every cycle, 32 GB/s each way. With all
three links draining, the design meets it on the workload and while the three links change bursts of three
store beats or more together (Burst changes): with 60-byte MPDUs on three stations woken at one edge, the middle
36 store beats take 36 cycles, and with MPDUs of 1 to 2,000 bytes on 24 stations the middle half leaves at one
beat a cycle. It misses it with MPDUs of two store beats on all three links (the middle 24 store beats in 34
cycles, pending row burst-changes). The testbench measures both ways on a sustained workload of mixed short and long MPDUs as
``FIGURE host_in_gbps`` and ``FIGURE link_out_gbps``, counting frame-store beats, the worst wake latency seen as
``FIGURE wake_to_tx_cycles``, and the BIST run as ``FIGURE mbist_cycles``.

Clocks, reset and test
----------------------

``clk_core`` enters on the north edge and reaches the root in the middle of the spine, where
``bmu_clock_mux`` selects ``test_clk`` while ``test_mode`` is high. Macros and flops hang on one tree. Clock gates
are ``bmu_clock_gate`` instances of the kit's ICG, with the test enable driven by ``test_scan_en``, on the
staging FIFOs and other wide register groups.

The tree is built to ASAP7's 60 ps of clock-pin slew at TT. Every leaf whose sinks span more than 70 um (half
the perimeter of their box) is split in two, each half on a leaf buffer of its own at the same depth; the
window rows' registers, each placed beside the logic that reads it, are the leaves that need it
(``flow/clock_leaves.tcl``).

Control flops have a synchronous reset, because ASAP7's scan flops have no asynchronous one. Large per-queue
arrays have none, because ASAP7 has no flop with a reset input and a reset gate on every bit would cost a cell a
bit. The linker's per-queue counts and flags are cleared by its pointer initialization, two queues a row (also
in ``mbist`` mode), and the window tracker's shadows by its row initialization. The ingress's expected-SN and
station-limit rows each have a clock gate, which a registered copy of the reset opens, so they load their reset
values through their write data while reset is held. Reset must therefore be held for at least two cycles.
``bmu_reset_sync``
retimes ``rst_core_n``, holds it released while ``test_mode`` is high, and feeds a pipelined reset tree of two
stages to each region. After reset the linker writes its 128 pointer rows, the window tracker its 256 rows and
the steering its 32 map rows, all at once. No port accepts a transfer until the last of them ends. In ``mbist``
mode the collars hold the macros, so the initialization is skipped and only the register path opens.

==========  ===========  ==============  ===============  ===========
Mode        test_mode    test_scan_en    test_mbist_en    Clock
==========  ===========  ==============  ===============  ===========
func        0            0               0                clk_core
mbist       0            0               1                clk_core
shift       1            1               0                test_clk
==========  ===========  ==============  ===============  ===========

``test_mode`` and ``test_mbist_en`` are static during a test and change only while ``rst_core_n`` is low, so a
mode is always entered and left through reset.

MBIST. With ``test_mbist_en`` high, each collar's input muxes give the macro to ``bmu_mbist``. One March C-
engine, {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}, drives one registered request to
all 21 collars. Each collar ignores addresses beyond its depth, expands the background bit across the word,
checks the read data one cycle after a read, and keeps a sticky fail flag. The run takes 10 x 256 operations
and a few cycles of flush, about 2,570 cycles, against the limit of 12,000. The collars add a mux at each macro
input and a comparator on each output, and no register on a functional path.

Scan. Every flop but the reset synchronizer's is replaced by ``SDFHx1`` and stitched into 16 chains of equal
length (within 5%), ordered by location after global placement, the MBIST logic included.

Floorplan
---------

The outline is a rectangle with width to height 1.5 to 1, sized for 52% utilization (cells, taps and macros
over the core) at the first synthesis. The macros take 19,188 um2 (12 x 16.72 x 84.0 for the frame store, and
2,334 um2 for the other nine). With A the synthesized cell area, the core area is ``(19,188 + A) / 0.52`` and
its height ``sqrt(area / 1.5)``. For about 7,700 um2 of cells that is about 280 x 186 um. The run record gives
the figures of each synthesis.

The frame store sits in the middle. Its north row of three banks is flush with the core's north edge and its
south row with the south edge, which leaves an 18 um spine between the two 84 um rows. In each bank the left
macro is mirrored (MY) and the right one is not (R0), so both pin edges face a 16 um collar channel that holds
the collars and the bank write registers. One read register after the bank select sits in the spine, because a
register per bank would hold 1,536 flops for the 256 that one read a cycle needs. Three banks of 2 x 16.72 + 16 um take about
148 um. The channel was 10 um until global routing of the frozen RTL's placement overflowed in the north row's
first channel, where 278 macro inputs, 256 macro outputs, the write registers and the write lanes' repeaters
met (``runs/place-6.rst``). The two write lanes and the read bus run east and west on M6 over the two macro rows (about 1,300
free M6 tracks a row) and drop into each collar channel on M5 and M7 over the macros beside it. The spine keeps
the remaining west-to-east control nets, the MBIST controller and the clock root, because its 18 um give fewer
than 900 usable horizontal tracks.

The west strip (about 45 um) holds the ingress writer and the control block beside the host pins. The east strip
(about 100 um) holds the linker's four register files in a column beside the frame store, pins facing east,
with the three station maps in a second column at its south end. The window tracker's bitmap and state macros
stand flush with the core's north-east corner, pins facing west, so that the window rows' logic lies on one
side of them. Between the columns and the east edge lie the window rows, the reader, the steering, the event
receivers and the three egress units, each beside its link's pins.

The window macros stood in the second column until route-3, whose placer spread the window rows' cells on both
sides of the state macro. Every row with cells on both sides then crossed the macro on M6, the only layer over
it that runs east and west, and global routing overflowed there by about 4,000 tracks (``runs/route-3.rst``).
The link pins share the east edge below the window macros, about 132 um for 735 pins (3.7 M4 tracks a pin).

========  =========================================================================================
Edge      Pins
========  =========================================================================================
West      ``s_axis_host_*``, ``m_axis_cpl_*``
East      link 0 (TX, then events), link 1, link 2, from north to south, below the window macros
South     ``test_*``
North     ``clk_core``, ``rst_core_n``, centred
========  =========================================================================================

Signals use M1 to M7. Every third M7 track over the whole block is kept free for the SoC's radio control bus,
as routing blockages alone, which the global router also counts. M8 and M9 carry only the power grid.

Power grid
----------

The grid has M1 and M2 followpins, M5 straps, M8 straps and M9 straps that are the block's supply pins. M7
carries no strap. Every via stack from M5 to M8 is one cut wide and lands its M7 pad on one of the block's own
tracks, so no reserved track carries a via. Each stack is four cuts tall at each via level, because a taller
stack closes more M6 tracks (one for about every 0.064 um of pad).

=====================  ==========================================================================================
Part                   Drawn
=====================  ==========================================================================================
Core M5 straps         0.12 um, VDD and VSS 0.192 um apart, every 5.376 um, on free M7 tracks
Core M8 straps         1.6 um, every 20 um
M9 straps (pins)       1.6 um, every 10 um, a VDD and a VSS strap over the station maps and the linker column
Frame-store macros     core M5 straps drop onto the macros' M4 rails
Other nine macros      local grid over each macro: M5 straps of 0.12 um every 0.768 um and M8 straps of 1.2 um
                       every 5.6 um, stacked to each other and joined to the M9 straps above
=====================  ==========================================================================================

Static drop is judged with every macro active at its locked power (6 mW for each 256x128 and 3 mW for each
other macro) on top of its Liberty power, and at most 3% of 0.7 V (21 mV) per rail. The solver holds every
M9 pin at the supply, and each macro draws its current through its own M4 rails, so a small macro's current is
concentrated where its few rails meet the grid. Take a station map (5.8 mW, 8.3 mA in 6.1 x 11.2 um) as the
worst case and split the 21 mV as follows:

================  ======  ====================================================================================
Part              Budget  Sized so
================  ======  ====================================================================================
M8 to M9          3 mV    1.2 um M8 (0.33 ohm/um) runs at most 4 um to the M9 strap over the column
Stacks            7 mV    a 4-cut stack is 7.05 ohm (V5 11.8, V6 and V7 8.2 ohm a cut), and 16 stacks a map
                          give 0.44 ohm, 3.7 mV when they share evenly
M5                5 mV    eight 0.12 um straps (3.86 ohm/um) a map, at most 2.8 um from an M8 strap
Rails and margin  6 mV    macro rails, followpins, and an unevenly shared current
================  ======  ====================================================================================

A frame-store macro (8.8 mW, 12.6 mA) is 16.7 um wide and crossed by three core M5 straps and four M8
straps, so about 12 stacks carry its current. The standard cells draw 0.2 to 0.4 mA a stack. The trials
solved the whole grid with OpenROAD's solver on a placed database (``runs/ir-1.rst``, commit 519514f), and
the chosen grid left 12.2 mV on VDD (a frame-store macro) and 13.0 mV on VSS (a station map).
``make ir-trial`` repeats such a trial. IR_SET changes any value that ``flow/pdn.tcl`` sets, for example
``make ir-trial IR_SET="m8_pitch=20.0 local_rows=8"``, and IR_DB names the placed or routed database.

Rules
-----

1. The owner of a TID changes only in the loop's write cycle, and its shadow follows in the next cycle, while
   the steering still keeps off the TID. A TID whose claim-pending flag is set is chosen by no other link, so a
   recorded claim never fails.
2. While a retry burst runs on a TID, the loop frees only up to the start of the burst's current MPDU and adds
   the rest to the MPDUs still to free. The burst stops at its next MPDU boundary when a block-ack, a release
   or a drop has moved past it, and its burst end frees what is owed. No cell is freed while a link can read
   it.
3. An enqueue, a dequeue and a release of one queue in one slot follow the case table above.
4. A block-ack or release from a link that does not own the TID changes nothing. A block-ack bit outside the
   current window is ignored. Both are counted.
5. A retry keeps its SN and raises the retry count. Past the configured limit the unacknowledged MPDUs are
   dropped, freed as in rule 2, and reported.
6. While ``test_mbist_en`` is high, the ingress accepts register packets only and answers every other packet
   with an error completion, and the event and TX ports accept and send nothing.
7. The window tracker has its own completion FIFO. When it has no free entry, the arbiter holds only the
   operations that write a completion (advancing block-acks and drops). Claims, burst ends, releases and table
   accesses go on, and each event receiver keeps up to four block-acks and releases (three FIFO entries and
   the output register), so wakes and dozes pass a held block-ack. No event is ever dropped.
8. An MPDU is admitted only with the TID's expected SN. A discarded MPDU does not move it, so a queue never
   has a gap in its SNs and a release by count always frees the right MPDUs.
9. A link starts only a complete MPDU. The reader takes one from the queue's complete count before it reads
   it, so an MPDU that the host is still writing is never sent.
10. Full acknowledgment clears the owner in the loop's write cycle when no burst of the TID runs, and
    otherwise in the burst-end update, so a TID never stays owned by a link that has nothing in flight.
11. A retry is offered only when the linker has no release work for the TID, so a retry always starts from
    the cell at the window start.
