Protocol models
===============

The window tracker, the wake steering and the cell linker decide together
which link owns a TID, which cells a link may still read and when a cell goes
back to the free list. These replay rules are checked with two Murphi models. The message model (``formal/bmu_messages.m``)
treats the host, the ingress writer, the steering, the read contexts, the
window tracker, the linker and the link MACs as actors that exchange
messages, and every interleaving of those messages is explored. The pipeline
model (``formal/bmu_pipeline.m``) follows the same rules clock by clock
through the steering, the two-cycle release loop and the two-cycle linker
slot, with the window row, its shadows, the claim-pending flag and the
pointer memories held as explicit tables.

Both models contain the replay rules taken for the specification. Where the
plan as first written gave a different rule, or none, the model was run once
with the plan's version, and the counterexample it found is listed under
`Findings`_.

The models differ from the present text of the specification in two
places. They advance the next SN to send as each new MPDU starts, where the
specification adds a new burst's MPDUs to those in flight at its burst end,
so in the models a block-ack during a new burst can acknowledge the burst's
earlier MPDUs and the release split applies to new bursts as well as
retries. Their event queues hold one entry, where the specification gives
each receiver a FIFO of four.

The pipeline model also keeps the release loop and the read contexts as
they were before the repair of review rows R37 and R39: it admits one loop
operation every other cycle, reading the window row before it writes it,
and a burst end leaves its context only after the last dequeue is applied.
The RTL now takes the row's state from its shadows, admits a new burst's
claim and burst end in any cycle, frees a context once its last dequeue is
accepted, and holds a block-ack while its TID's burst end is not yet
written. The model has not been changed or run for that repair.

Running the models
------------------

``make model`` runs ``formal/run_models.sh``. For each model the script
generates C with rumur, compiles it with ``cc -O2 -mcx16`` into
``build/formal/``, and runs the verifier with four threads and a limit of
300 s. Progress lines are printed as the verifier runs, and the full output
is kept in ``build/formal/<model>.log``. The script prints PASS or FAIL for
each model and exits non-zero when a verifier reports an assertion, an
invariant, a read of an undefined value, a cover that was never reached, a
state with no enabled rule, a failed liveness property, or when it runs past
the limit or cannot be built. You can also give it model names, or the path
of a ``.m`` file such as a modified copy under ``build/``.

``make model`` is not part of CI. Run it after every change to the rules in
the specification, and change the models in the same commit.

The figures below come from runs at commit 876a16d on the shared 15-core
machine with a load average of about 11, so the times vary with the load.
The message model ran under ``formal/run_models.sh``. The pipeline model
passed the script's limit of 300 s there, and its verifier, built by the
script, was then run alone with a limit of 900 s. Its state count is the
one recorded before the event-order check and the second record were added
(169 s on a quieter machine), because the check adds no state and the
second record is off, so the time is the load's. ``make model`` reports the
pipeline model as failed (over 300 s) on a machine this busy.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - bmu_messages
     - 4,016,419
     - 24,993,724
     - 216 s
     - no error, every cover reached, liveness holds
   * - bmu_pipeline
     - 3,916,431
     - 34,584,713
     - 322 s
     - no error, every cover reached (the two of the second record
       vacuously)

The message model had 2,787,010 states before the stop rule of the second
record was added.

Message model
-------------

The model has one station and one TID on two links. Its actors are these:

