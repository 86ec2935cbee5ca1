Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete
cases through it. A second review of the plan found six more cases (R12 to R17). Every one of
these cases failed on the plan as first written, and the plan was changed as the fix column says. No
requirement was eased. R18 comes from run route-3, whose global routing failed on the floorplan, and R19 from
a review of the floorplan change that fixed R18. R20 comes from the pipeline model, R21 to R25 from the closure runs of route-6, route-7, eco-2, closure-1 and closure-2, R26 from the testbench's port monitor, R27 from closure-5 (R25 and R27 updated by closure-6), R28 to R33 from a check of the block's ports and constraints against the requirements and the interface, R34 from a second such check after repair-1, R35 to R37 from a third after repair-2, R38 from a fourth after repair-3, and R39 from tracing a ``random`` run after R37's fix. The last column names the testbench run,
model or flow run that covers the case, and its state.

======  ========  ==============================================  ==============================================  ==============================================
Id      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================================
R1      high      An enqueue, a dequeue and a release in one      Both ports of every pointer memory in both      Testbench ``workload``, mixed short and long
                  slot need three next-pointer reads and two      cycles of a slot, fixed port cycles with        MPDUs (pass; link output 32.00 GB/s);
                  writes; at one read and one write a slot the    forwarding, one next-pointer write per enqueue  pipeline model (pass)
                  linker runs at 67% of 32 GB/s.                  (plan, Cell linker).
R2      high      The pending part is empty and IH = tail = x. A  Every cell stays linked; E before D before R    Testbench ``samequeue`` and ``protocol``
                  cell enqueued and dequeued in one slot passes   in a slot; a release of the tail in an          (pass); pipeline model (pass)
                  through unlinked, and the release of x leaks    enqueue's slot forwards the new cell as IH
                  it.                                             (plan, case table).
R3      high      Three wakes in one cycle, or one station on     Claim-pending flag set at choice, choices in    Testbench ``wake``: 10 cycles against the
                  two links a cycle apart, reach TX at edge 11    link order, claims first in the arbiter,        limit of 10 (pass)
                  to 13.                                          lookups ahead of every pointer read, strict
                                                                  priority of a waking link's first read.
R4      high      A block-ack or release arrives while a retry    Free only up to the burst's current MPDU, owe   Testbench ``retry`` (pass); message model
                  burst is inside an MPDU: cells are leaked or    the rest, stop at the MPDU boundary, free what  (pass)
                  reused while still being read.                  is owed at the burst end.
R5      high      A duplicate block-ack with an old SSN marks a   Merge a bit only if its SN is in the block-     Testbench ``blockack`` (pass); message model
                  newer MPDU acknowledged through aliasing.       ack's range and in the window, with the mask    (pass)
                                                                  formed from the window-start shadow.
R6      high      A dozing station's MPDUs fill the store, the    Discard what does not fit at full rate with an  Testbench ``admission`` (pass)
                  next MPDU waits with tready low, and the        error completion; free-cell count register.
                  register write that would move its TIDs waits
                  behind it.
R7      high      After a reset in mid-traffic or after MBIST,    One initialization of every table after reset,  Testbench ``reset`` (pass): four resets in
                  stale tables are read.                          ports closed until it ends; modes change only   mid-traffic, two with every source offering
                                                                  in reset.                                       through reset and initialization, four with
                                                                                                                  the fall at a rising edge, 1 ps after, inside
                                                                                                                  the cycle and 1 ps before the next, no
                                                                                                                  transfer from the third reset edge until the
                                                                                                                  ports open, and an access in the opening cycle
                                                                                                                  after every reset, the one with scan mode
                                                                                                                  inside it included. ``mbist`` (pass): an
                                                                                                                  access in the opening cycle in and after MBIST
                                                                                                                  mode, each macro type faulty in turn and each
                                                                                                                  frame-store macro faulty alone, on the RTL and
                                                                                                                  the synthesized netlist
                                                                                                                  (``doc/verification.rst``)
R8      medium    Completion back-pressure stalls the loop and a  Window completion FIFO, only completing         Testbench ``wake``, back-pressure part, and
                  wake reaches TX near edge 35.                   operations wait; block-ack FIFO per receiver.   ``blockack``, receivers filled at full event
                                                                                                                  rate and behind a held completion stream
                                                                                                                  (pass)
