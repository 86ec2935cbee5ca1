# bmu: multi-link power-save buffer manager

`bmu` parks each station's MPDUs once in a 48 KB frame store and sends them on whichever of the access point's
three links (2.4, 5 and 6 GHz) the station wakes on first, EMLSR link switches included. It tracks a 64-MPDU
window for each of 32 stations x 8 TIDs, keeps each TID's MPDUs in flight owned by one link until they are
acknowledged or released, and retries them on the owning link. It is one flat ASAP7 block at 1.0 GHz with
21 SRAM macros, memory BIST and scan.

![Placed layout](doc/images/placed.png)

The picture is the placed database of run place-4 (`make placed-image`): the frame store's two rows of six
macros in the middle, the linker, window and station-map macros in two columns east of them, and the cells'
rows in blue around them.

**This design is not signed off.** The whole sign-off run has not been made, because global routing does not
converge on the present floorplan (run route-1). The figures below come from the runs named, on the commits
named. The RTL is frozen at commit 02da3e1 (see below); every later commit changes the testbench, flow,
scripts or documents only.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host input (`bench_host_in_gbps`) | at least 32.0 GB/s | 32.00 | function-final, commit e864c78 |
| Link output (`bench_link_out_gbps`) | at least 32.0 GB/s | 32.00 | function-final, commit e864c78 |
| Throughput at `STAGE_DEPTH` 2 and 8 | 32.0 GB/s each way at both | 32.00 in and out at both | `make depths`, RTL of commit 02da3e1 |
| Wake to first TX beat (`bench_wake_to_tx_cycles`) | at most 10 cycles | 10 | function-final |
| MBIST run (`bench_mbist_cycles`) | at most 12,000 cycles | 2,568, every group passing; a run with one faulty macro flags exactly its group | function-final |
| Testbench runs on RTL | all pass | 12 of 12 | function-final |
| Line and branch coverage | 90% each | 99.48% of lines, 99.45% of branches | function-final |
| Mutants caught, all / control | 85% / 70% | 96.7% (29 of 30) / 70% (14 of 20), both pass | function-final |
| Gate-level bench on the synthesized netlist | every run passes from three random starts and all ones | 11 of 11 runs pass from each start | gatesim-1, netlist of commit 9e80346 |
| Cells at synthesis | about 50,000 (estimate); locked plan 100,000 | 119,728 at `STAGE_DEPTH` 2 (open); 117,173 before the second burst record | synthesis of place-5, RTL of commit 02da3e1; place-4 |
| Utilization at floorplan | 52% | 52.2%, core 324.00 x 216.00 um | place-4 |
| SLVT share | at most 32% | 10.4% | gpl check on the frozen RTL (commit 02da3e1) |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met; utilization 51.6%, core 327.24 x 218.16 um | gpl check on the frozen RTL |
| Early sign-off (SDC, constraints, exceptions, taps) in every mode | pass | PASS, 5 of 5 checks (SIGNOFF PARTIAL) | early on the gpl database of the frozen RTL |
| Placed setup WNS at SS, func | at least -50 ps | -23.5 ps; -32.8 ps on the frozen RTL after its func session alone | place-4; place-5 |
| Placed setup WNS at SS, mbist | at least -50 ps | -16.4 ps | place-4 |
| Scan chains | 16, lengths within 5% | 16 of 1,719 to 1,720 flops | place-4, `make chains` |
| Scan shift simulation, every chain | pass | PASS, 16 chains, 27,653 bits compared, none wrong (20 minutes in Icarus) | place-4's stitched netlist |
| Control outputs known after reset (four-state) | none unknown | 12 of 12 known for 400 cycles | place-4's stitched netlist |
| Clock tree | built, hold met | built; func hold -53.4 ps after repair (open) | cts-1, commit 9e80346 |
| Global routing | no overflow | 8,130 overflowing tracks after 10 of 30 extra rounds (open) | route-1, commit 9e80346 |
| Whole sign-off, IR drop, DRC, LVS, gate-level on the final netlist | pass | not run | |
| Protocol models | no error, deadlock or invariant failure | pass (2.8 M and 3.9 M states); they do not have the second burst record per link | `make model`, commit 1241b1e |

The function-final run is `signoff run signoff/bmu.toml --only lock,design,bench,coverage,mutants,goals`.
gatesim-1 is `signoff run signoff/bmu.toml --only gatesim` on the place-3 build, whose final-netlist part
failed to elaborate because that database was not yet stitched (see `runs/index.rst`). The other runs are
described in `runs/`.

