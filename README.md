# bmu: multi-link power-save buffer manager

`bmu` parks each station's MPDUs once in a 48 KB frame store and sends them on whichever of the access point's
three links (2.4, 5 and 6 GHz) the station wakes on first, EMLSR link switches included. It tracks a 64-MPDU
window for each of 32 stations x 8 TIDs, keeps each TID's MPDUs in flight owned by one link until they are
acknowledged or released, and retries them on the owning link. It is one flat ASAP7 block at 1.0 GHz with
21 SRAM macros, memory BIST and scan.

![Placed layout](doc/images/placed.png)

The picture is the placed database of run place-2 below: the frame store's two rows of six macros in the
middle, the linker, window and station-map macros in two columns east of them.

**This design is not signed off.** The figures below come from the runs named, on the commits named; where a
run is older than the last commit, the change since is named too.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host input (`bench_host_in_gbps`) | at least 32.0 GB/s | 32.00 | function, commit c43139f |
| Link output (`bench_link_out_gbps`) | at least 32.0 GB/s | 31.91 (open) | function, commit c43139f |
| Wake to first TX beat (`bench_wake_to_tx_cycles`) | at most 10 cycles | 10 | function, commit c43139f |
| MBIST run (`bench_mbist_cycles`) | at most 12,000 cycles | 2,568, every group passing | function, commit c43139f |
| Testbench runs on RTL | all pass | 11 of 11 | function, commit c43139f |
| Mutants caught, all / control | 85% / 70% | 93.3% (28 of 30) / 70% (14 of 20), both pass | function, commit c43139f |
| Cells at synthesis | about 50,000 (estimate); size bar 150,000 | 117,800 at `STAGE_DEPTH` 2 | synth-ci, RTL of commit f68da6b |
| Utilization at floorplan | 52% | 52.1%, core 320.76 x 213.84 um | gpl-ci, commit a926f9e |
| SLVT share | at most 32% | 12.0% | gpl-ci |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met after legalization | gpl-ci |
| Early sign-off (SDC, constraints, exceptions, taps) in every mode | pass | PASS, 5 of 5 checks (SIGNOFF PARTIAL) | early on gpl-ci, commit a926f9e |
| Placed setup WNS at SS, func | at least -50 ps | -254.7 ps after repair (open) | place-2 |
| Placed setup WNS at SS, mbist | at least -50 ps | -254.7 ps after repair (open) | place-2 |
| Placed hold WNS at FF | at least 0 | +4.6 ps | place-2 |
| Protocol models | no error, deadlock or invariant failure | pass (2.8 M and 3.9 M states) | `make model`, commit 1241b1e |

The function run is `signoff run signoff/bmu.toml --only lock,design,bench,mutants,goals`. Run gpl-ci is
`make gpl` followed by `make check-gpl`, place-1 and place-2 are described in `runs/`, and synth-ci is the
synthesis inside gpl-ci. Routing, GDS, the whole sign-off in every mode and corner, IR drop, scan chains,
gate-level simulation and coverage are not run yet.

## What is closed and what is open

Closed: every unit and all 21 macros at full size in the RTL; the specification (`doc/plan.rst`), the
interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and both protocol models
(`doc/protocol_models.rst`); the testbench with ten runs passing on the RTL; synthesis, floorplan, scan
replacement, power grid and placement on the designed floorplan.

Open, each with its figure in `signoff/pending` where signoff judges it:

- Link output throughput is 31.91 GB/s against 32.0: the reader leaves 17 of 6,000 cycles without a
  frame-store read, nearly all while two links change bursts at once.
- Mutants pass the bars, but two of the first draw survive: a dequeue decode bit of the linker (no run yet
  shows its stale pending head at the ports) and a read enable of the linker's walk copy held on, which changes
  no output. The control draw passes at exactly its bar (14 of 20).
- Size: 117,800 cells at `STAGE_DEPTH` 2 against the estimate of about 50,000. The locked limits plan 100,000.
  The per-queue state that the plan keeps in flops (expected SNs, complete counts, window shadows) takes most
  of it (`runs/synthesis-size.rst`).
- Placed timing: -254.7 ps in func and in mbist at SS (run place-2). The worst path runs from a link port's
  `tready` through the egress and the reader; the next fix is a skid register at each TX port.
- The event receivers are served in link order by the window tracker; the pipeline model shows that link 1's
  block-acks can wait without bound behind a flood on link 0, and recommends round robin.

## Using the repository

| Command | What it does |
|---|---|
| `make lint` | Verilator lint and slang elaboration of the RTL |
| `make bench` | `signoff run signoff/bmu.toml --only lock,design,bench` |
| `make function` | bench and mutants through `signoff` |
| `make synth floorplan scan pdn place` | the flow stages, each saving its database in `build/flow/` |
| `make gpl` | global placement with the landing checks (unconstrained endpoints, macros, supplies, SDC names) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan targets |
| `openroad -no_init -threads 4 -exit -python scripts/check_layout.py FLOORPLAN.odb FINAL.odb` | holds the routed database to the floorplan targets, including every shape on the reserved M7 tracks (`--placed` for a placed one). `scripts/check_layout_faults.sh` runs it on faulty copies |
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
