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

The overflow that route-3's first global route left (3,820 tracks after three extra rounds, 16 um collar
channels, the tree built), yellow for one track and red for ten, drawn over the macros by
`scripts/congestion_map.py`. Most of it lies over and beside the window tracker's state macro in the
north-east, which stands in the middle of the window rows' logic (`runs/route-3.rst`).

![Routed layout](doc/images/routed.png)

route-3's GDS, drawn with the kit's layer colours by `scripts/layout_image.py`: the macros' pins and the wiring
over them stand out; the standard-cell area reads as one tint at this scale.

**This design is not signed off.** Run `route-3` is the first pass of the frozen RTL through every stage to
GDS and the sign-off run: its sign-off fails (`runs/route-3.rst`). Passed on route-3: lock,
design, bench, coverage, mutants, goals, size, equiv, placement, macros, grid, corners and parasitics, and
structure and crossings once the interface's reserved bits and the reset synchronizer were listed. Failed:
gatesim and, for the same cause, power and ir (the scan outputs were not gated in functional mode), rtl,
slack, electrical, routing, drc and lvs, each a row in `signoff/pending`. Clocks, sdc, constrained,
exceptions, levels and record had not finished when the record was written, and faults was left out
(the configuration lists no `[[fault]]`). The figures below come from the runs named, on the commits named, and
the run records in `runs/` give each one's log lines. The RTL is frozen at commit 02da3e1 (see below); every
later commit changes the testbench, flow, scripts or documents only.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host input (`bench_host_in_gbps`) | at least 32.0 GB/s | 32.00 | function-final, commit e864c78 |
| Link output (`bench_link_out_gbps`) | at least 32.0 GB/s | 32.00 | function-final, commit e864c78 |
| Throughput at `STAGE_DEPTH` 2 and 8 | 32.0 GB/s each way at both | 32.00 in and out at both | `make depths`, RTL of commit 02da3e1 |
| Wake to first TX beat (`bench_wake_to_tx_cycles`) | at most 10 cycles | 10 | function-final |
| MBIST run (`bench_mbist_cycles`) | at most 12,000 cycles | 2,568, every group passing; a run with one faulty macro flags exactly its group | function-final |
| Testbench runs on RTL | all pass | 12 of 12 | function-final; again in function-2 (commit 837ca48) and route-3 (commit b34f7dc) |
| Line and branch coverage | 90% each | 99.48% of lines, 99.45% of branches | function-final |
| Mutants caught, all / control | 85% / 70% | 96.7% (29 of 30) / 70% (14 of 20), both pass | function-final |
| Gate-level bench on the synthesized netlist | every run passes from three random starts and all ones | 12 of 12 runs pass from each start | route-3 (`gatesim`), netlist of the frozen RTL |
| Gate-level bench on the final netlist | every run passes from three random starts and all ones | 0 of 12: each run's first error is `test_scan_out` toggling in functional mode, as the chains drove it ungated (fixed in `flow/scan_stitch.tcl` after route-3, not yet rerun) | route-3 (`gatesim`) |
| Cells at synthesis | about 50,000 (estimate); locked plan 100,000; `size` check at most 1.5 times the plan | 119,707 by `signoff`'s count, `size` passes; the plan is not met (open) | function-2, RTL of commit 02da3e1 |
| Utilization at floorplan | 52% | 52.2%, core 324.00 x 216.00 um | place-4 |
| SLVT share | at most 32% | 10.4% | gpl check on the frozen RTL (commit 02da3e1) |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met; utilization 51.6%, core 327.24 x 218.16 um, 16 um collar channels | `scripts/check_floorplan.py` on place-6 |
| Early sign-off (SDC, constraints, exceptions, taps) in every mode | pass | PASS, 5 of 5 checks (SIGNOFF PARTIAL) | early on the gpl database of the frozen RTL |
| Placed setup WNS at SS, func | at least -50 ps | -31.7 ps on the frozen RTL with 16 um collar channels | place-6, commit 192b97c |
| Placed setup WNS at SS, mbist | at least -50 ps | -31.2 ps | place-6 |
| Scan chains | 16, lengths within 5% | 16 of 1,737 to 1,738 flops; `scripts/check_scan_chains.py` passes on the final database | route-3 |
| Scan shift simulation, every chain | pass | PASS, 16 chains, 27,951 bits compared, none wrong (21 minutes in Icarus) | route-3's final netlist |
| Control outputs known after reset (four-state) | none unknown | 12 of 12 known for 400 cycles | route-3's final netlist |
| Clock tree | built, hold met | built; after the mode sessions func setup -34.5 ps and hold -2.8 ps, mbist -34.5 ps and -2.8 ps, shift +455.6 ps and +10.2 ps on placement parasitics; 6,229 + 178 + 18 hold buffers and 13,791 scan-input delay cells | route-3 (tree of commit 88cf441, mode sessions of b34f7dc) |
| Global routing | no overflow | 4,310 overflowing tracks after the stage's second route, most over the window tracker's state macro (open) | route-3 |
| Detailed routing | no violation | every net routed; 354 violations after five capped rounds (134 shorts), 309 of them around the window state macro (open) | route-3 |
| Timing on the final database, func at SS / FF | setup and hold met | setup -241.9 ps (TNS -59.4 ns), hold -147.7 ps; 1,905 pins over the slew limit (open) | route-3, flow reports on the extracted SPEF |
| Whole sign-off in every mode and corner | SIGNOFF PASS | not met: 13 checks pass, 2 more after two configuration entries, 9 fail (gatesim, power, ir, rtl, slack, electrical, routing, drc, lvs), 6 did not finish, 3 n/a; faults was left out of the groups (no `[[fault]]` is listed) | route-3 sign-off runs, commit b34f7dc |
| Protocol models | no error, deadlock or invariant failure | pass (2.8 M and 3.9 M states); they do not have the second burst record per link | `make model`, commit 1241b1e |

