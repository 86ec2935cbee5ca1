Design review
=============

The plan was reviewed before design work by engineers who had only the requirements and the plan, each
working concrete cases through it. A second review of the plan found six more cases (R12 to R17). Every case
below failed on the plan as first written, and the plan was changed as the fix column says. No requirement was
eased. The last column names the testbench run, model or flow run that covers the case, and its state.

============  ========  =================================================  =================================================  ===================================================
Id            Severity  Failing case                                       Fix                                                Covered by
============  ========  =================================================  =================================================  ===================================================
R1            high      An enqueue, a dequeue and a release in one slot    Both ports of every pointer memory in both cycles  Testbench ``workload`` (mixed short and long MPDUs
                        need three next-pointer reads and two writes; at   of a slot, fixed port cycles with forwarding,      at 32 GB/s); pipeline model
                        one read and one write a slot the linker runs at   one next-pointer write per enqueue; plan, Cell
                        67% of 32 GB/s.                                    linker, port table.
R2            high      The pending part is empty and IH = tail = x. A     Every cell stays linked; E before D before R in    Testbench ``samequeue``; pipeline model
                        cell enqueued and dequeued in one slot passes      a slot; a release of the tail in an enqueue's
                        through unlinked, and the release of x leaks it.   slot forwards the new cell as IH; plan, case
                                                                           table.
R3            high      Three wakes in one cycle, or one station on two    Claim-pending flag set at choice, choices in link  Testbench ``wake`` (FIGURE wake_to_tx_cycles)
                        links a cycle apart, reach TX at edge 11 to 13.    order, claims first in the arbiter, lookups ahead
                                                                           of every pointer read, strict priority of a
                                                                           waking link's first read.
R4            high      A block-ack or release arrives while a retry       Free only up to the burst's current MPDU, owe the  Testbench ``retry``; message model
                        burst is inside an MPDU: cells are leaked or       rest, stop at the MPDU boundary, free what is
                        reused while still being read.                     owed at the burst end.
R5            high      A duplicate block-ack with an old SSN marks a      Merge a bit only if its SN is in the block-ack's   Testbench ``blockack``; message model
                        newer MPDU acknowledged through aliasing.          range and in the window, mask formed from the
                                                                           window-start shadow.
R6            high      A dozing station's MPDUs fill the store, the next  Discard what does not fit at full rate with an     Testbench ``admission``
                        MPDU waits with tready low, and the register       error completion; free-cell count register.
                        write that would move its TIDs waits behind it.
R7            high      After a reset in mid-traffic or after MBIST,       One initialization of every table after reset,     Testbench ``reset`` and ``mbist``
                        stale tables are read.                             ports closed until it ends; modes change only in
                                                                           reset.
R8            medium    Completion back-pressure stalls the loop and a     Window completion FIFO, only completing            Testbench ``wake`` (back-pressure part)
                        wake reaches TX near edge 35.                      operations wait; block-ack FIFO per receiver.
R9            medium    The release loop with a rotator misses 1.0 ns at   Two masked priority encoders, carry-only upper     Placed and sign-off timing in func and mbist at SS
                        SS.                                                add, masks from shadows before the read.
R10           medium    The spine and collar-channel mouths have too few   Lanes and read bus on M6 over the macro rows,      Global-route congestion of the first routed run
                        tracks for the lanes, read bus and control.        spine for control only.
R11           medium    Power via stacks land on reserved M7 tracks.       Reservation as routing blockages only,             Floorplan check on the routed database
                                                                           single-column stacks on the block's own tracks.
R12           high      A discarded MPDU leaves an SN gap, and a release   Admission only with the TID's expected SN, which   Testbench ``admission``; message model
                        by count frees the wrong MPDU.                     a discard does not move (rule 8).
R13           high      A retry chosen while acknowledged cells are still  No retry while the linker has release work for    Testbench ``retry``; message model
                        being freed starts on a payload cell.              the TID (rule 11).
R14           high      A link starts an MPDU that the host has not        Complete-MPDU count per TID; only complete MPDUs   Testbench ``admission``
                        finished writing and sends payload as a header.    are started (rule 9).
R15           high      Full acknowledgment never clears the owner, so     Owner cleared in the write cycle when nothing is   Testbench ``blockack``; message model
                        another link cannot serve the TID.                 in flight and no burst runs, else at burst end
                                                                           (rule 10).
R16           high      Three simultaneous wakes need three pointer reads  Lookups take any heads or tails read cycle ahead   Testbench ``wake``
                        with one reserved read a slot.                     of every other operation; delayed enqueues and
                                                                           releases catch up.
R17           medium    With ``STAGE_DEPTH`` 2 and two links draining, an  The write buffer issues any two beats whose banks  Stage-depth script (workload at depth 2 and 8)
                        in-order writer trails the read at half rate.      the read leaves free; a cell is enqueued after
                                                                           all its beats are written.
============  ========  =================================================  =================================================  ===================================================
