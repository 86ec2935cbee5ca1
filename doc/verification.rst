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
``admission``            Station limit against cells freed while a header waits (below).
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

MBIST fail groups
-----------------

Each macro model inverts bit 0 of row 0 on reads when ``+macro_fault`` names its type, so every instance of
that type fails. Exactly the type's group must fail and every other group pass.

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
Icarus with the kit's cell models and ``tb/gate/mbist_fault_tb.v``, three at a time (``MBIST_JOBS``). The
netlist column is from commit c7df245 on the synthesized netlist of the flow run then in progress, with
every run reading ``MBIST_STATUS`` at 2,568 cycles. With ``--wrong-group`` every faulty case expects the
next group; on that netlist the six faulty cases failed, the clean one passed and the script exited 1.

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
=============  ==============  ===============  ==============================================================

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
  It can differ only while link 0's dequeue request waits in the linker, which takes one request a cycle in
  rotating order, and the context has moved on meanwhile. No run shows a difference. A trial segment with
  forty one-beat MPDUs on each link, woken in the same cycle, ran cycle for cycle alike with and without the
  mutant and was not kept. The mutant is neither proved equivalent nor caught.

Survivor 2 of the draw over all modules forces the completion output register to load in every
``out_load`` cycle. It was not analysed further.
