# bmu: multi-link power-save buffer manager

`bmu` parks each station's MPDUs once in a 48 KB frame store and sends them on whichever of the access point's
three links (2.4, 5 and 6 GHz) the station wakes on first, EMLSR link switches included. It tracks a 64-MPDU
window for each of 32 stations x 8 TIDs, keeps each TID's MPDUs in flight owned by one link until they are
acknowledged or released, and retries them on the owning link. It is one flat ASAP7 block at 1.0 GHz with
21 SRAM macros, memory BIST and scan.

## Status

**This design is not signed off.** The RTL at this commit is that of commit 5720429 (review rows R37 and
R39), whose layout (run repair-5, `runs/repair-5.rst`, flow of commit 6e944ff) has not reached GDS at this
commit: detailed routing ended with no violation, and the final stage's own timing on the extracted wires
reads setup -288.3 ps at SS (repair-1: -270.9 ps) and hold -56.2 ps at FF (repair-1: -129.8 ps); sign-off has
not run on it. The last finished
layout is run repair-4 (`runs/repair-4.rst`), the RTL of commit a861bdc laid out from synthesis to GDS by the
flow of commit 2d41842 (`FLOW_BASE` empty, no patch, no ECO stage), and the layout and sign-off figures below
are its own. `signoff run signoff/bmu.toml -j 11 --record --out build/signoff/bmu` on its final database had not ended when this commit was made (after 106 minutes it was in its routing check): lock, design, structure, placement, grid, bench, coverage, rtl, crossings, mutants, power, parasitics, corners, lvs, ir, macros, sdc, constrained and exceptions pass; slack, electrical, drc and clocks are open, each under its row in `signoff/pending`; frozen, rebuilt and antenna do not apply; gatesim, size, equiv, routing, goals, levels, faults and record had not reported, so no figure of theirs for repair-4 is here and `runs/signoff.csv` holds repair-2's figures. Every other layout and sign-off figure in this README is from repair-4 unless a row names another.

![Routed layout](doc/images/routed-repair4.png)

repair-4's GDS, drawn with the kit's layer colours by `scripts/layout_image.py`: the frame store's two rows
of six macros in the middle, the linker's column and the station maps east of them and the window tracker's
two macros in the north-east corner; the macros' pins and the wiring over them stand out, and the
standard-cell area reads as one tint at this scale.

![Placed layout](doc/images/placed.png)

repair-4's placed database (`make placed-image`), the cells' rows in blue around the macros.

The RTL holds every mend of the review table:

- The window tracker admits a new burst's claim and burst end in any cycle, taking every row's state from its
  shadow flops, and a reader context takes its next burst once its last dequeue is accepted (review row R37,
  commit 5720429). With 60-byte MPDUs on three links the middle 36 store beats now take 36 cycles, 47 before,
  at `STAGE_DEPTH` 2, 4 and 8. A block-ack waits while its TID's burst has ended but its burst end is not
  written, which a retry burst's end waiting for the release path could delay; the tracker took such a
  block-ack as outside the window and armed no retry (R39, same commit). With MPDUs of two store beats on
  all three links the store still idles (24 store beats in 34 cycles, pending row burst-changes).
- The MPDU right behind one whose `tlast` came early is judged against the free cells that are there, also
  when the ingress's cell ring has wrapped between its commit and fill pointers (review row R38, commit
  a861bdc): the ring's uncommitted part is the difference of its seven-bit pointers, taken before it is
  widened. The admission run's ring-wrap cases fail on the RTL before at `STAGE_DEPTH` 2, 4 and 8 (a 33-cell
  MPDU with 130 cells free refused with reason 1; with 2 cells free a 3-cell MPDU's header taken and the
  `STATUS` read behind it not answered within 1,512 cycles) and pass after.
- The write buffer's lanes keep their beats (R35), so the host keeps one beat a cycle while the three links
  read long MPDUs in step, and burst ends take turns among the links (R36). Both were mended in the RTL in
  commits a158ed8 and d6be29a and are laid out for the first time in repair-4.