R9      medium    The release loop with a rotator misses 1.0 ns   Two masked priority encoders, the found         Placed timing at SS: open (run place-1, -270
                  at SS.                                          position as the new window start with the       ps in func); sign-off timing not run
                                                                  upper bits raised on a wrap, masks from
                                                                  shadows before the read.
R10     medium    The spine and collar-channel mouths have too    Lanes and read bus on M6 over the macro rows,   Global route (failing): with four-cut stacks,
                  few tracks for the lanes, read bus and          spine for control only; collar channels 16 um   1,742 tracks left after five extra rounds with
                  control.                                        wide, supply stacks four cuts tall.             10 um channels, 80% over the north row's first
                                                                                                                  channel, and 525 with 16 um channels (runs
                                                                                                                  place-6 and route-2). With the tree, route-3
                                                                                                                  left 4,310, none over the first channel and
                                                                                                                  most over the window state macro; its map and
                                                                                                                  354 routing violations in ``runs/route-3.rst``.
                                                                                                                  route-6 left 3,496, most in the spine at the
                                                                                                                  frame store's east bank and on M6 over it
                                                                                                                  (``runs/route-6.rst``)
R11     medium    Power via stacks land on reserved M7 tracks.    Reservation as routing blockages only, single-  Floorplan check on the placed database (pass);
                                                                  column stacks on the block's own tracks.        routed check on route-6's final database
                                                                                                                  (pass: 0 of 19,441 M7 shapes on or beside a
                                                                                                                  reserved track)
R12     high      A discarded MPDU leaves an SN gap, and a        Admission only with the TID's expected SN,      Testbench ``admission`` and ``protocol``
                  release by count frees the wrong MPDU.          which a discard does not move (rule 8).         (pass); message model (pass)
R13     high      A retry chosen while acknowledged cells are     No retry while the linker has release work for  Testbench ``retry`` and ``protocol`` (pass);
                  still being freed starts on a payload cell.     the TID (rule 11).                              message model (pass)
R14     high      A link starts an MPDU that the host has not     Complete-MPDU count per TID; only complete      Testbench ``admission`` and ``protocol``
                  finished writing and sends payload as a         MPDUs are started (rule 9).                     (pass); message model (pass)
                  header.
R15     high      Full acknowledgment never clears the owner, so  Owner cleared in the write cycle when nothing   Testbench ``blockack`` and ``protocol``
                  another link cannot serve the TID.              is in flight and no burst runs, else at the     (pass); message model (pass)
                                                                  burst end (rule 10).
R16     high      Three simultaneous wakes need three pointer     Lookups take any heads or tails read cycle      Testbench ``wake`` (pass)
                  reads with one reserved read a slot.            ahead of every other operation; delayed
                                                                  enqueues and releases catch up.
R17     medium    With ``STAGE_DEPTH`` 2 and two links draining,  The write buffer issues any two beats whose     Testbench ``workload``, two-link part (pass);
                  an in-order writer trails the read at half      banks the read leaves free; a cell is enqueued  stage-depth script (pass, link output 32.00
                  rate.                                           after all its beats are written.                GB/s at depths 2 and 8)