.. list-table::
   :header-rows: 1

   * - Actor
     - Behaviour in the model
   * - Host
     - Sends MPDUs of one or two cells in sequence order and runs at most one
       MPDU ahead of admission. After a discard it resumes at the expected
       sequence number that the error completion carries.
   * - Ingress writer
     - Admits an MPDU only if its SN is the TID's expected SN and the free
       list holds all its cells, and otherwise discards it with an error
       completion. It writes and enqueues the cells one at a time, with any
       delay between them, and counts the MPDU as complete with its last
       cell.
   * - Link MACs
     - Send wake and doze alternately, release at any time, and block-acks
       with any subset of the MPDUs the station holds, at any start sequence
       number, stale or duplicated.
   * - Event receivers
     - Take one event at a time from a queue per link. A wake for an awake
       station or a doze for a dozing one is an error.
   * - Steering
     - Chooses the TID for an awake link with the guard of the
       specification, sets the claim-pending flag at once, or drops the
       window when the retry limit is reached.
   * - Read contexts
     - Read one cell per step and check each cell against the MPDU they
       expect. A retry walks from the in-flight head and skips acknowledged
       MPDUs, and a new burst reads from the pending head. A context can be
       stopped at any step by the stop of the link's other burst record.
   * - Window tracker
     - Records claims and burst ends, merges block-acks under the range and
       window mask, advances the window start, splits the release into cells
       to free now and MPDUs owed, and clears the owner.
   * - Linker
     - Frees the in-flight head one cell per step.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Links
     - 2
   * - Window
     - 2 MPDUs
   * - Sequence numbers
     - modulo 8
   * - Cells per MPDU
     - 1 or 2
   * - Cell pool
     - 3 cells
   * - Retry limit
     - 1
   * - Event queue per link
     - 1 entry
   * - Discard completions queued
     - 1

Sequence numbers are stored relative to the window start, and every advance
moves them all down by one. All the rules use only differences of sequence
numbers and positions modulo the window, so this loses no wrap or alias, and
it saves a factor of up to eight in states. Links and cells are symmetric
(Murphi scalarsets).

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - One link holds the TID
     - At most one link has a claim or a read context on the TID, the
       claim-pending flag is set exactly while one does, and a context that
       reads belongs to the owner.
   * - Full acknowledgment leaves no owner
     - With no claim or context and every sent MPDU acknowledged, the owner
       is none.
   * - No cell leaked
     - Free cells plus linked cells make the pool, and the chain walk from
       the in-flight head has the length of the count.
   * - No cell freed while readable
     - The linker never frees the pending part or the cell a context points
       at. Every frame-store read is of a cell in use that holds the SN and
       part the context expects, so a freed or reused cell is never sent as
       an MPDU.
   * - Order
     - A context reads MPDUs in rising SN order within a burst, and each
       header read must carry the context's next SN.
   * - Acknowledged only what the station holds
     - Every set bit of the window bitmap stands for an MPDU in the window
       that the station has received.
   * - Everything can drain (liveness)
     - From every state a state is reachable with no claim, no owner, no
       release work and no linked cell. Together with the check that every
       state has an enabled rule, this is the deadlock check.

Fourteen covers show that the model reaches the cases that matter, for
example a stale block-ack bit behind the window, a release held back for a
read context, a retry that skips an acknowledged MPDU, a drop, a discard of
an MPDU that arrives out of sequence, and a burst stopped by the link's other
record.

The message model leaves out the following:

- more than one station or TID, a third link, a window larger than two and a
  pool larger than three cells (an earlier version with four cells explored
  4,983,885 states in 290 s with another run sharing the machine, so the
  pool was cut to three),
- event queues of two entries (an earlier version passed 34 million states
  in 420 s and was stopped),
- completions for window advances and drops, and the completion FIFO of
  rule 7,
- the station's cell limit, changes to the station maps, reset and MBIST,
- block-acks from a link on which the station is dozing.

Two restrictions keep the small sequence space from producing aliases that
the 12-bit sequence number of the design rules out. The station reports
MPDUs at most one window behind the window start, and the host does not
admit an SN while a queued block-ack still names its previous use.

Pipeline model
--------------

One firing of the clock rule is one ``clk_core`` cycle. Its parameters are
the inputs that arrive at the edge: a host action, at most one event from
one link, and whether TX staging has room for a cell. Every unit computes
its next state from the registers as they stand, and the edge commits all of
them at once.

