Interface
=========

This document gives what you can see of ``bmu`` at its ports and registers: every port, the packet, event,
completion and TX formats, the register map, and the outcome wherever two requests can meet on one address or
resource. The testbench and the reference model are written from it. The plan gives the structure behind it.

Bit fields are written ``[msb:lsb]`` of the beat named. A reserved field is written as zero and ignored when
read. Sequence numbers (SN) are 12 bits and compare modulo 4096.

Ports
-----

Every input is registered at the port, and every output leaves a register.

========================  ====  =====  ==========================================================
Port                      Dir   Width  Use
========================  ====  =====  ==========================================================
``clk_core``              in    1      Core clock, 1.0 GHz
``rst_core_n``            in    1      Reset, active low, asserted asynchronously
``s_axis_host_tdata``     in    256    Host packets (MPDUs and register packets)
``s_axis_host_tkeep``     in    32     Not used by the block (the length field is authoritative)
``s_axis_host_tlast``     in    1      Last beat of a host packet
``s_axis_host_tvalid``    in    1
``s_axis_host_tready``    out   1
``m_axis_cpl_tdata``      out   64     Completions and read responses
``m_axis_cpl_tlast``      out   1      Last beat of a completion message
``m_axis_cpl_tvalid``     out   1
``m_axis_cpl_tready``     in    1
``m_axis_txN_tdata``      out   128    Link N transmit (N = 0, 1, 2)
``m_axis_txN_tkeep``      out   16     Byte enables, all ones except on the last beat of an MPDU
``m_axis_txN_tlast``      out   1      Last beat of an MPDU
``m_axis_txN_tvalid``     out   1
``m_axis_txN_tready``     in    1
``s_axis_evN_tdata``      in    96     Link N events (one beat each)
``s_axis_evN_tvalid``     in    1
``s_axis_evN_tready``     out   1
``test_clk``              in    1      Scan shift clock, 100 MHz, asynchronous to ``clk_core``
``test_mode``             in    1      Scan mode, static, changed only during reset
``test_scan_en``          in    1      Scan shift enable
``test_mbist_en``         in    1      MBIST mode, static, changed only during reset
``test_scan_in``          in    16     Scan chain inputs
``test_scan_out``         out   16     Scan chain outputs (low in functional mode)
========================  ====  =====  ==========================================================

All streams follow AXI4-Stream: a beat moves in a cycle in which both ``tvalid`` and ``tready`` are high, and
``tvalid`` never falls before its beat moves.

Reset and initialization
------------------------

From the third rising ``clk_core`` edge after ``rst_core_n`` falls, and through the table initialization after
the reset, every ``tready`` output is low and every ``tvalid`` output is low. The logic behind the ports enters
reset at that edge, after the synchronizer's asynchronous clear and the two-stage reset pipeline, and the ready
and valid registers are reset from the first stage of that pipeline. A transfer can still complete at one of
the first two edges. Such a transfer is lost with everything else the block holds, and you must resend it after
the ports open. Because ``rst_core_n`` is asynchronous, a fall within the setup window of an edge can be seen
one edge later. The block has one clock domain in functional use, so a reset always resets the whole
block. Reset returns every register to its reset value, empties every queue, FIFO and read context, and
then initialization writes every table: the free list holds all 384 cells, every queue is empty, every window
start and expected SN is 0 with no owner, every station dozes on every link, and every station map allows
all eight TIDs. ``STATUS.init_done`` rises in the cycle in which the ports open, and an access in that cycle is
accepted. The ports open 262 cycles after the first rising ``clk_core`` edge at which ``rst_core_n`` is seen
high: three cycles in the reset synchronizer, two in the reset pipeline, 256 table rows, and one cycle to
register the opening. Counting that edge as edge 0, ``tready`` rises after edge 261 and the first transfer
completes at edge 262.