Timing and layout against repair-1's figures, which later layouts may not worsen. repair-5 has no final
database yet, so only repair-4's final figures stand here; at the same global-route stage repair-4 read -528.1
ps setup and -121.4 ps hold, and repair-5 -226.5 ps and -79.0 ps.

| Figure | repair-1 | repair-4 |
|---|---|---|
| Setup WNS at SS (func and mbist) | -270.9 ps | -554.2 ps (1,047 endpoints in func), worse |
| Hold WNS at FF | -129.8 ps | -120.1 ps (967 endpoints) |
| Pins over the slew limit at SS | 2,736 | 2,986, worse |
| Clock pins over 60 ps of slew at TT | 15, up to 108.9 ps | 31, up to 121.0 ps, worse |
| Port registers from their mean arrival at SS | 89.7 ps | 88.5 ps (317 of 1,416 beyond 50 ps) |
| Judged DRC markers | 981 | 982 (837 V5 spacing, 145 V7 enclosure), worse |

The write buffer's pick and the burst-end turn meet setup at SS, read from the sign-off's func SS endpoint list: the pick's 24 registers (`lane0_slot`, `lane1_slot`, `lane0_target`, `lane1_target`) by 97.6 ps at least (repair-2: -199.5 ps), the turn's registers (`end_ahead`) by 328.5 ps, and the window tracker's lookup registers that read the turn by 48.5 ps. The worst path is the lane wire from `lane0_slot[5]` to bank 2's write data, as on repair-1 and repair-2, but 283 ps worse; `runs/repair-4.rst` gives its causes. No repair of it was tried, and the issue's bound is not met.

## Targets and measured results