.. list-table::
   :header-rows: 1

   * - Unit
     - Timing in the model
   * - Event receivers
     - A wake or doze takes effect at the edge. A block-ack or release waits
       in the receiver's register until the arbiter admits it.
   * - Steering
     - Chooses from the owner shadow, the window-start shadow, the
       claim-pending flag, the work flags and the release-work count, in link
       order, and sets the claim-pending flag at the same edge. It does not
       choose the TID while a loop operation on it is in its read or write
       cycle.
   * - Release loop
     - When idle, admits one operation (claims, then burst ends, then events
       from the receivers in turn) and reads the window row, checking
       it against the shadows. In the next cycle it writes the row and both
       shadows. One operation is admitted every other cycle. Events for
       other TIDs take loop cycles without touching this TID. The RTL writes
       the shadows one cycle after the row and keeps the steering off the TID
       until then, so the model's single write step stands for both cycles.
   * - Read context
     - Reads the in-flight head or the pending head in the cycle after the
       choice, then one cell per cycle when TX has room. The first MPDU of a
       retry is sent at once, and later MPDUs wait for the bitmap row that
       the claim's write delivers. A new burst requests a dequeue after the
       last cell of each MPDU and starts the next MPDU after it is applied.
   * - Linker
     - Applies one enqueue, one dequeue and one release in each two-cycle
       slot, from the values at the start of the slot, by the case table
       below.
   * - Second burst record
     - Off unless ``SECOND_RECORD`` is set (see `Second burst record`_). A
       burst of another TID ends on link 0 when its reader is free, also
       while this TID's burst end on link 0 still waits. Its burst end goes
       to the loop ahead of events, this TID can be chosen for link 0 while it
       waits, and its stop can reach this TID's context chosen on link 0. A
       link's later burst end waits until the earlier one is admitted.

The pointer memories are explicit. The next-pointer word of a cell holds its
successor and its last-cell flag, and it is written only when a cell is
linked after it, so the tail's word and the free-list tail's word are
unwritten and reading either is an error. The tail's last-cell flag is held
in the tails word.

The linker slot follows this case table. Here x is the cell that the enqueue
allocates, z the last cell of the dequeued MPDU and h the in-flight head that
the release frees.

.. list-table::
   :header-rows: 1

   * - Case at the start of the slot
     - Result
   * - Enqueue onto an empty chain
     - In-flight head, pending head and tail become x.
   * - Enqueue with the pending part empty
     - The tail's word points to x with the tail's last flag, tail and
       pending head become x.
   * - Enqueue with the pending part not empty
     - The tail's word points to x, tail becomes x.
   * - Dequeue, z is not the tail
     - Pending head becomes z's successor.
   * - Dequeue, z is the tail, no enqueue
     - Pending head becomes none.
   * - Dequeue, z is the tail, enqueue of x
     - Pending head becomes x.
   * - Release, h is not the tail
     - In-flight head becomes h's successor.
   * - Release, h is the tail, no enqueue
     - The chain becomes empty.
   * - Release, h is the tail, enqueue of x
     - In-flight head becomes x.
   * - Release with the enqueue taking the last free cell
     - Free head and free tail become h.
   * - Release with other free cells
     - The free tail's word points to h, free tail becomes h.
   * - Any enqueue and release together
     - The count changes by the enqueue less the release in one write.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Links
     - 2
   * - TIDs
     - 1, with loop operations of other TIDs as inputs
   * - Window
     - 2 MPDUs
   * - Sequence numbers
     - modulo 8, relative to the window start
   * - Cells per MPDU
     - 1 or 2
   * - Cell pool
     - 4 cells