The function-final run is `signoff run signoff/bmu.toml --only lock,design,bench,coverage,mutants,goals`.
route-3's sign-off is every check of `signoff run signoff/bmu.toml`, run as six `--only` groups side by side on
the final database of commit b34f7dc's flow, each with its own folder; `runs/route-3.rst` lists each check's
verdict and what failed. The other runs are described in `runs/`.

## RTL freeze

The RTL was frozen at commit 02da3e1, with line coverage, branch coverage and mutants as in the table. From
there an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and
CI runs coverage with the bench and mutants.

One change has followed, at commit 60d5090. The rtl check on route-3 left the control block's stored copy of
bit 1 of a window completion without a partner in the netlist. That bit is always one, so it is no longer
stored. The bench, coverage (99.48% of lines, 99.45% of branches) and mutants (29 of 30, 14 of 20) give the
same figures on the changed RTL.

## What is closed and what is open

Closed: every unit and all 21 macros at full size in the RTL; the specification (`doc/plan.rst`), the
interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and both protocol models
(`doc/protocol_models.rst`); the testbench with twelve runs passing on the RTL and on the synthesized netlist;
throughput of 32 GB/s in and out at `STAGE_DEPTH` 2 and 8; the flow from synthesis to GDS in committed
stages (`make synth floorplan scan pdn place chains cts groute route final gds`), run once through on the frozen
RTL (route-3); scan chains by location with their own check and a shift simulation that passes on the final
netlist; the final netlist proved equal to the synthesized one (`equiv`); placement, the supply grid and the
size check pass on route-3's layout.

Open, each with its figure in `signoff/pending`, in the table above or in `runs/route-3.rst`:

- Sign-off: route-3 is not signed off (gatesim, power, ir, rtl, slack, electrical, routing, drc and lvs fail; six checks did not finish). `make signoff` from a clean checkout, with its wall
  time, has not been run: route-3's stages from the clock tree to GDS took 5.5 hours (`runs/route-3.rst`).
- Routing: 4,310 overflowing tracks after global routing and 354 violations after detailed routing, most
  of both at the window tracker's state macro, which stands in the middle of the window rows' logic. Moving
  the window macros to the core's east edge is the next floorplan change.
- Timing on the final database: func setup -241.9 ps and hold -147.7 ps at SS and FF; the window tracker's
  and the station maps' lookup paths, the window rows' scan inputs on their detoured gated clocks, and 1,905
  slew violations, most in the window tracker. The register-to-clock-gate skew is 367 ps at SS.
- Scan: the scan outputs were not gated in route-3, so every gate-level run on its final netlist failed the
  bench's check that they stay low in functional mode; `flow/scan_stitch.tcl` now gates them with
  `test_mode` (commit 0d18a30), which needs a new pass from the chains on. The shift session's 13,791 delay
  cells on scan inputs are about half the flops, as the chains are ordered by place and not by clock branch.
- Size: 119,707 cells at synthesis and 153,297 placed before fill, against the plan of 100,000 and the
  estimate of about 50,000 (pending row limits-cells). The per-queue state that the plan keeps in flops
  takes most of it (`runs/synthesis-size.rst`).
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

The test command is `make ci`, which `.ci/run` calls. Each stage reruns only when the content of its inputs or
settings changes. The settings that bound a pass, each a make variable with route-3's value as its default:
`FLOW_SETUP_MAX_ITER` (400) caps the setup repair of the mbist and shift sessions, `FLOW_GRT_ITERATIONS` (3)
sets the global router's extra rounds, `FLOW_GRT_ALLOW_CONGESTION` (1) goes on to detailed routing with the
overflow they leave, and `FLOW_DROUTE_END_ITER` (4) caps the detailed router's rounds (empty runs the router's
default).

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