With ``test_mbist_en`` high, the initialization is skipped, the host port opens after the reset pipeline and
accepts register packets only, and the event and TX ports stay closed. ``STATUS.init_done`` reads 1 once the
host port opens. ``STATION_MAP`` and ``WINDOW_START`` accesses complete with status 1 and change nothing, and
``STATION_LIMIT`` is read and written as in functional mode. You read the MBIST result, then
leave the mode through reset, which initializes the tables again.

Host packets
------------

A host packet starts with a header beat whose type field is ``[3:0]``. A packet ends at the beat with
``tlast`` high.

======  =================  ==============================================
Type    Packet             Beats
======  =================  ==============================================
1       MPDU               header, then ``ceil(length / 32)`` payload beats
2       Register write     one
3       Register read      one
other   unknown            any; discarded with an error completion
======  =================  ==============================================

MPDU header beat
^^^^^^^^^^^^^^^^

============  ============  ===================================================================
Field         Bits          Meaning
============  ============  ===================================================================
type          ``[3:0]``     1
retry         ``[7:4]``     written as 0 by the host; the block puts the retry count here on TX
station       ``[12:8]``    0 to 31
TID           ``[15:13]``   0 to 7
SN            ``[27:16]``   sequence number
length        ``[43:32]``   payload bytes, 1 to 4,095
tag           ``[63:48]``   returned in completions about this MPDU
descriptor    ``[255:64]``  passed to the link unchanged
============  ============  ===================================================================

The header is stored as beat 0 of the MPDU's first cell, and the payload beats follow it, four beats to a
128-byte cell. An MPDU of ``length`` bytes therefore needs ``ceil((1 + ceil(length / 32)) / 4)`` cells; a
1,500-byte MPDU needs 12.

Admission
^^^^^^^^^

The ingress decides on the header alone. An MPDU is admitted when all of these hold:

- the block is not in MBIST mode,
- the length is 1 to 4,095 and the packet's ``tlast`` falls on its last payload beat (a packet whose
  ``tlast`` comes early or late is discarded from the header up to its ``tlast``),
- the SN equals the TID's expected SN,
- the free list, less the cells already promised to admitted MPDUs, holds every cell the MPDU needs,
- the station's cells, counting this MPDU, stay within its cell limit (``STATION_LIMIT``).

A cell counts against its station from the admission of its MPDU until the cell is freed. Cells are freed
after the window start has moved past their MPDU, or after the MPDU is dropped, one every two cycles. The
limit is applied when the ingress decides the header, not when the header beat is accepted. The header
takes its station's count when it enters the ingress decision stage, at the earliest in the cycle after its
acceptance. A header that is refused waits there until its discard completion can be written. In every
cycle that it waits, cells of its station freed meanwhile no longer count against it, and it is admitted as
soon as it fits. A cell freed in the cycle in which the header enters the decision stage still counts against
that header, so the count it is judged against is never low and can be high by one cell. For example, with a
limit of 24, 24 cells held and the completion port stalled, a 12-cell header waits, and it is admitted and
sent once its station's first 12-cell MPDU has been acknowledged and freed.

An admitted MPDU advances the TID's expected SN by one. An MPDU that is not admitted is taken off the stream
at one beat per cycle, nothing of it is stored, the expected SN does not move, and an error completion
(kind 1) gives the reason. When several rules fail, the reason is the first in the order 5, 4, 3, 1, 2. The host therefore resends the same SN, and a queue never holds a gap in its
sequence numbers. The expected SN of a TID is 0 after reset and is set with ``WINDOW_START``.

Back-pressure. ``s_axis_host_tready`` falls only while the ingress write buffer is full, while the completion
FIFO has no free entry for the ingress (at a header), while an admitted MPDU waits a few cycles for a cell that
the free list has just received (possible only with fewer than three free cells), or during reset and
initialization. A register packet
therefore never waits behind an MPDU that does not fit.

Register packets
^^^^^^^^^^^^^^^^

==========  ============  ==========================================================
Field       Bits          Meaning
==========  ============  ==========================================================
type        ``[3:0]``     2 write, 3 read
address     ``[31:16]``   byte address, a multiple of 8
tag         ``[63:48]``   returned in the completion
data        ``[127:64]``  write data (register write only)
==========  ============  ==========================================================