The checks are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - Claim never fails
     - The claim's write cycle finds the owner none or the claiming link.
   * - One link holds the TID
     - As in the message model, with a claimed context always the owner in
       the shadow.
   * - Shadows match the window row
     - At every read cycle and at every edge.
   * - Full acknowledgment leaves no owner
     - As in the message model, on the owner shadow.
   * - No cell lost or leaked
     - Free count plus chain count make the pool, the chain walk reaches the
       tail and passes the pending head, and the free-list walk reaches the
       free tail over free cells only.
   * - No cell freed while read
     - The release never frees the pending part or a cell that a context
       points at, and every frame-store read and every pointer read is of a
       cell in use with the contents the context expects.
   * - Event order
     - An event that has the turn is never passed by an event of the other
       link, and every admission passes the turn to the next link. A waiting
       event therefore sees at most one event of the other link admitted
       ahead of it, and it waits at most three edges that claims and burst
       ends leave free: the write of the operation admitted before it
       arrived, then the admission and write of the other link's event.

Covers show each same-queue case of the table: enqueue and release with the
pending part empty, and enqueue, dequeue and release in one slot with a
pending part of one cell and of more than one. They also show the release of
the tail and a dequeue that reaches the tail in an enqueue's slot, a release
that meets the last free cell, a choice held back by the loop, and a second
link that loses a same-cycle choice, and an event that waits behind the
other link's event. Two covers belong to the second record, a burst of this
TID running while the other record's end waits and the other record's stop
reaching this TID's context. They count as reached when ``SECOND_RECORD`` is
off, so in the default run they show nothing.

The pipeline model leaves out the following:

- a third link (an earlier version with three links took 292 s with a
  three-cell pool, and with four cells it passed 10 million states in
  15 minutes and was stopped),
- retry counts and drops, stale block-acks and the completion FIFO, which the
  message model or other runs cover,
- the port schedule of the pointer memories inside a slot, the reserved
  wake-lookup read cycle, the reader's pointer reads against the port budget,
  and the frame-store banks,
- two link events at the same edge. Two events can still meet in the
  arbiter, because an event waits in its receiver until it is admitted.

Because the port schedule and the banks are not in either model, two known
cases are neither shown nor ruled out here: three simultaneous wakes that need
three pointer lookups within one slot's single reserved read cycle, and the
writer held to half rate by two links draining with a staging depth of 2.
The wake run and the sustained workload run must cover them.

Second burst record
-------------------

The design gives each link two burst records, so that a link can be chosen
for a TID while the end of its previous burst still waits in the release
loop. Both models hold one TID, and the two records of a link never hold the
same TID, so the second record enters them as a burst of another TID. The
stop flag that the reader sees is shared by both records, so the other
burst's stop can end this TID's burst.

The message model has no timing. It lets the other record's stop reach a
context at any step, which covers a stop left over from an ending burst as
well as one that arrives during the burst, and it runs with this rule.

In the pipeline model the other TID's burst ends on link 0, waits for the
loop ahead of events, and lets this TID be chosen for link 0 in the
meantime, whose context its stop can reach when it is chosen. With
``SECOND_RECORD`` set the run takes longer than five minutes, so the file is
committed with it off and ``make model`` leaves the second record out. A copy
under ``build/`` with it set was run once at commit 876a16d, with the
verifier built as the script builds it and a limit of 1,200 s:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - bmu_pipeline, ``SECOND_RECORD`` set
     - 9,484,367
     - 109,047,000
     - 805 s
     - no error, every cover reached, the two of the second record included

Two larger versions were stopped at five minutes without a result, one that
let the other burst's stop reach this TID's context at any time and one with
a burst of the other TID on either link and its claim.

Even with ``SECOND_RECORD`` set, the pipeline model leaves out the other
TID's claim, its time on the reader, a second burst on link 1, and the
lookup of a record by queue in the loop.

Findings
--------

Each counterexample below was found by running a copy of the model under
``build/`` with the plan's rule in place of the specification's. Traces are
summarized with sequence numbers counted from 0.

Sequence gap after a discard (message model). With one cell free, SN 1 (two
cells) was discarded and SN 2 (one cell) was admitted behind SN 0. The link
sent SN 0, and the next header it read carried SN 2 where the window
expected SN 1. The specification admits an MPDU only with the expected SN,
so SN 2 is discarded too, and the host resends from SN 1.

