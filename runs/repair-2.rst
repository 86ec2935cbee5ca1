repair-2: the write buffer's bank order, patched into repair-1's routed database
================================================================================

A check of the block's ports after repair-1 found the host refused at full rate in the plan's own hardest
case: the host writing banks 4 and 5 in turn while the three links read the same two banks (review row R34).
The write buffer's pick took the oldest beats that were not on a lane, for different banks, and ignored the
bank registers. A beat whose register was held by the read each time its lane arrived was picked every other
cycle, and in the cycles between, younger beats for the same bank refilled the register. In the case traced,
a bank-5 beat waited 26 cycles in slot 3. The commit queue's head waited for that beat, the ingress's queue
of committed MPDUs filled and ``s_axis_host_tready`` fell with no completion waiting.

The repair (commit f66d545) lets a beat be picked only while no older beat for its bank is buffered, so each
bank takes its beats in the order they arrived. It adds a same-bank test on the slots' bank and age
registers in front of the pick and changes nothing on the lanes to the banks.

The testbench case
------------------

The bank-order case at the end of the ``workload`` run (``tb/bmu_tb_order_cases.sv``, described in the
verification document, section Write-buffer order), host beats from the first header to the last:

=========================  ===================================  ===================================
Host after the wakes       RTL of commit 667683e                RTL of commit f66d545
=========================  ===================================  ===================================
0 cycles                   128 beats in 137 cycles, 9 refused   128 in 128, none refused
1 cycle                    128 in 136, 8 refused                128 in 128, none refused
2 cycles                   128 in 137, 9 refused                128 in 128, none refused
=========================  ===================================  ===================================

The figures are the same at ``STAGE_DEPTH`` 2, 4 and 8. The case adds about 9,200 cycles to the run.

Layout by patch
---------------

A new run from synthesis takes about four hours to detailed routing on this machine (repair-1), so the
repaired RTL is patched into repair-1's routed database instead. ``FLOW_BASE`` (667683e) names the
revision that the stages from synthesis to detailed routing build. Its RTL is taken from git with the
checkout's synthesis settings, and the stage digests name the same files as before, so repair-1's databases
stand. The checkout's RTL is synthesized on its own (``1_synth_final.v``, 130,045 Yosys cells against the
base's 128,863; the whole flat netlist is mapped again, and where the other cells differ was not traced), and ``scripts/patch_cone.py`` traces the input
logic of the 24 registers in ``flow/patch_registers.txt`` (``lane0_slot``, ``lane1_slot``, ``lane0_target``,
``lane1_target``) back to registers: 403 cells with 85 nets at the edge, against 203 cells in the base's
netlist. ``flow/patch.tcl`` then works on repair-1's detailed routes::

   patch: 403 cells, 85 nets at the edge, 24 registers
   patch: 175 old cells and 175 nets removed
   patch: 403 cells added
   patch: 164406 cells locked while the new cells were legalized
   patch: 488 nets touched, 85 routed wires destroyed
   patch: 112 s

The new cells are placed at the mean of their placed neighbours' pins and legalized with every other cell
locked (largest move 3.4 um). The old logic is removed from the registers' D pins backwards while its
outputs drive nothing, so old cells that also drive other logic stay.

Before routing, ``signoff``'s ``equiv`` check compared a patched, unrouted database with the checkout's
synthesized netlist, and the unpatched base with the same netlist. The patched one came from a trial session
of ``flow/patch.tcl`` with the same logic file, run by hand just before the stage's make rule ran it
(the same 403 cells added and 175 removed)::

   patched (trial)              PASS  equiv   6 of 6 items passed, 184 s
   base (5_2_route)             FAIL  equiv   4 of 6 items passed, 255 s
         fail registers: 24 of 30182 registers' next states differ from the synthesised netlist:
         u_frame_store.lane0_slot[0], ... and 19 more

so the patch makes exactly the 24 registers' logic agree, and the check tells the two databases apart.

The patched database is then routed in detail as the ECO stage does (``flow/eco_route.tcl``: every signal
wire destroyed and the design routed from its guides), 4,160 s on 12 threads with testbench simulations and
the two equivalence runs above beside it, peak 29.2 GB, with no violation at the end::

   86,430   20,651   17,816   1,053   170   124   39   17   15   14   0