A register packet is one beat with ``tlast`` high. A longer one is discarded with a kind 6 completion (type
seen 2 or 3).
Every register write is answered by a write completion (kind 4) and every register read by a read response
(kind 5), in the order the packets arrived.

Completions
-----------

Every completion message is one 64-bit beat, except a read response, which is two. ``tlast`` is high on the
last beat of each message.

====  ===================  ========  =======================================================================
Kind  Message              Beats     Fields of beat 0 (beyond kind ``[3:0]``)
====  ===================  ========  =======================================================================
1     MPDU discarded       1         reason ``[7:4]``, station ``[12:8]``, TID ``[15:13]``, SN ``[27:16]``,
                                     tag ``[63:48]``
2     Window advanced      1         station, TID, new window start ``[27:16]``, MPDUs acknowledged
                                     ``[38:32]``
3     MPDUs dropped        1         station, TID, first dropped SN ``[27:16]``, MPDUs dropped ``[38:32]``
4     Register written     1         status ``[7:4]``, address ``[31:16]``, tag ``[63:48]``
5     Register read        2         status ``[7:4]``, address ``[31:16]``, tag ``[63:48]``; beat 1 is the data
6     Unknown packet       1         type seen ``[11:8]``
====  ===================  ========  =======================================================================

Discard reasons: 1 not enough free cells, 2 station cell limit, 3 SN is not the expected SN, 4 bad length or
framing, 5 MBIST mode. The count of a kind 3 completion covers every SN that the window start moved past,
acknowledged ones included. Register status: 0 done, 1 no such register, 2 table busy (``WINDOW_START`` on a TID
with cells queued or in flight).

Completions wait in two FIFOs of 8 beats, one for the ingress and register responses and one for the window
tracker, and leave whole messages, oldest FIFO head first. When a FIFO is full, only the operations that write
into it wait: the ingress holds a header, and the window tracker holds block-acks that would advance a window
and drops.
Wakes, dozes, claims, burst ends and releases go on, and no event is lost.

TX
--

The link sends each MPDU as a TX header beat, the second half of the stored header, and the payload, two TX
beats for each 256-bit payload beat (low half first), omitting a last half that holds no payload byte.

===========  ==========================================================
TX beat      Content
===========  ==========================================================
0            stored header ``[127:0]`` with the retry count in ``[7:4]``
1            stored header ``[255:128]``
2 onwards    payload, 16 bytes a beat
===========  ==========================================================

An MPDU of ``length`` bytes takes ``2 + ceil(length / 16)`` TX beats. ``tkeep`` is all ones except on the last
beat, where it enables the ``length mod 16`` low bytes (all 16 when that is 0). ``tlast`` marks the last beat.
MPDUs of one TID leave in SN order on any link. A retry is sent again with its SN unchanged and its retry count
raised.

Events
------

Each link event is one 96-bit beat.

=====  ============  ========================================================================
Kind   Event         Fields (beyond kind ``[3:0]``)
=====  ============  ========================================================================
1      Wake          station ``[8:4]``
2      Doze          station ``[8:4]``
3      Block-ack     station ``[8:4]``, TID ``[11:9]``, starting SN ``[27:16]``, bitmap ``[95:32]``
4      Release       station ``[8:4]``, TID ``[11:9]``
other  unknown       ignored and counted in ``COUNT_EVENTS``
=====  ============  ========================================================================

Bit ``i`` of a block-ack bitmap acknowledges SN ``(SSN + i) mod 4096``.

Wake and doze
^^^^^^^^^^^^^