Retry from a stale in-flight head (message model). SN 0 and SN 1 were sent,
a block-ack acknowledged SN 0, and the same link was chosen to retry SN 1
while SN 0's cell waited in the linker. The retry context started at the
in-flight head, which was SN 0's cell, and the linker freed that cell under
it. The specification does not choose a TID while release work for it is
outstanding.

MPDU started before it is written (message model). With work defined as a
non-empty pending part, the link started SN 1 when only its first cell was
enqueued and ran off the end of the chain inside the MPDU. The specification
counts complete MPDUs and starts only those.

Owner kept after full acknowledgment (message model). Link 0 sent SN 0, ended
its burst and received a block-ack for SN 0. The owner stayed link 0, so link
1 could not serve the TID. A shorter trace had a link claim the TID and doze
before sending anything. The specification clears the owner when the window
start reaches the next SN with no context active, and the burst-end update
does the same.

Block-ack between choice and claim (message model). Link 0 was chosen to
retry SN 0, and a block-ack for SN 0 was merged before the claim was
recorded. Counting the context as active only from its claim, the loop freed
SN 0's cell, which the retry context then pointed at. The context must count
as active for the release split from the cycle its TID is chosen, with SN W
as its current MPDU for a retry and N for new work.

Owner kept after a drop (message model). The retry limit was reached and the
window was dropped with link 0 still the owner, with nothing in flight. A
drop must clear the owner as a full acknowledgment does.

Choice during a loop write (pipeline model). A link owned the TID with retry
work flagged. A block-ack from that link that acknowledged every sent MPDU
was in its write cycle when steering chose the TID for the link's retry from
the flags and shadows as they stood. The write cleared the owner and queued
the acknowledged MPDU's cell for release, the context read the in-flight head
in the next cycle, the linker freed that cell, and the context read the freed
cell. Steering must
not choose a TID while a loop operation on it is in its write cycle, and in
a design that forms the release request or the flags a cycle after the
write, not until they are visible either. With only the write-cycle half of
the rule the model passes (4,108,705 states). The model also masks the read
cycle, because the write would stop a context chosen in that cycle before
its first MPDU, and the link would have to choose again.

Dequeue at the tail in an enqueue's slot (pipeline model). The plan gives
forwarding only for a release of the tail. A one-cell MPDU that ended at the
tail was dequeued in the slot that enqueued the next MPDU's first cell, the
pending head became none, and the next MPDU could not be started. The
dequeue must forward the new cell as the pending head.

Last free cell and a release in one slot (pipeline model). The enqueue took
the only free cell while a release appended its cell to the free list, and
the free head was lost. The released cell must become the free head and free
tail.

Release before a dequeue (pipeline model). When a dequeue is applied one slot
late, a block-ack that arrives right after an MPDU's last cell releases that
MPDU while the pending head still points at it. The release limit must treat
the MPDU as the context's current one until its dequeue is applied. The
model passes with a late dequeue and this rule (4,375,265 states).

Event order in the arbiter. With the event receivers served in fixed link
order, a block-ack on link 1 waited while link 0's events took every
admission, through a full wrap of the model's sequence numbers. The
specification's other rules kept this safe, but the wait has no bound. The
specification and the RTL now serve the event receivers in turn after claims
and burst ends, and the pipeline model checks the bound.

The rules that the models settle for the specification, beyond those already
in it, are these:

- A discard completion carries the TID's expected SN, and the host resumes
  there.
- A TID's context is active for the release split from the cycle the TID is
  chosen, with W (retry) or N (new work) as its current MPDU.
- Between MPDUs a context's current MPDU is the next one, and a retry context
  takes the next MPDU's first cell when it reads the last cell of the one
  before. An MPDU stays current until its dequeue is applied.
- A retry claim clears the retry-ready flag, and a block-ack from the owner
  sets it while holes remain.