(repair-1's detailed routing: 85,848, 20,220, 17,772, 886, 32, 20, 18, 10, 10, 0). Wire length 1,988,018 um
(repair-1: 1,984,488). The final stage took 117 s (design area 44,969 um2, 63%), the GDS 25 s. The flow's
timing on the extracted wires::

   timing: 6_final func setup slow WNS -277.9 ps TNS -67621.0 ps, hold fast WNS -133.3 ps TNS -33432.8 ps
   timing: 6_final mbist setup slow WNS -277.9 ps TNS -64511.0 ps, hold fast WNS -133.3 ps TNS -33746.4 ps
   timing: 6_final shift setup slow WNS 443.2 ps TNS 0.0 ps, hold fast WNS -133.3 ps TNS -32109.5 ps

The worst setup path is still the lane from ``lane0_slot[4]`` to bank 2's write data, which the repair does
not touch; the worst hold endpoint is still a window row's scan input.

The pick's own timing
---------------------

The 24 patched registers' D pins, timed in func at SS and FF on the extracted wires, on repair-1's detailed
routes (``5_2_route`` extracted by ``flow/extract.tcl``) and on this run's final database, in sessions set up
as ``flow/clocked_timing.tcl`` sets them up, with ``report_checks -to`` those pins:

=========================  ========================  ========================
Endpoints                  repair-1 setup (ps)       repair-2 setup (ps)
=========================  ========================  ========================
``lane1_target[0:5]``      +30.3 to +53.1            -199.5 to -169.9
``lane1_slot[0:5]``        +94.6 to +124.1           -195.4 to -146.4
``lane0_target[0:5]``      +353.7 to +419.3          +116.8 to +188.0
``lane0_slot[0:5]``        +509.9 to +541.1          +218.7 to +357.4
=========================  ========================  ========================

Hold at FF is met at all 24 (+63.5 ps at least). The worst path runs from ``slot_bank[3]`` through 17 cells of
the patch to ``lane1_target[2]``, with the capture clock 82 ps earlier than the launch::

   543.5  543.5   clock network delay (propagated)
   102.8  646.3 v u_frame_store.slot_bank[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    58.0  704.4 v patch__189692_/Y (BUFx2_ASAP7_75t_SL)
    ...
    27.4 1650.2 ^ patch__190027_/Y (OA21x2_ASAP7_75t_SL)
          -199.5   slack (VIOLATED)

The repair thus adds 12 failing endpoints, all on the pick for lane 1, below the design's worst (-277.9 ps
on the lane wire). Two causes add up: the same-bank test lies in front of the whole pick, whose lane-1 half
already waits for lane 0's pick and bank, and the patch's cells come from synthesis unrepaired, since the
patch stage runs no timing repair. Neither has been mended. Because each bank now takes its beats in age
order, the buffered beats that may be picked all lie in different banks, so lane 1's test against lane 0's
bank can never exclude a beat and could be dropped from the pick. That would cut lane 1's path to the depth of
lane 0's; it is reasoning only, not built or timed.

Sign-off
--------

``signoff run signoff/bmu.toml -j 8 --record --out build/signoff/bmu`` on the final database (5,658 s), with
the project's own checks, the MBIST fault cases, the scan enable's timing and a CI run of the same commit
beside it::

   SIGNOFF OPEN bmu (not signed off): 24 passed; open: drc, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Everything that failed is under its row in ``signoff/pending``; nothing failed outside it.

===========  ========  ==================================================================================
Check        Verdict   Figure or first failure
===========  ========  ==================================================================================
slack        open      setup -277.9 ps at SS in func and mbist (1,172 of 63,596 endpoints in func, 68.4 ns
                       in all), worst ``lane0_slot[4]`` to ``g_bank[2].write_data[64]``; -45.6 ps at TT (2
                       endpoints, the same lane); hold -98.4 ps at SS, -116.0 at TT, -133.3 at FF in every
                       mode (1,900 endpoints at FF in func), worst at window-row scan inputs; shift setup
                       +443.2 ps
electrical   open      1 of 19: 2,748 pins over 320 ps at SS, 317 at TT, 261 at FF in every mode (worst
                       1.24 ns at ``_156271_/A2``, the net of repair-1's record); 1 pin over its capacitance
                       limit (``_147977_/Y``, 25.71 fF against 23.04 at FF)
clocks       open      6 of 15: 17 clock pins over 60 ps at TT (worst 110.1 ps,
                       ``u_window.g_group[5].g_row[24].ready``); port registers up to 86.6 ps from their
                       mean at SS (706 of 1,416), 80.6 at TT, 78.2 at FF
drc          open      3 of 5: 834 V5 spacing, 147 V7 enclosure, as on repair-1
lvs          pass      7 of 7: 0 shorts, 0 opens of 167,444 nets
ir           pass      VDD 1.759% (12.3 mV), VSS 1.849% (12.9 mV), against 3%
crossings    pass      8 of 8
routing      pass      6 of 6, 0 violations, 1,988,018 um
power        pass      206.7 mW on the workload at TT (repair-1: 209.6 mW, on a workload run that the
                       bank-order case has since lengthened from 27 to 36 us)
coverage     pass      lines 99.91% (2,331 of 2,333), branches 99.91% (1,096 of 1,097); not covered: the
                       age comparison of lane 1's pick (``rtl/bmu_frame_store.sv`` lines 204 and 205);
                       100% after the stress case's lead (below)
mutants      pass      28 of 30 (93.3%), control 19 of 20 (95%); survivors 2 and 6, and 99 in control;
                       mutant 6 caught after the stress case's lead (below)
others       pass      lock, size (116,773 of 240,000 cells), structure, design, equiv (6 of 6), bench (16 of
                       16), placement, rtl (6 of 6), gatesim (24 of 24), grid, parasitics, corners, macros
                       (27 of 27), exceptions, sdc (33 of 33), constrained (26 of 26), goals (7 of 7)
===========  ========  ==================================================================================

Figures of the run (``runs/signoff.csv``)::

   synth_cells=130024 cell_area_um2=25495 wire_length_um=1.98802e+06 power_mw=206.729
   setup_slack_ns=-0.27791 hold_slack_ns=-0.133259 timed_endpoints=223377

Two results are new with the repair. The coverage check finds lane 1's age comparison no longer taken by any
run: with each bank's beats in age order, the beats that may be picked lie in different banks, and no run
had three of them at once, so lane 1 never had two candidates to order. Mutant 6 (bit 0 of
a constant in the bank decode at ``rtl/bmu_frame_store.sv`` line 84, which touches only slot 4's bank mask)
survives again, though both checks pass their limits. A probe in a scratch copy of the frame store (not
kept) showed that the two-bank stress case still fills the buffer, but under the new pick the first beat
into slot 4 is always for bank 2. With the mutant that beat gets banks 2 and 3, every later beat for either
bank waits behind it, and the real bank-3 beat overwrites the extra write, so the ports show nothing. The
stress case now leads with three three-beat MPDUs (banks 2, 3 and 4), after which the first beat into slot 4
is for bank 3: with the mutant on a scratch copy it is never written and the case fails (``host stream did
not drain``), on the RTL it passes (commit e01d8b9). ``signoff run signoff/bmu.toml -j 8 --only
lock,design,bench,coverage,mutants`` on that commit, with CI beside it::

   PASS  bench        16 of 16 items passed, 175 s
   PASS  coverage     8 of 8 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 589 s

Mutants are 29 of 30 (96.7%) and 19 of 20 in control (95%), survivors 2 and 99 as on repair-1, so mutant 6 is
caught again. Coverage is back to 100% of lines and of branches (99.6% and 99.5% by the design's own bench):
with the lead, the runs reach lane 1's age comparison again. The whole sign-off above ran the testbench before the
lead; gatesim has not run with it.

The own checks (``scripts/own_checks.sh``, 3,825 s beside the sign-off): layout (every floorplan and M7 item,
SLVT 11.4%, 18,853 of 164,809 standard cells), scan chains (16 of 1,886 or 1,887 flops), the scan shift
simulation of all 16 chains on the final netlist (30,333 bits, none wrong, 888 s), the four-state reset run
(12 control outputs known for 400 cycles) and the stage-depth workloads (32.00 GB/s in and out at
``STAGE_DEPTH`` 2, 4 and 8, 2,782 s): 5 passed, 0 failed.

``scripts/mbist_faults.sh build/flow/6_final.v``: 19 of 19 cases pass (571 s, three at a time).
``scripts/scan_enable_timing.tcl`` on ``6_final``::

   scan_enable: 6_final flops setup slow WNS 904.2 ps at u_reader.g_context[0].u_context.acked[20]$_DFF_P_/SE,
                hold fast WNS 23.1 ps at u_ingress.g_expected[19].row[3]$_DFF_P_/SE
   scan_enable: 6_final gates setup slow WNS 979.7 ps at u_reader.g_context[0].u_context.u_acked_gate.u_icg/SE,
                hold fast WNS 128.0 ps at u_ingress.g_expected[25].u_gate.u_icg/SE

CI (``.ci/run``) on a clean clone of commit eba2312, with ``CI_CORES=4`` beside the sign-off: lint, flow
(the checkout's RTL laid out to global placement with ``FLOW_BASE`` empty, and ``synth-final``), function
(bench, coverage, mutants, placement, goals), early and floorplan passed, 2,382 s.

CI again on a clean clone of commit 27af6bb (the stress case's lead; the commits after it change documents
only), with ``CI_CORES=6``: all five checks passed, 1,949 s.

Not run on this database: the ECO stage, hand-off views (``make handoff``), and ``--wrong-group`` of the MBIST
fault cases.
