# bmu: multi-link power-save buffer manager

`bmu` parks each station's MPDUs once in a 48 KB frame store and sends them on whichever of the access point's
three links (2.4, 5 and 6 GHz) the station wakes on first, EMLSR link switches included. It tracks a 64-MPDU
window for each of 32 stations x 8 TIDs, keeps each TID's MPDUs in flight owned by one link until they are
acknowledged or released, and retries them on the owning link. It is one flat ASAP7 block at 1.0 GHz with
21 SRAM macros, memory BIST and scan.

![Placed layout](doc/images/placed.png)

The picture is the placed database of run route-6 (`make placed-image`): the frame store's two rows of six
macros in the middle, the linker's column and the station maps east of them, the window tracker's two macros
in the north-east corner, and the cells' rows in blue around them.

![Global-route overflow](doc/images/congestion-route6.png)

The overflow that route-6's global-route stage left after its second route (3,496 tracks, three extra
rounds, the tree built), yellow for one track and red for ten, drawn over the macros by
`scripts/congestion_map.py`. Most of it lies in the spine between the frame store's rows at its east bank,
where the write lanes and read data turn towards the linker's column, and on M6 over that bank's macros
(`runs/route-6.rst`). route-4's map (1,858 tracks, before the scan-input and hold cells of this pass grew)
is in `runs/route-4.rst`, route-3's in `runs/route-3.rst`.

![Routed layout](doc/images/routed-route6.png)

route-6's GDS, drawn with the kit's layer colours by `scripts/layout_image.py`: the macros' pins and the wiring
over them stand out; the standard-cell area reads as one tint at this scale.

**This design is not signed off.** Run `route-3` was the first pass of the frozen RTL through every stage to
GDS and the whole sign-off run, and its sign-off fails (`runs/route-3.rst`). Passed on route-3: lock,
design, bench, coverage, mutants, goals, size, equiv, placement, macros, grid, corners and parasitics, and
structure and crossings once the interface's reserved bits and the reset synchronizer were listed. Failed:
gatesim and, for the same cause, power and ir (the scan outputs were not gated in functional mode), rtl,
slack, electrical, routing, drc and lvs, each a row in `signoff/pending`. Clocks, sdc, constrained,
exceptions, levels and record were not finished on route-3, and faults is not applicable (the configuration
lists no `[[fault]]`).

