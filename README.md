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

![Global-route overflow](doc/images/congestion.png)

The overflow that route-2's global route left (2,761 tracks after three extra rounds, 10 um collar channels),
yellow for one track and red for ten, drawn over the macros by `scripts/congestion_map.py`.

**This design is not signed off.** The whole sign-off run has not been made yet. The first pass of the
frozen RTL from placement towards GDS (run `route-2`) reached global routing, where it was stopped in the
stage's repair; detailed routing, GDS and sign-off on a routed database were not reached. The figures below
come from the runs named, on the commits named, and the run records in `runs/` give each one's log lines. The RTL is frozen at commit 02da3e1 (see below); every later commit changes the
testbench, flow, scripts or documents only.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host input (`bench_host_in_gbps`) | at least 32.0 GB/s | 32.00 | function-final, commit e864c78 |
| Link output (`bench_link_out_gbps`) | at least 32.0 GB/s | 32.00 | function-final, commit e864c78 |
| Throughput at `STAGE_DEPTH` 2 and 8 | 32.0 GB/s each way at both | 32.00 in and out at both | `make depths`, RTL of commit 02da3e1 |
| Wake to first TX beat (`bench_wake_to_tx_cycles`) | at most 10 cycles | 10 | function-final |
| MBIST run (`bench_mbist_cycles`) | at most 12,000 cycles | 2,568, every group passing; a run with one faulty macro flags exactly its group | function-final |
| Testbench runs on RTL | all pass | 12 of 12 | function-final; again in function-2 (commit 837ca48) |
| Line and branch coverage | 90% each | 99.48% of lines, 99.45% of branches | function-final |
| Mutants caught, all / control | 85% / 70% | 96.7% (29 of 30) / 70% (14 of 20), both pass | function-final |
| Gate-level bench on the synthesized netlist | every run passes from three random starts and all ones | 11 of 11 runs pass from each start | gatesim-1, netlist of commit 9e80346 |
| Cells at synthesis | about 50,000 (estimate); locked plan 100,000; `size` check at most 1.5 times the plan | 119,707 by `signoff`'s count, `size` passes; the plan is not met (open) | function-2, RTL of commit 02da3e1 |
| Utilization at floorplan | 52% | 52.2%, core 324.00 x 216.00 um | place-4 |
| SLVT share | at most 32% | 10.4% | gpl check on the frozen RTL (commit 02da3e1) |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met; utilization 51.6%, core 327.24 x 218.16 um, 16 um collar channels | `scripts/check_floorplan.py` on place-6 |
| Early sign-off (SDC, constraints, exceptions, taps) in every mode | pass | PASS, 5 of 5 checks (SIGNOFF PARTIAL) | early on the gpl database of the frozen RTL |
| Placed setup WNS at SS, func | at least -50 ps | -31.7 ps on the frozen RTL with 16 um collar channels | place-6, commit 192b97c |
| Placed setup WNS at SS, mbist | at least -50 ps | -31.2 ps | place-6 |
| Scan chains | 16, lengths within 5% | 16 of 1,737 to 1,738 flops (frozen RTL) | route-2, `flow/scan_stitch.tcl` |
| Scan shift simulation, every chain | pass | PASS, 16 chains, 27,653 bits compared, none wrong (20 minutes in Icarus) | place-4's stitched netlist |
| Control outputs known after reset (four-state) | none unknown | 12 of 12 known for 400 cycles | place-4's stitched netlist |
| Clock tree | built, hold met | built; func setup -40.9 ps and hold +10.0 ps after repair, 1,253 hold buffers; mbist -28.6 ps and +10.0 ps; scan inputs up to -110 ps of hold (open) | route-2, flow of commit 88cf441 |
| Global routing | no overflow | 10 um channels: 2,761 overflowing tracks after 3 extra rounds with the tree built (route-2), 1,742 after 5 without it; 16 um channels: 525 after 5 without it (open) | route-2; trials in `runs/place-6.rst` |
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
floorplan, within 32 ps of 1.0 GHz in func and mbist; scan chains by location with their own check and shift
simulation; the clock tree with the SRAMs clocked ahead of the registers that write them, and func and mbist
hold met after it; the flow stages to GDS (`make cts groute route final gds`).

Open, each with its figure in `signoff/pending` or in the table above:

- The whole sign-off run, power and IR drop, DRC, LVS, gate-level simulation on the final netlist and
  `make signoff` with its wall time have not been run; route-2 is the pass that goes towards them
  (`runs/route-2.rst`).
- Routing: with 10 um collar channels, global routing overflowed over the north row's first channel and the
  macro west of it. Four-cut supply stacks (M6 over the macros) and 16 um channels cut the overflow after five
  extra rounds from 2,599 to 525 tracks on the frozen RTL (`runs/place-6.rst`), but the 16 um floorplan has
  not been routed past global placement's trial, and it has not reached zero.
- Scan inputs: after the tree, over 8,000 scan inputs are below the hold margin, worst -110 ps at FF, and
  their repair did not end in 81 minutes (route-2's shift session). The global-route stage leaves them out.
  The `test_mode` and `test_clk` nets to the clock mux are buffered only in that shift session.
- Setup after the tree: func -40.9 ps and mbist -28.6 ps at SS on placement parasitics (route-2). The
  register-to-clock-gate skew is about 330 ps at SS.
- Run time: the tree stage's func setup repair took over two hours on place-6's placement, and the shift
  session's hold repair did not end; the flow does not yet reach GDS in one session.
- Size: 119,707 cells at `STAGE_DEPTH` 2 (function-2's size check passes, within 1.5 times the locked plan of
  100,000, but the plan and the estimate of about 50,000 are not met). The per-queue state that the plan
  keeps in flops (expected SNs, complete counts, window shadows) takes most of it (`runs/synthesis-size.rst`).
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
changes. `make route FLOW_DROUTE_END_ITER=N` caps the detailed router's repair rounds, and the global-route
stage reads `BMU_GRT_ITERATIONS` (extra rounds, default 30) and `BMU_GRT_ALLOW_CONGESTION=1` (go on with the
overflow left) from the environment; a pass run with either says so in its record.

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