A wake on link L marks the station awake on L, and a doze marks it dozing on L. While a station is awake on
L, link L serves it: it chooses one of the station's TIDs that L's station map allows, that has work, whose
owner is nobody or L, and that no other link has chosen, and sends a burst of that TID. Retries come before
new MPDUs. A TID has retry work when some of its MPDUs in flight are unacknowledged and a block-ack with
holes or a release has armed its retry; it has new work when a whole MPDU waits and fewer than 64 MPDUs are
in flight. A burst ends when the TID has no more work of its kind, after ``CONFIG.burst_limit`` MPDUs, or at
the next MPDU boundary after a doze, a release or a block-ack that moved past the burst. A link that
finishes a burst chooses again while the station is still awake.

The first TX beat for a wake whose station has work leaves within 10 cycles of the wake's acceptance, also
when all three links accept a wake in the same cycle. The exception is a station whose only work is a retry of
a TID whose acknowledged MPDUs are still being freed. That retry waits until the linker has freed those cells
and any it was freeing before them, two cycles a cell for at most 384 cells, and its first TX beat comes that
much later. A doze during a burst stops it at the next MPDU boundary.

Block-ack
^^^^^^^^^

A block-ack from a link that does not own the TID changes nothing and is counted in ``COUNT_BA_IGNORED``. From
the owner, a bit is merged only when its SN lies in the block-ack's range and in the TID's window of MPDUs in
flight (from the window start to the last SN sent). A block-ack with a set bit outside is counted in
``COUNT_BA_OUTSIDE``. MPDUs of a burst count as in flight from that burst's end, so a block-ack that arrives
while the burst that sent an MPDU is still running ignores that MPDU's bit. The
window start then moves to the first unacknowledged SN, or past the last SN sent when all are acknowledged;
the MPDUs passed are freed and a kind 2 completion reports the move. When no MPDU is left in flight and no
burst of the TID is running, the TID's owner is cleared, so any link can serve it next. When holes remain,
the TID's retry is armed. A burst that is sending an MPDU the block-ack passed stops at that MPDU's end.

Order of block-acks and releases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each link's block-acks and releases are taken in arrival order. The window tracker takes one every other
cycle, from the three links in turn: after one from link L, link L + 1 (mod 3) goes first, then L + 2, then
L. Claims, drops and burst ends of the links' own bursts go ahead of them. A block-ack or release that is
first in its link's receiver therefore waits behind at most one from each other link.

A block-ack that moves a window has its kind 2 completion valid on ``m_axis_cpl`` at most 13 cycles after
its acceptance (edges from the one that accepts it to the one that raises ``m_axis_cpl_tvalid``), and 8
when no other link has a block-ack or release waiting. This holds when its link holds no earlier block-ack or
release, no claim, drop or burst end is waiting, no other block-ack, release or register access of the same
TID is in the tracker, and no other completion is waiting for the port. Each claim, drop or burst end taken
meanwhile adds at most two cycles.

Release
^^^^^^^

A release from the owner gives the TID up: the owner is cleared, and the unacknowledged MPDUs in flight keep
their SNs and retry count and are retried on whichever link serves the station next. A release during the
owner's own burst takes effect at the burst's next MPDU boundary. A release from another link is ignored and
counted in ``COUNT_BA_IGNORED``.

Retry and drop
^^^^^^^^^^^^^^

An armed retry gives one retry burst. A further retry burst needs another block-ack with holes or a release.
Each retry burst raises the TID's retry count by one. When a retry would take the count past
``CONFIG.retry_limit``, the TID's unacknowledged MPDUs in flight are dropped instead: they are freed, the window
start moves past them, the owner is cleared and a kind 3 completion reports them. The retry count returns to 0
whenever the window start moves. A retry is offered only when the cells of every MPDU before the window
start have been freed, so that a retry never starts from a cell that is being freed. New MPDUs of the
TID are sent meanwhile.

Registers
---------

Registers are 64 bits wide at byte addresses that are multiples of 8.

======================  ==========  ======  ==============================================================
Register                Address     Access  Fields
======================  ==========  ======  ==============================================================
``ID``                  0x0000      R       ``[63:0]`` 0x0000_424D_5500_0001
``STATUS``              0x0008      R       ``[0]`` init_done, ``[1]`` MBIST mode, ``[24:16]`` free cells
``CONFIG``              0x0010      RW      ``[3:0]`` retry_limit (reset 7), ``[14:8]`` burst_limit in
                                            MPDUs, 1 to 64 (reset 64)