R18     medium    The window macros stand in the linker's         Window macros flush with the core's north-east  Floorplan check (east macro columns, pin
                  column, pins east, among the window rows'       corner, pins west; link pins on the east edge   sides, link order); run route-4, in progress
                  cells. Every row with cells on both sides       below them (plan, Floorplan).
                  crosses the state macro on M6, and route-3's
                  global routing overflowed there (4,310
                  tracks).
R19     low       A link's TX and event pins share one third of   TX and events get their own parts of the        Floorplan check, TX above events: fails on
                  the east edge under one region constraint, so   link's third, in proportion to their pin        route-4's placement, passes on a global
                  the pin placer may interleave them, against     counts (flow/pins.tcl).                         placement of commit 60d5090's netlist with the
                  the plan's order of TX, then events.                                                            new pin script
R20     medium    Event receivers served in link order: a flood   Receivers served in turn after claims and       Testbench ``blockack``, event-turn part: worst
                  of block-acks on links 0 and 1 keeps link 2's   burst ends, the turn loaded from the lookup     11 edges against the bound of 13 (pass); 253
                  block-acks out of the window tracker while it   registers (plan, Event order); 13 cycles from   edges for link 2 with link order (fail).
                  lasts, and the pipeline model shows link 1      acceptance to completion (interface).           Pipeline model, event-order check (pass; fails
                  waiting behind link 0 without bound.                                                            with link order)
R21     medium    The window tracker's 256 row clock gates drive  Open. Tried in closure-1: gates cloned by       Run closure-1 (tree stage before repair:
                  25 registers each, placed by bit across the     register cluster (worse skew, the builder puts  -159.3 ps setup as placed, -535.0 ps with
                  tracker, so every gate stands at one centre     gates on its hard-sink tree), enable muxes      clones at 60 um); run closure-2 (tree
                  (route-6: 51 in a 10 um square) and the tree    (die over 74,000 um2), rows in tiles (placed    options; about 135 ps of skew at SS among
                  builder clocks the gates about 280 ps ahead of  setup -243.8 ps). In closure-2 the builder's    the flops in the rows' area); open
                  the registers that drive their enables.         level balancing changed nothing and its
                                                                  insertion delay off made the skew worse.
R22     medium    Chains stitched by location before the tree     Chains stitched after the tree in its order,    Run closure-1, trial A2: 86 delay cells but
                  link flops on different branches, and with 5%   from the root, nearest child first; a clock     222.7 mm of link wire. Run closure-2: 90.6 mm
                  OCV the shift session needs 17,142 scan-input   gate whose flops lie over 30 um apart is left   and 9,574 delay cells; routed hold
                  delay cells (route-6). In the tree's order the  out of the walk and its flops are taken by      not measured; open while the tree's skew
                  chains follow each window row's gate across     10 um columns (flow/scan_stitch.tcl).           stands (R21)
                  the tracker (closure-1: 222.7 mm of wire).