Figures come from repair-4 (RTL of commit a861bdc, flow of commit 2d41842; testbench of commit 8cc908a)
unless the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host input (`bench_host_in_gbps`) | at least 32.0 GB/s | 32.00; the full-rate case (host at one beat a cycle while three links read one bank in turn) 10,000 beats in 10,000 cycles; the bank-order case 128 beats in 128 cycles and the bank-runs cases 112 in 112, at each of three offsets | repair-4 sign-off (`bench`) |
| Link output (`bench_link_out_gbps`) | at least 32.0 GB/s | 32.00 on the workload; while the three links change bursts together, the middle 36 store beats in 36 cycles with 60-byte MPDUs and the middle half at one a cycle with MPDUs of 1 to 2,000 bytes (review row R37); **missed** with 20-byte MPDUs, the middle 24 store beats in 34 cycles (22.6 GB/s, pending row burst-changes) | `signoff run --only lock,design,bench,coverage,mutants` on commit 5720429 (`bench`); `+test=wake +burst_changes` at `STAGE_DEPTH` 2, 4 and 8 on commit 5720429 (quick builds) |
| Throughput at `STAGE_DEPTH` 2, 4 and 8 | 32.0 GB/s each way at each; 4 planned | 32.00 in and out at each, every case of the workload run passing; the block is built at 4 | `make depths` on commit 8cc908a |
| Wake to first TX beat (`bench_wake_to_tx_cycles`) | at most 10 cycles | 10 in the bench; **missed** for a wake whose only work is a retry of a TID whose acknowledged cells are still being freed: 222 cycles in the bench case, up to about 770 by calculation (pending row wake-retry-release) | repair-4 sign-off (`bench`); `+test=wake +wake_retry_release` (repair-1) |
| MBIST run (`bench_mbist_cycles`) | at most 12,000 cycles | 2,568, every group passing; with each macro type faulty in turn exactly its group fails, and so does each frame-store macro faulty alone, on the RTL, the synthesized netlist and repair-4's final netlist (19 of 19 cases, `doc/verification.rst`) | repair-4 sign-off (`bench`); `scripts/mbist_faults.sh build/flow/6_final.v` on repair-4's final netlist (19 passed, Icarus) |
| Testbench runs on RTL | all pass | 12 of 12 runs (16 of 16 bench items), plus five faulty-macro MBIST runs as an extra bench, on the RTL of commit 5720429; `random` also at seeds 2 to 10 and at `STAGE_DEPTH` 2 and 8; `protocol` at depth 8 and `blockack` at depth 2 fail (open) | `signoff run --only lock,design,bench,coverage,mutants` on commit 5720429 (`bench`); seeds and depths by quick builds |
| Line and branch coverage | 90% each | 99.87% of lines and 99.82% of branches, 99.5% and 99.4% by the design's own bench; not reached: three eligible write-buffer beats at once (`rtl/bmu_frame_store.sv` line 180), and both lanes keeping their beats (line 269) | `signoff run --only lock,design,bench,coverage,mutants` on commit 5720429 |
| Mutants caught, all / control | 85% / 70% | 93.3% (28 of 30) / 95% (19 of 20), both pass; survivors 2 (proved equivalent at the completion port, `doc/verification.rst`), 6 in the write buffer's slot-4 bank decode, which no run reaches, and 99 in the reader contexts; mutant 20 of this draw, in the state memory's address, survived commit 5720429's bench and is killed by the samequeue run's read-back of commit 819a1bb | CI's function check on commit 3e64d29 (`mutants`); commit 5720429 by `signoff run --only lock,design,bench,coverage,mutants` |
| Gate-level bench on the synthesized and the final netlist | every run passes from three random starts and all ones | not reported on repair-4's netlists at this commit (repair-2: 24 of 24) | repair-4 sign-off (`gatesim`) |
| Cells at synthesis | about 50,000 (estimate); locked plan corrected at RTL freeze to about 120,000 (`cells` 240,000, twice the plan) | not reported for repair-4 at this commit (repair-2: 116,773); the estimate of about 50,000 is not met, because the specification keeps the per-TID window, sequence and queue state in flops | repair-4 sign-off (`size`) |
| Outline (`die_area_um2`, `core_aspect`) | at most 74,000 um2; 1.49 to 1.51 | 73,765 um2; 1.50 (core 327.24 x 218.16 um, utilization 53.1% at the floorplan) | repair-4 sign-off (`goals`) |
| SLVT share | at most 32% | 11.0% of the standard cells on the final database (18,986 of 172,996) | repair-4, `scripts/check_layout.py` in `scripts/own_checks.sh` |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met on the routed database: core 327.24 x 218.16 um, 53.1% at the floorplan, pins placed on their sides and in link order, 1,727 reserved M7 tracks blocked and free of any shape | repair-4, `scripts/own_checks.sh` |
| SDC, constraints and exceptions in every mode | pass | PASS: sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 on the final database | repair-4 sign-off |
| Placed setup WNS at SS, func / mbist | at least -50 ps | -29.9 ps / -17.1 ps | repair-4, `3_place` |
| Scan chains | 16, lengths within 5% | 16 of 1,886 to 1,887 flops (30,188 in all); `scripts/check_scan_chains.py` passes on the final database | repair-4, `scripts/own_checks.sh` |
| Scan shift simulation, every chain | pass | PASS, 16 chains, 30,324 bits compared, none wrong (1,023 s in Icarus) | repair-4's final netlist, `scripts/own_checks.sh` |
| Control outputs known after reset (four-state) | none unknown | 12 of 12 known for 400 cycles | repair-4's final netlist, `scripts/own_checks.sh` |
| Scan enable in shift (test ports within 45% of `test_clk`) | setup and hold met at every scan enable and clock-gate test enable | setup +823.1 ps and hold +23.4 ps at the scan flops, +1,369.7 ps and +164.9 ps at the clock gates, on extracted wires | repair-4's final database, `scripts/scan_enable_timing.tcl` |
| Clock tree | built, hold met; clock-pin slew at most 60 ps at TT; port registers within 50 ps of their mean | built; on the final database 31 of 30,191 clock pins over 60 ps at TT (worst 121.0 ps, `u_window.cpl_entry[120]`); port registers up to 88.5 ps from their mean at SS (317 of 1,416 beyond 50 ps), 78.6 ps at TT, 75.1 ps at FF (open). On the routed tree the frame store's registers lie on branches 100 to 300 ps apart (`runs/repair-4.rst`) | repair-4 sign-off (`clocks`) |
| Global routing | no overflow | none after the first route with the tree built and none after the stage's repair and second route (15 extra rounds) | repair-4, `5_1_grt` |
| Detailed routing | no violation | no violation, to the router's own end condition (85,455, 19,371, 16,544, 514, 16, 3, 3, 0 after rounds 0 to 7; 3,515 s on 12 threads); `signoff`'s routing check had not reported at this commit; `lvs` passes 7 of 7 (the GDS's metal traced to the cells' pins; the kit has no LVS deck) | repair-4, `5_2_route` and sign-off (`routing`, `lvs`) |
| Timing on the final database, func at SS / FF | setup and hold met | **not met**: setup -554.2 ps at SS (1,047 of 63,614 endpoints, 55.6 ns in all; worst the write buffer's lane wire to bank 2), -296.8 ps at TT, -136.6 ps at FF; hold -120.1 ps at FF (967 endpoints, at the frame store's bank write data), -61.8 ps at TT and -41.7 ps at SS at window-row scan inputs; 2,986 pins over the slew limit at SS and 3 over their capacitance limit; no ECO stage | repair-4 sign-off (`slack`, `electrical`) |
| Power and static IR drop, every macro active | drop at most 3% per rail | `power` passes (3 of 3; the total was not copied from the run's report); drop VDD 1.76% (12.3 mV), VSS 1.85% (12.9 mV), `ir` passes | repair-4 sign-off (`power`, `ir`) |
| RTL against the final netlist (`rtl`) and the synthesized one (`equiv`) | pass | `rtl` passes 6 of 6 on the final netlist; `equiv` had not reported at this commit | repair-4 sign-off |
| Whole sign-off in every mode and corner | SIGNOFF PASS | not met; the run had not ended at this commit: 19 checks pass, slack, electrical, drc and clocks open | repair-4, `signoff run signoff/bmu.toml --record` |
| Protocol models | no error, deadlock or invariant failure | message model pass (4.0 M states, 216 s); pipeline model no error (3.9 M states; `make model` passed both in 220 s and 299 s against its 300 s limit on commit 3fa97c0, and the pipeline model took 322 s on a busier machine), and with the second burst record 9.5 M states in 805 s; event-order check fails on a copy with link order | `doc/protocol_models.rst`, commit 8d470ca |

The other runs are described in `runs/` (`runs/index.rst`).

## RTL freeze

The RTL was frozen at commit 02da3e1, with line coverage, branch coverage and mutants as in the table. From
there an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and
CI runs coverage with the bench and mutants. Each change since has a row in the review table (R20, R26 and
R28 to R39; the rtl check's stored completion bit of commit 60d5090 in `runs/rtl-1.rst`) with the testbench
case that fails on the RTL before it, and the run records give its figures.

## What is closed and what is open

Closed: every unit and all 21 macros at full size in the RTL; the specification (`doc/plan.rst`), the
interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), both protocol models
(`doc/protocol_models.rst`) and the verification notes (`doc/verification.rst`); the testbench with twelve
runs passing on the RTL (commit 29f39ac); throughput of 32 GB/s in and out at `STAGE_DEPTH` 2, 4 and 8 on the
workload, and the host at one beat a cycle in the write buffer's hardest cases (bank order and bank runs); the
MBIST fail path of every macro type on the RTL, the synthesized netlist and repair-4's final netlist; the flow from synthesis to GDS in committed stages, run
through from synthesis in repair-4; on repair-4's final database: `rtl`, LVS with no short or open, static IR drop, power on the workload, crossings, sdc, constraints, exceptions, the supply grid, structure, placement, macros, corners and parasitics, and the project's own checks (floorplan targets, scan chains, scan shift, reset, MBIST faults, scan enable timing); hand-off scripts with their own cross-check and the
integration guide; the link pin order, fixed by the pin script (`doc/link_pin_order.csv`).

Open, each with its figure in `signoff/pending` or in `runs/repair-4.rst`:

- Sign-off: no pass is signed off. repair-4's run had slack, electrical, drc and clocks open when this commit was made, each under its pending row, and gatesim, size, equiv, routing, goals, levels, faults and record had not reported.
- Timing on the final database (pending rows bmu:slack, bmu:electrical, scan-hold): setup -554.2 ps at SS in func and mbist, worse than repair-1's -270.9 ps; hold -120.1 ps at FF; 2,986 pins over the slew limit at SS. On the routed clock tree the frame store's lane and slot registers and its banks' write-data registers lie on branches 100 to 300 ps apart, a repeater carries each lane bit over the frame store to three banks, and the global-route stage's hold repair put delay cells on those paths; the tree stage, which times them on placement parasitics, read -40.1 ps and +1.4 ps (`runs/repair-4.rst`). Setup repair is capped at 400 iterations in every stage.
- Layout of the RTL of commit 5720429 (repair-5, `runs/repair-5.rst`): not finished at this commit, and the issue's bounds (repair-1's figures) are not shown met. The flow rebuilds the frame store's wide gated clock trees by bisection (commit 3e64d29), lets the global-route stage repair once and route only the changed nets, in 32 minutes on 8 threads (repair-4: 2.4 hours on 12), and gives the scan inputs a second pass of delay cells on the routes (commit 6e944ff). At that stage setup reads -226.5 ps at SS (repair-4: -528.1 ps there), the worst paths in the read bus into `east_data` and the steering's station scan, and hold -79.0 ps at FF (repair-4: -121.4 ps). The window rows' gated trees, which the rebuild leaves alone, hang up to eight buffers on their root nets over 160 to 185 um (up to 792 ps of slew at a buffer input). The placed setup, -73.3 ps, misses the project's -50 ps target (the linker's tails write mask, through five slew buffers in a row).
- Clocks (pending row bmu:clocks): 31 clock pins over 60 ps at TT (worst 121.0 ps; repair-1: 15 up to 108.9 ps), port registers up to 88.5 ps from their mean at SS (repair-1: 89.7 ps).
- DRC (pending row bmu:drc): 982 judged markers, 837 V5 spacing and 145 V7 enclosure, one more than repair-1's 981; not traced on this layout.
- Burst changes: with MPDUs of two store beats (32 bytes or less) on all three links the frame store still
  idles (pending row burst-changes): the middle 24 store beats take 34 cycles (22.6 GB/s; 47 before R37's
  mend) at `STAGE_DEPTH` 2, 4 and 8, in the wake run's 20-byte case, which runs only with `+burst_changes`.
  A link's next burst is chosen only once the burst end before its current one is written, a new burst
  waits for its claim's delivery before it decides its end, and such bursts on three links would need the
  linker's whole dequeue rate. Not mended.
- Wake bound: missed for a wake whose only work is a retry of a TID whose acknowledged cells are still being
  freed (pending row wake-retry-release; 222 cycles in the bench case run with `+wake_retry_release`).
- ECO stage: in no final database. Its scripts stay in the tree, outside the default build, and last ran at
  commit 66aa7ad (repair-1's routes: repair reached -139.1 ps setup, -18.4 ps hold and 424 slew pins before
  rerouting, whose routing did not finish; review rows R25 and R27). The patch stage (`make patch`, `make
  vt`) is outside the default build too; it last ran at commit 14d1016 (`runs/repair-3.rst`).
- Clock gates and skew: the tree builder clocks every clock gate ahead of the registers (about 280 to 340
  ps, closure-1), which costs the window rows' enables setup and makes func hold repair insert thousands of
  buffers (pending rows gate-order and scan-hold, review rows R21, R22 and R24); none of the tries of
  closure-1 and closure-2 kept.
- Write-order and burst-end cases: they depend on the free list's order after reset and on the cycle each
  burst starts, and do not look inside the block (`doc/verification.rst`, section Write-buffer order). The
  burst-end case's bounds (120 edges, 12 cycles) lie between the figures before and after its repair, and
  the bench does not reproduce an 882-cycle stop of link 2 reported at the ports.
- Runs outside the sign-off bench fail: `protocol` at `STAGE_DEPTH` 8 (a retry burst not stopped after the
  event; not traced) and `blockack` at 2 (the event-turn case's flood no longer builds). `random` passes at
  seeds 1 to 10 and at depths 2 and 8 on the RTL of commit 5720429 (`doc/verification.rst`, section Runs
  outside the sign-off bench).
- Pipeline model: `formal/bmu_pipeline.m` still models the tracker at one operation every other cycle and a
  burst end after the last dequeue is applied; it has not been changed or run for R37's and R39's mends
  (`doc/protocol_models.rst`).
- Shift-mode capture: the host and link ports reach the scan flops in a capture cycle; they are listed as
  held static by the tester (scheme other in `signoff/bmu.toml`), which the crossing check takes on its
  reason and does not verify.
- Mutants: survivors 2 (proved equivalent at the completion port), 6 and 99. Mutant 6, in the write
  buffer's bank decode, lands on slot 4, and under the lanes that keep their beats no run puts a beat in slot
  4 or 5. Control survivor 99 in the reader contexts changes a burst's last dequeue, and no run tells it apart
  at the ports (94, alike, is killed in the draw of commit 5720429) (`doc/verification.rst`, section Mutants). The single-macro MBIST cases are not in
  `signoff`'s bench; they run in `scripts/mbist_faults.sh`.
- Admission test: on the RTL before its mend only the first ring-wrap case fails on its own input; the
  model and the block part there, so the later cases were seen to fail only behind it, except the 2-free
  case, run alone on a scratch copy.
- Models: the pipeline model fits its 300 s limit by one second (299 s, commit 3fa97c0; 322 s on a busier
  machine), and the committed model leaves its second burst record switched off (805 s with it on, cut down as
  `doc/protocol_models.rst` says).

## Using the repository

| Command | What it does |
|---|---|
| `make lint` | Verilator lint and slang elaboration of the RTL |
| `make bench` | `signoff run signoff/bmu.toml --only lock,design,bench` |
| `make coverage` | line and branch coverage through `signoff` |
| `make function` | bench, coverage, mutants, placement and goals through `signoff`, the placement check on the legalized global placement |
| `make synth floorplan scan pdn place` | the flow stages, each saving its database in `build/flow/` |
| `make cts chains groute route final gds` | clock tree, scan chains in the tree's order, global and detailed routing, final database and netlists, GDS (`make gates` is the trial stage of cloned clock gates) |
| `make synth-final` | synthesis of the checkout's RTL into `build/flow/1_synth_final.v`, the netlist that `signoff` reads and the patch stage copies from |
| `make patch` | outside the default build; with `FLOW_BASE` set to an earlier revision, replaces the input logic of the registers in `flow/patch_registers.txt` (and of every register that reads a `fanout` register) in that revision's global-route database with the checkout's, adds registers the database lacks on a scan chain (`flow/patch.tcl`, `scripts/patch_cone.py`), then routes the design in detail (`build/flow/5_4_patch.odb`); last run at commit 14d1016 (`runs/repair-3.rst`) |
| `make vt` | with `FLOW_BASE` set, gives the patch's cells their SLVT twins on the routed database (`flow/patch_vt.tcl`, `build/flow/5_5_vt.odb`), which the final stage then reads; added for repair-3, whose patch did not finish routing, so it has not run on a patched database (`runs/repair-3.rst`) |
| `make handoff` / `make check-handoff` | hand-off views from the final database into `build/handoff/`, and their cross-check (`make check-handoff-faults` runs it on damaged copies) |
| `make pin-order` | writes `doc/link_pin_order.csv` from a database |
| `make ir-trial` | rebuilds the power grid on a database and solves its static drop (`runs/ir-1.rst`) |
| `make eco` | post-route repair of the routed database on its extracted wires, with the changed nets routed (`build/flow/5_3_eco.odb`), read by the final stage with `FLOW_FINAL_FROM=5_3_eco`; last run on repair-1's routes with the flow of commit 66aa7ad, and its routing has not finished in any run (`runs/eco-1.rst`, `runs/eco-2.rst`, `runs/closure-6.rst`, `runs/repair-1.rst`) |
| `make clock-report` | clock-pin slew against 60 ps and the port registers' arrivals about their mean, for one stage's database at one corner (`FLOW_REPORT_STAGE`, `FLOW_REPORT_CORNER`, `FLOW_REPORT_SPEF`; `scripts/clock_report.tcl`) |
| `make signoff` | everything to GDS, then `signoff run signoff/bmu.toml` and `scripts/own_checks.sh` (layout, scan chains, scan shift, reset, stage depth) |
| `make placed-image images` | the placed picture, and the routed picture and congestion map |
| `make gpl` | global placement with the landing checks (unconstrained endpoints, macros, supplies, SDC names) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan targets |
| `openroad -no_init -threads 4 -exit -python scripts/check_layout.py FLOORPLAN.odb FINAL.odb` | holds the routed database to the floorplan targets, including every shape on the reserved M7 tracks (`--placed` for a placed one). `scripts/check_layout_faults.sh` runs it on faulty copies |
| `scripts/scan_shift_sim.sh NETLIST CHAINS` | shifts a pattern through all 16 chains of a netlist at 100 MHz in Icarus and compares it (`--swap` must fail) |
| `scripts/mbist_faults.sh NETLIST` | MBIST with each macro type faulty in turn, on a netlist in Icarus: exactly its group must fail (`make mbist-faults`; `--wrong-group` must fail) |
| `BMU_STAGE=6_final openroad -no_init -threads 2 -exit scripts/scan_enable_timing.tcl` | setup and hold of `test_scan_en` in shift at every scan flop's and clock gate's SE pin, on a stage's database and SPEF |
| `scripts/reset_x_sim.sh NETLIST` | four-state reset simulation: no control output unknown after reset (`--no-reset` must fail) |
| `make model` | the two rumur protocol models (outside CI; needs the Debian package `rumur`) |
| `make model-check` | replays a traced bench run through the Python reference model |
| `make depths` | the workload at `STAGE_DEPTH` 2, 4 and 8 |
| `make ci` | what CI runs |

The test command is `make ci`, which `.ci/run` calls. Each stage reruns only when the content of its inputs or
settings changes. The settings that bound a pass, each a make variable with its default:
`FLOW_SETUP_MAX_ITER` (400) caps the setup repair of the tree stage and the mbist and shift sessions,
`FLOW_GRT_ITERATIONS` (30) sets the global router's extra rounds, `FLOW_GRT_ALLOW_CONGESTION` (0; 1 for a
trial) goes on to detailed routing with the overflow they leave, and `FLOW_DROUTE_END_ITER` (empty, the
router's own end; a number for a trial) caps the detailed router's rounds. `FLOW_BASE` (empty) makes every
stage build the checkout's RTL, and the final stage reads the detailed routes (`FLOW_FINAL_FROM`,
5_2_route). Set to an earlier revision, whose RTL is then taken from git, it names the RTL that the stages
from synthesis to routing build; the patch and vt stages bring that database to the checkout's RTL and the
final stage reads theirs (5_5_vt). `make signoff SIGNOFF_ARGS=--record` writes the run's figures to
`runs/signoff.csv`.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`/opt/orfs` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3
with KLayout's module (`$PYTHON_EXE`), GNU make and, for `make model`, rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and behavioural macro models (`tb/macros/`) |
| `model/` | Python reference model |
| `formal/` | rumur models |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | CI, stage-depth, model-check and floorplan-check scripts |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review table, protocol models |