``MBIST_CONTROL``       0x0018      W       ``[0]`` start (MBIST mode only)
``MBIST_STATUS``        0x0020      R       ``[0]`` busy, ``[1]`` done, ``[7:4]`` fail per group (frame store,
                                            linker, window, station maps), ``[31:16]`` cycles of the last run
``COUNT_DISCARDS``      0x0028      R       MPDUs discarded
``COUNT_BA_IGNORED``    0x0030      R       block-acks and releases from a link that does not own the TID
``COUNT_BA_OUTSIDE``    0x0038      R       block-acks from the owner with a set bit outside the window
``COUNT_EVENTS``        0x0040      R       events of unknown kind
``STATION_LIMIT[s]``    0x0400+8s   RW      ``[8:0]`` cell limit of station s (reset 384)
``STATION_MAP[L][s]``   0x0800+     RW      ``[7:0]`` TIDs that link L may serve for station s (reset 0xFF);
                        0x100L+8s
``WINDOW_START[q]``     0x1000+8q   RW      q = station x 8 + TID. Read: ``[11:0]`` window start,
                                            ``[13:12]`` owner (0 none, 1 to 3 link 0 to 2), ``[19:16]`` retry
                                            count, ``[26:20]`` MPDUs in flight. Write: ``[11:0]`` sets window
                                            start and expected SN; status 2 unless the queue is empty
======================  ==========  ======  ==============================================================

Counters are 32 bits, in ``[31:0]``, saturate at 2^32 - 1 and reset to 0. A write to a read-only register,
or an access to an unmapped address, completes with status 1 and changes nothing. A read of
``MBIST_CONTROL`` completes with status 1, and a write outside MBIST mode completes with status 0 and has no
effect. A start written while a run is busy is ignored, and one written after ``done`` starts a new run. The
expected SN written with ``WINDOW_START`` applies to every MPDU behind the write in the host stream.

Where requests meet
-------------------

=============================================================  ===================================================
Case                                                           Outcome
=============================================================  ===================================================
Enqueue, dequeue and release of one queue in one linker slot   As the plan's case table: every cell stays linked,
                                                               the count covers every linked cell, and a release
                                                               of the tail in an enqueue's slot makes the new cell
                                                               the in-flight head. Nothing is visible at the ports
                                                               but the order of TX data, which is SN order.
Two links choose one TID in one cycle                          The lower-numbered link gets it. The other chooses
                                                               among the rest in the same cycle.
A link chooses a TID one cycle after another link               The TID is already marked as chosen and is skipped.
Station map write against a wake lookup of the same row        The lookup wins the cycle; the write follows in the
                                                               next free cycle. A lookup after the write's
                                                               completion is sent sees the new map.
Frame-store write against a read of the same bank              The read wins; the write waits in the write buffer
                                                               for a cycle in which the bank is not read, and no
                                                               later write to the bank passes it. This costs the
                                                               host nothing at 32 GB/s with all three links
                                                               reading.
Block-ack or release against a running burst of the TID        The burst finishes the MPDU it is sending; cells of
                                                               that MPDU and later ones are freed at the burst's end.
Two block-acks of one TID on one link                          Taken in arrival order.
Events of one TID on two links in one cycle                    The window tracker takes them in turn, the link
                                                               after the last one it took first.
Completion FIFO full                                           Advancing block-acks, drops and host headers wait;
                                                               everything else goes on.
Register read of a counter in the cycle it counts              Returns the value before the count.
Register access under event traffic                            Waits without a bound. A ``WINDOW_START`` access
                                                               waits while the window tracker has block-acks or
                                                               releases to take, and a ``STATION_MAP`` write
                                                               waits while its link takes a wake in every cycle.
                                                               Register packets behind either wait too.
=============================================================  ===================================================