Two passes followed. route-4 (`runs/route-4.rst`) moved the window tracker's macros to the core's north-east
corner, which took global-route overflow from 4,310 to 1,858 tracks and placed setup from -31.7 to 0.0 ps on
the same netlist. rtl-1 (`runs/rtl-1.rst`) found why the rtl check failed: synthesis merged and moved
registers. Synthesis now keeps every register (commit 60d5090), and a trial of that netlist passed rtl and
equiv. route-5 (`runs/route-5.rst`) is the pass of that synthesis with route-4's floorplan, and has been run
through global routing (1,608 overflowing tracks). Neither pass has been through detailed routing and sign-off yet, unless the table says so.
The figures below come from the runs named, on the commits named, and the run records in `runs/` give each
one's log lines.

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
| SLVT share | at most 32% | 10.0% | `make check-gpl`, commit 60d5090's netlist |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met; utilization 51.7%, core 327.24 x 218.16 um, 16 um collar channels, window macros flush with the north-east corner, each link's TX pins north of its event pins | `make check-gpl` on commit 8930e36's pin script with commit 60d5090's netlist |
| Early sign-off (SDC, constraints, exceptions, taps) in every mode | pass | PASS: placement, sdc, constrained and exceptions (SIGNOFF PARTIAL) | early on route-5's gpl database, commit 60d5090 |
| Placed setup WNS at SS, func | at least -50 ps | 0.0 ps with the window macros at the north-east corner (place-6: -31.7 ps, same netlist); -31.9 ps on commit 60d5090's netlist (four bits of the linker's next-pointer write mask) | route-4, commit c8e6685; route-5 |
| Placed setup WNS at SS, mbist | at least -50 ps | 0.0 ps; +0.3 ps on commit 60d5090's netlist | route-4; route-5 |
| Scan chains | 16, lengths within 5% | 16 of 1,737 to 1,738 flops; `scripts/check_scan_chains.py` passes on the final database | route-3 |
| Scan shift simulation, every chain | pass | PASS, 16 chains, 27,951 bits compared, none wrong (21 minutes in Icarus) | route-3's final netlist |
| Control outputs known after reset (four-state) | none unknown | 12 of 12 known for 400 cycles | route-3's final netlist |
| Clock tree | built, hold met | built; after the mode sessions func setup -48.6 ps and hold -4.0 ps, mbist -44.1 ps and -4.0 ps, shift +472.8 ps and +9.9 ps on placement parasitics; 2,457 + 187 + 2 hold buffers and 13,547 scan-input delay cells; the tree stage took 2,008 s (route-3: 7,653 s) | route-4, commit c8e6685 |
| Global routing | no overflow | 1,858 overflowing tracks after the stage's second route (route-3: 4,310), on M6 over the frame store's middle macros and on M4 in the spine east of them, none at the window macros (open) | route-4 |
| Detailed routing | no violation | route-3: every net routed, 354 violations after five capped rounds (134 shorts), 309 of them around the window state macro; route-4: 603 after its fourth round (route-3: 869), its fifth and last round not finished (open) | route-3; route-4 |
| Timing on the final database, func at SS / FF | setup and hold met | setup -241.9 ps (TNS -59.4 ns), hold -147.7 ps; 1,905 pins over the slew limit (open) | route-3, flow reports on the extracted SPEF |
| Whole sign-off in every mode and corner | SIGNOFF PASS | not met on route-3: 15 checks pass (two after configuration entries), 11 fail (gatesim, power, ir, rtl, slack, clocks, electrical, constrained, routing, drc, lvs), 5 n/a, record not run (no `runs/signoff.csv`) | route-3 sign-off runs, commits b34f7dc and 2686069 |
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
netlist; the final netlist proved equal to the synthesized one (`equiv`); the rtl check's cause, with a
synthesis that passes it in a trial (`runs/rtl-1.rst`); placement, the supply grid and the size check pass on
route-3's layout.

Open, each with its figure in `signoff/pending`, in the table above or in the run records:

- Sign-off: no pass is signed off. route-3's sign-off fails 11 checks. route-4 and route-5 carry the
  floorplan, scan-output and synthesis fixes and have not been through sign-off. `make signoff` from a clean
  checkout, with its wall time, has not been run: route-3's stages from the clock tree to GDS took 5.5 hours.
- Routing: route-4's global routing leaves 1,858 overflowing tracks, on M6 over the frame store's middle
  macros and on M4 in the spine east of them, where the write lanes and the read data cross the frame store
  (review row R10).
- Clocks: the tree is built to the library's slew limit, and route-3's clock pins reach 473 ps of slew at TT
  against ASAP7's 60 ps, worst behind the window rows' clock gates. Port registers lie up to 82.5 ps from the
  mean arrival against 50 ps. The register-to-clock-gate skew is 367 ps at SS (route-3).
- Timing on the final database: route-3's func setup -241.9 ps and hold -147.7 ps at SS and FF. route-4's
  global routes read -121.3 ps (the linker's tails macro's write data) and -69.1 ps (window rows' scan
  inputs), before detailed routing. A post-route repair stage (`flow/eco.tcl`) took route-3's routed
  database to -116.2 ps and -37.4 ps and its slew misses from 1,904 to 223 before rerouting, in a trial that
  is recorded in `runs/eco-1.rst`.
- Scan: the scan outputs were not gated in route-3, so every gate-level run on its final netlist failed the
  bench's check that they stay low in functional mode. The chains of route-4 and route-5 are stitched with the
  gate, and no gate-level run has been made on them yet. The shift session's 13,547 delay cells on scan inputs
  (route-4) are about half the flops, as the chains are ordered by place and not by clock branch.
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
| `make eco` | post-route repair of the routed database on its extracted wires, with the changed nets routed (`build/flow/5_3_eco.odb`); run once, on route-3's database, and not yet read by the final stage |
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