- A drop clears the owner.
- The first MPDU of a retry burst is sent without waiting for the bitmap row,
  because it is the window start. Later MPDUs wait for the claim's write.
- Steering does not choose a TID while a loop operation on it is in its read
  or write cycle.
- Block-acks and releases from the three event receivers are admitted round
  robin after claims and burst ends.
- A burst ends only after its last dequeue is applied.
- The linker slot follows the case table above.

Testbench cases
---------------

Each counterexample must be reproduced at the block's ports by a directed
testbench case:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case
   * - Sequence gap after a discard
     - Leave one free cell, stream SN n (two cells) and SN n+1 (one cell) back
       to back, and check that both are discarded and that n is sent first
       after the resend.
   * - Retry from a stale in-flight head
     - Send SN n (one cell) and n+1 (two cells) on link 0, acknowledge only n,
       and check that the retry that follows at once sends n+1 with a correct
       header and that the free count rises by one.
   * - MPDU started before it is written
     - With the station awake and its queue empty, hold host tvalid low for
       100 cycles inside a two-cell MPDU and check that no TX beat leaves
       before its last beat is written.
   * - Owner kept after full acknowledgment
     - Acknowledge everything link 0 sent, queue a new MPDU and wake only link
       1, and check that link 1 sends it with no release event. Repeat with a
       doze on link 0 right after its claim.
   * - Block-ack between choice and claim
     - Present a block-ack for SN n on link 0 in the cycle after link 0 is
       chosen to retry n, and check the free count and that no TX beat of n
       follows the acknowledgment.
   * - Owner kept after a drop
     - Exceed the retry limit on link 0, then queue a new MPDU and wake only
       link 1, and check that it is sent on link 1.
   * - Choice during a loop write
     - Time a block-ack that acknowledges all of link 0's outstanding MPDUs
       so that its write cycle meets link 0's retry choice, and check every
       TX header and the free count.
   * - Dequeue at the tail in an enqueue's slot
     - Send a one-cell MPDU while the first cell of the next MPDU is enqueued
       in the same slot, and check that the next MPDU is sent with its
       header.
   * - Last free cell and a release in one slot
     - Run the free list down to one cell, enqueue and release in the same
       slot, then fill all 384 cells and check the free count at each step.
   * - Release before a dequeue
     - Block-ack an MPDU within a few cycles of its last TX beat while the
       other links' dequeues occupy the linker, and check that the next
       pending MPDU is sent intact.
   * - Event order in the arbiter
     - Flood two links (or one) with ignored block-acks and check that every
       block-ack of the remaining link has its completion within the bound of
       the interface (run ``blockack``, event-turn part).

Checking the checks
-------------------

Each model was also run on a copy under ``build/`` with one rule broken, and
each copy failed. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - Model
     - Broken rule
     - Reported failure
   * - bmu_messages
     - Merge without the window mask
     - invariant "acknowledged only what the station holds" failed
       (1,974 states)
   * - bmu_messages
     - Free every acknowledged MPDU while a context reads
     - cell freed while a context points at it (27,506 states)
   * - bmu_messages
     - No owner clear after full acknowledgment
     - invariant "full acknowledgment leaves no owner" failed (1,300 states)
   * - bmu_pipeline
     - Release of the tail without forwarding the enqueued cell
     - invariant "no cell lost or leaked" failed (119,886 states)
   * - bmu_pipeline
     - Claim-pending flag set by the claim instead of the choice
     - invariant "one link holds the TID" failed (3,118 states)
   * - bmu_pipeline
     - Same-cycle choices not resolved in link order
     - invariant "one link holds the TID" failed (400 states)
   * - bmu_pipeline
     - Count written by the enqueue and the release separately
     - invariant "no cell lost or leaked" failed (68,994 states)
   * - bmu_pipeline
     - Events admitted in link order, turn still kept
     - assertion "event passed while it has the turn" failed (393 states)