R23     medium    The spine at the frame store's east bank        Closed at global routing. Holding the frame     Run closure-1, global route on placements
                  overflows at global routing (route-7: 3,435     store's read registers in the spine was tried   (trial C); run closure-2, 1,608 tracks after
                  tracks). The nets there join the window rows,   and did not lower the overflow (1,173 against   the first route; run closure-3, 800 tracks;
                  the reader contexts, the linker's per-queue     1,170 on a placement). In closure-2 the window  run closure-4, none after the first and second
                  flags and the window's queue registers to       rows' gated clocks and enables crossed there,   routes (600 with three rounds)
                  their queue selects.                            where the rows' registers spilled out of a
                                                                  full east strip; in closure-3 the linker's
                                                                  queue counters did. The west strip is now 20
                                                                  um narrower than the flop share, so both fit
                                                                  east of the linker column, and the router has
                                                                  30 rounds. The south frame-store row is the
                                                                  tightest place left.
R24     medium    Func hold repair after the tree inserts 7,250   Open: the cause is the tree builder's separate  Run closure-1, trial A (tree stage); open
                  buffers at 2,560 endpoints, most where the      tree for gates and macros (R21).
                  capturing register is behind a clock gate
                  whose branch ends after the launching
                  register's free branch.
R25     medium    A post-route repair's detailed routing stops    The routing has a session of its own, which     Run closure-6: with the wires kept the router
                  with DRT-1231 on a pin that the repair did not  routes the whole design from the guides with    stopped on DRT-1231 twice (a slot flop's and
                  touch, beside a new delay cell (eco-2).         every signal wire destroyed                     a CSR flop's scan enable, the second with no
                                                                  (flow/eco_route.tcl); flow/eco_route.sh starts  net touched); the whole-design routing was
                                                                  it again with the named cell's nets unrouted    at 290 violations after round 14 when the
                                                                  on DRT-1231, at most four times.                record was written; open
R26     medium    The ports close at the fourth edge after        The ports' ready and valid registers are reset  Testbench ``reset`` and the port monitor of
                  ``rst_core_n`` falls, one edge after the logic  from the first stage of the reset pipeline, so  every run, closed from the third edge (pass).
                  behind them enters reset, so a transfer at the  they are low from the third edge (interface,    The monitor fails the old RTL at that edge in
                  third edge completes at the port and is lost.   Reset and initialization).                      ``reset`` and ``mbist``, and a completion port
                                                                                                                  that closes late in ``reset``.
R27     medium    The global-route stage repairs setup and hold   Open. Repair on the routed wires (the ECO       Run closure-5 (global-route stage and its
                  on its first route's wires and then routes the  stage, R25): on closure-5's detailed routes it  trial); run closure-6 (ECO repair on the
                  whole design again: on closure-5's routes       takes setup from -217.2 to -101.9 ps and hold   extracted wires, before rerouting); open
                  setup went from -44.2 to -191.9 ps and hold     from -89.8 to -0.3 ps before rerouting. An
                  from +10.0 to -79.2 ps.                         incremental route in place of the second route
                                                                  crashed in the legalization (closure-5's
                                                                  trial).
R28     high      An idle link's scan always returns to the       The scan moves on to the stations above the     Testbench ``wake``, idle-scan part, three
                  lowest-numbered awake station with work, so a   one it looked up last (plan, Waking).           pairs of links and a map that leaves the TID
                  station above one whose only TID this link may                                                  out: fails before the fix (not sent in 100
                  not take is never served without another wake.                                                  cycles), passes after (23 cycles).
R29     medium    A wake waits for the release of the TID's       New work is offered during the release, since   Testbench ``wake``, release part: new work
                  acknowledged cells, two cycles a cell (248      it starts at PH, which a release never moves.   fails before the fix (246 cycles), passes
                  cycles after ten 1,500-byte MPDUs), against     A retry still waits, because it starts at IH    after (8). Retry work open: 222 cycles with
                  the 10-cycle wake bound.                        (rule 11, R13).                                 ``+wake_retry_release`` (pending row wake-
                                                                                                                  retry-release).
R30     medium    The MPDU right behind one whose ``tlast`` came  At an abort the free-cell count and the         Testbench ``admission``, abort part: fails
                  early is judged while the aborted MPDU's cells  station count are taken from the values the     before the fix (reason 1, then reason 2 on the
                  still count as promised, and is refused for     abort leaves.                                   same station), passes after at depths 2, 4 and
                  free cells or for its station's limit.                                                          8.
R31     medium    Three links reading one bank in consecutive     A bank register takes a new beat in the cycle   Testbench ``workload``, full-rate part: fails
                  cycles, while the host's beats go to two banks  it writes, and the write buffer holds six       before the fix at depths 2, 4 and 8, passes
                  in turn, fill the four-beat write buffer and    beats (plan, Frame store).                      after (10,000 beats in 10,000 cycles).
                  drop ``tready`` with no completion waiting
                  (31.99 GB/s).
R32     low       The block was built at ``STAGE_DEPTH`` 2, not   ``STAGE_DEPTH`` defaults to 4; the stage-depth  ``make depths``; run repair-1: laid out and
                  the planned 4.                                  script runs 2, 4 and 8.                         signed off at 4 (SIGNOFF FAIL, open items as
                                                                                                                  listed in the pending list).
R33     medium    The shift mode held ``test_scan_en`` at 1, so   The shift constraints leave it free, with its   Run repair-1, ``scripts/scan_enable_timing.tcl``
                  its rise and fall were never timed at the scan  45% budget against ``test_clk``; the host and   on the final database: setup +900.5 ps, hold
                  enables and clock-gate test enables.            link ports that a capture cycle then reaches    +22.3 ps at scan flops, +977.2 / +127.9 ps at
                                                                  are listed as held static in shift.             clock gates; ``crossings`` passes (rerun).
R34     medium    The host writes banks 4 and 5 in turn while     Each bank takes its beats in the order they     Testbench ``workload``, bank-order part, host
                  the three links read the same banks. A beat     arrived (plan, Frame store). R35 changed the    0, 1 and 2 cycles after the wakes: fails
                  whose bank register is held each time its lane  pick that keeps this order.                     before the fix at depths 2, 4 and 8 (8 or 9
                  arrives is passed by younger beats for its                                                      refusals, 128 beats in 136 or 137 cycles),
                  bank, its cell's commit waits and ``tready``                                                    passes after (128 in 128). Run repair-2:
                  falls with no completion waiting.                                                               patched into repair-1's routed database.
R35     high      The host writes banks 4 and 5 in turn while     A lane keeps its beat until the bank register   Testbench ``workload``, bank-runs part, host
                  the three links read long MPDUs in step, three  loads it, and a beat can be picked while every  0, 1 and 2 cycles after the wakes: fails on
                  cycles on each of banks 0, 1, 4 and 5. With     older beat for its bank is on a lane, so a      the RTL of aaa06a5 at depths 2, 4 and 8 (112
                  R34's order a bank took a buffered beat only    bank takes a beat in every free cycle (plan,    beats in 129 cycles, 17 refusals at each
                  every other cycle, the buffer filled and        Frame store).                                   offset), passes after (112 in 112); the write
                  ``tready`` fell with no completion waiting.                                                     path's cycle model (pass). Not laid out:
                                                                                                                  repair-3's patch did not route.
R36     medium    Links 0 and 1 change one-MPDU bursts every few  Burst ends take turns among the links, with a   Testbench ``wake``, burst-end turn part: link
                  cycles. The window tracker took burst ends in   turn of their own that passes after each        2's eighth MPDU 146 edges after the wakes and
                  link order, so link 2's burst end waited, its   admitted burst end (plan, Event order).         TX idle up to 14 cycles between MPDUs before
                  context stayed in its drain state and its                                                       (depths 2, 4, 8), 98 or 99 edges and 5 or 6
                  bursts stretched.                                                                               cycles after. Not laid out (repair-3).
R37     medium    The three links change short bursts at once.    The tracker takes every row's state from its    Testbench ``wake``, burst-change part: fails
                  The tracker admitted one operation every other  shadows, so a new burst's claim and burst end   before (60-byte MPDUs, the middle 36 store
                  cycle and a context held its drain state until  read no memory row and are admitted in any      beats in 47 cycles at depths 2, 4 and 8),
                  its last dequeue was done, so the store idled   cycle; a context is free once its last dequeue  passes after (36 in 36); 100-byte and mixed-
                  while the links changed bursts of a few beats.  is accepted, and its burst end waits for the    length cases pass. Two-beat MPDUs still miss
                                                                  dequeues in its own register (plan, Burst       (24 in 34, pending row burst-changes).
                                                                  changes and Window tracker).