## RTL freeze

The RTL is frozen at commit 02da3e1, with line coverage, branch coverage and mutants as in the table. From
here an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and
CI runs coverage with the bench and mutants.

## What is closed and what is open

Closed: every unit and all 21 macros at full size in the RTL; the specification (`doc/plan.rst`), the
interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and both protocol models
(`doc/protocol_models.rst`); the testbench with twelve runs passing on the RTL; throughput of 32 GB/s in and
out at `STAGE_DEPTH` 2 and 8; synthesis, floorplan, scan replacement, power grid and placement on the designed
floorplan, within 24 ps of 1.0 GHz in func and mbist; scan chains by location with their own check and shift
simulation; the flow stages to GDS (`make cts groute route final gds`), of which the tree has run.

Open, each with its figure in `signoff/pending` or in the table above:

- Routing: global routing of the place-3 design left 8,130 overflowing tracks after 10 extra rounds, 62% of
  it over the north row's westmost frame-store bank and its collar channel, where only M6 crosses the macros
  east to west (`runs/route-1.rst`). The floorplan needs more horizontal room there. Detailed routing, GDS and
  the whole sign-off run in every mode and corner, power and IR drop wait for it.
- Clock tree with scan chains: the func session's hold repair spends its buffers on scan inputs and ends at
  -53.4 ps (`runs/cts-1.rst`); shift ends at -5.6 ps. The tree has not been built on place-4's database.
- Placement of the frozen RTL (place-5) reached -32.8 ps at the end of its func repair session (place-4: -38.6
  ps at the same point), but the run ended before its mbist session and timing reports, so the placed figures
  in the table are still place-4's, on the RTL of commit 4dc2bd8.
- Size: 119,728 cells at `STAGE_DEPTH` 2 against the estimate of about 50,000 and the locked plan of 100,000.
  The per-queue state that the plan keeps in flops (expected SNs, complete counts, window shadows) takes most
  of it (`runs/synthesis-size.rst`).
- Mutants pass the bars, but the control draw passes at exactly its bar (14 of 20). A survivor in the ingress
  (a waiting header's station count not lowered) shows at no port, because the specification fixes no moment at
  which a freed cell stops counting against its station.
- The event receivers are served in link order by the window tracker; the pipeline model shows that link 1's
  block-acks can wait without bound behind a flood on link 0, and recommends round robin.
- The protocol models have one burst record per link, while the RTL has two; the cases this adds rest on the
  testbench and the RTL's assertions.
- The MBIST fail path is exercised for one macro type (the window's 256x32); the other collars' fail branches
  are not reached.

## Using the repository

| Command | What it does |
|---|---|
| `make lint` | Verilator lint and slang elaboration of the RTL |
| `make bench` | `signoff run signoff/bmu.toml --only lock,design,bench` |
| `make coverage` | line and branch coverage through `signoff` |
| `make function` | bench, coverage, mutants and goals through `signoff` |
| `make synth floorplan scan pdn place` | the flow stages, each saving its database in `build/flow/` |
| `make chains cts groute route final gds` | scan chains, clock tree, global and detailed routing, final database and netlists, GDS |
| `make signoff` | everything to GDS, then `signoff run signoff/bmu.toml` and `scripts/own_checks.sh` (layout, scan chains, scan shift, reset, stage depth) |
| `make placed-image images` | the placed picture, and the routed picture and congestion map |
| `make gpl` | global placement with the landing checks (unconstrained endpoints, macros, supplies, SDC names) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan targets |
| `openroad -no_init -threads 4 -exit -python scripts/check_layout.py FLOORPLAN.odb FINAL.odb` | holds the routed database to the floorplan targets, including every shape on the reserved M7 tracks (`--placed` for a placed one). `scripts/check_layout_faults.sh` runs it on faulty copies |
| `scripts/scan_shift_sim.sh NETLIST CHAINS` | shifts a pattern through all 16 chains of a netlist at 100 MHz in Icarus and compares it (`--swap` must fail) |
| `scripts/reset_x_sim.sh NETLIST` | four-state reset simulation: no control output unknown after reset (`--no-reset` must fail) |
| `make model` | the two rumur protocol models (outside CI; needs the Debian package `rumur`) |
| `make model-check` | replays a traced bench run through the Python reference model |
| `make depths` | the workload at `STAGE_DEPTH` 2 and 8 |
| `make ci` | what CI runs |

The test command is `make ci`, which `.ci/run` calls. Each stage reruns only when the content of its inputs
changes.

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