R38     high      The MPDU right behind one whose ``tlast`` came  On an abort the spares are the difference of    Testbench ``admission``, ring-wrap part: fails
                  early, when the cell ring's fill pointer has    the ring's fill and commit pointers taken in    before the fix at depths 2, 4 and 8 (a 33-cell
                  wrapped past the commit pointer. The            their own seven bits, then widened; no other    MPDU with 130 free refused with reason 1),
                  difference was widened to ten bits before it    pointer difference in the RTL is widened        passes after (admitted; 3- and 2-cell MPDUs
                  was taken, so for one cycle the free count      before it is taken.                             with 2 and 1 free discarded and the read
                  was 128 too low, or wrapped high and admitted                                                   answered).
                  an MPDU that could not get its cells, after
                  which the host port waited for
                  acknowledgments.
R39     high      A block-ack arrives after its TID's burst has   A block-ack waits in its receiver while its     Testbench ``random`` with R37's mend alone: fails
                  ended but before the burst end is written,      TID's burst has ended at a reader (drain        at seed 1 (queue 184, a new burst 141 cycles
                  which can wait behind a retry burst's end that  state, or its burst end waiting or held) and    after the model armed the retry) and seed 3 (a
                  waits for room in the release path. The window  the burst end is not written (plan, Window      retry outside the window); with the fix it
                  did not yet count the burst's MPDUs, took the   tracker).                                       passes at seeds 1 to 10 (depth 4) and at seed
                  block-ack as outside it, and armed no retry;                                                    1 at depths 2 and 8.
                  the TID then got new bursts while its holes
                  were never retried.
======  ========  ==============================================  ==============================================  ==============================================
