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

**This design is not signed off.** The latest pass, route-6 (`runs/route-6.rst`), ran the flow of commit
1e7a229 from synthesis to GDS in 3 h 13 min on 14 threads (the stages' own times add up to 10,657 s), and its
final database went through the sign-off checks in `--only` groups. Passed on route-6: size, equiv, rtl,
structure, crossings, placement, macros, grid, gatesim, power, corners, parasitics and constrained.
Failed, each a row in `signoff/pending`: slack, clocks, electrical, ir, routing, drc and lvs. Not
run on route-6: sdc and exceptions (their audits took about 50 minutes a mode in route-3's run, where
both passed), record (no `runs/signoff.csv`) and faults (no `[[fault]]`). levels and antenna are not
applicable. The RTL checks (lock, design, bench, coverage, mutants, goals) judge the RTL and bench, which the
pass did not change, and run in CI on every commit.

Earlier passes: route-3 (`runs/route-3.rst`) was the first through every stage and the whole sign-off.
route-4 (`runs/route-4.rst`) moved the window tracker's macros to the core's north-east corner. rtl-1
(`runs/rtl-1.rst`) found why the rtl check failed, and synthesis now keeps every register (commit 60d5090).
route-5 (`runs/route-5.rst`) took that synthesis through global routing. route-6 adds the pin order of commit
8930e36, the scan ports' budgets of commit 888f4d9 and a clock tree whose wide leaves are split.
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
| Gate-level bench on the synthesized netlist | every run passes from three random starts and all ones | every run passes from each start | route-6 (`gatesim`, with the final netlist); route-3 |
| Gate-level bench on the final netlist | every run passes from three random starts and all ones | PASS: every run passes on the synthesized and the final netlist, from three random starts and all ones (24 of 24 items), the scan outputs now gated in functional mode (route-3: 0 of 12 on the final netlist) | route-6 (`gatesim`), commit 1e7a229 |
| Cells at synthesis | about 50,000 (estimate); locked plan 100,000; `size` check at most 1.5 times the plan | 121,350 by `signoff`'s count, `size` passes; the plan is not met (open) | route-6, RTL of commit 60d5090 |
| Utilization at floorplan | 52% | 51.7%, core 327.24 x 218.16 um | route-6 |
| SLVT share | at most 32% | 10.0% | `make check-gpl`, commit 60d5090's netlist |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met; utilization 51.7%, core 327.24 x 218.16 um, 16 um collar channels, window macros flush with the north-east corner, each link's TX pins north of its event pins | `make check-gpl` on commit 8930e36's pin script with commit 60d5090's netlist |
| Early sign-off (SDC, constraints, exceptions, taps) in every mode | pass | PASS: placement, sdc, constrained and exceptions (SIGNOFF PARTIAL) | early on route-5's gpl database, commit 60d5090 |
| Placed setup WNS at SS, func | at least -50 ps | -32.4 ps (route-5, same netlist: -31.9 ps; route-4 on route-3's netlist: 0.0 ps) | route-6, commit 1e7a229 |
| Placed setup WNS at SS, mbist | at least -50 ps | 0.0 ps | route-6 |
| Scan chains | 16, lengths within 5% | 16 of 1,750 to 1,751 flops; `scripts/check_scan_chains.py` passes on the final database | route-6 |
| Scan shift simulation, every chain | pass | PASS, 16 chains, 28,156 bits compared, none wrong (755 s in Icarus) | route-6's final netlist |
| Control outputs known after reset (four-state) | none unknown | 12 of 12 known for 400 cycles | route-6's final netlist |
| Clock tree | built, hold met; clock-pin slew at most 60 ps at TT; port registers within 50 ps of their mean | built, leaves wider than 70 um split (1,298); after the mode sessions func setup -49.9 ps and hold -7.6 ps, mbist -49.9 and -7.6 ps, shift +436.6 and +9.2 ps on placement parasitics; no clock pin over 60 ps at SS, TT or FF on placement parasitics (worst 54.6 ps at TT); routed, 19 of 28,007 over 60 ps at TT (worst 119.9 ps; route-3: 4,423, 473.1 ps); port registers -72.4 to +48.8 ps about their mean at SS (190 of 1,415 beyond 50 ps), within 50 ps at TT and FF; 7,547 + 38 + 3 hold buffers and 17,142 scan-input delay cells | route-6, commit 1e7a229, `make clock-report` on `4_cts.odb` |
| Global routing | no overflow | 3,496 overflowing tracks after the stage's second route (route-4: 1,858), most in the spine at the frame store's east bank and on M6 over it (open) | route-6 |
| Detailed routing | no violation | every net routed, 265 violations after five capped rounds (route-3: 354), 2,976 s on 14 threads (open) | route-6 |
| Timing on the final database, func at SS / FF | setup and hold met | setup -181.2 ps (TNS -61.1 ns), hold -94.4 ps at window rows' scan inputs; 1,769 pins over the slew limit at SS (open; route-3: -241.9 and -147.7 ps) | route-6, flow reports and `signoff` on the extracted SPEF |
| Power and static IR drop, every macro active | drop at most 3% per rail | 208.32 mW on the workload (`power` passes); drop VDD 15.15% (106 mV), VSS 11.56% (80.9 mV), worst at a station map on the south edge (open) | route-6 (`power`, `ir`) |
| RTL against the final netlist (`rtl`) and the synthesized one (`equiv`) | pass | both pass: rtl 6 of 6 items, equiv 6 of 6 (route-3: rtl failed) | route-6 |
| Whole sign-off in every mode and corner | SIGNOFF PASS | not met on route-6: 13 checks pass (size, equiv, rtl, structure, crossings, placement, macros, grid, gatesim, power, corners, parasitics, constrained), 7 fail (slack, clocks, electrical, ir, routing, drc, lvs), sdc and exceptions not run on route-6 (pass on route-3), record and faults not run, levels and antenna n/a; the RTL checks (lock to goals) pass in CI | route-6 sign-off groups, commit 1e7a229 (`runs/route-6.rst`) |
| Protocol models | no error, deadlock or invariant failure | pass (2.8 M and 3.9 M states); they do not have the second burst record per link | `make model`, commit 1241b1e |

The function-final run is `signoff run signoff/bmu.toml --only lock,design,bench,coverage,mutants,goals`.
route-6's sign-off is `signoff run signoff/bmu.toml` in `--only` groups side by side on the final database of
commit 1e7a229's flow, each with its own folder, all checks but sdc, exceptions, record, faults and the RTL
checks; `runs/route-6.rst` lists each check's verdict and what failed. route-3's sign-off is every check of
`signoff run signoff/bmu.toml`, run as six `--only` groups side by side on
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
(`doc/protocol_models.rst`); the testbench with twelve runs passing on the RTL, on the synthesized netlist
and on route-6's final netlist (`gatesim`); throughput of 32 GB/s in and out at `STAGE_DEPTH` 2 and 8; the
flow from synthesis to GDS in committed stages (`make synth floorplan scan pdn place chains cts groute route
final gds`), run through on the frozen RTL in route-3 and route-6; scan chains by location with their own
check and a shift simulation that passes on the final netlist; the final netlist proved equal to the
synthesized one (`equiv`) and matched to the RTL (`rtl`, route-6); power on the workload (208.32 mW); the M7
reservation free of any shape in the routed database; placement, the supply grid, structure, crossings,
macros, corners, parasitics and the size check pass on route-6's layout.

Open, each with its figure in `signoff/pending`, in the table above or in the run records:

- Sign-off: no pass is signed off. `make signoff` from a clean clone of commit f4f1e87 (route-7,
  `runs/route-7.rst`) took 14,118 s (3 h 55 min: flow 8,350 s to GDS, then the sign-off and the own checks)
  and ended SIGNOFF FAIL: sdc (the scan inputs have no input budget in func and mbist) and record
  (`runs/signoff.csv` not written) fail; slack (-175.5 ps setup, -62.1 ps hold), clocks, electrical, ir
  (15.148%), routing, drc and lvs (21 shorts) are open; the own checks pass. Figures in the table below are
  route-6's unless a row names route-7.
- Routing: route-6's global routing leaves 3,496 overflowing tracks (route-4: 1,858 with about 5,000 fewer
  hold buffers and 3,600 fewer scan-input delay cells), most in the spine at the frame store's east bank
  and on M6 over it (review row R10). Detailed routing leaves 265 violations, 185 of them in one 10 um square
  where 51 window-row clock gates and their row tree roots stand together; drc's 790 V5 spacing markers lie
  there too, and lvs's 23 shorts have not been located.
- Clocks: the tree is built to 60 ps of clock-pin slew at TT on placement parasitics (leaves wider than 70 um
  split, `flow/clock_leaves.tcl`); routed, 19 of 28,007 clock pins are over it (worst 119.9 ps; route-3: 4,423
  pins, 473.1 ps). The port registers lie up to 59.8 ps from their mean at SS on the routed database (251 of
  1,412 beyond 50 ps), within 50 ps at TT and FF. `flow/port_balance.tcl` (commit 56ce3a7, after route-6) hangs the
  early ones on buffers in the tree stage; the session that runs it reads them within 40 ps, but a report at
  SS alone read the stage's database at -60.0 to +50.6 ps, so the step needs a one-corner measure
  (`runs/route-6.rst`). The window rows' clock gates are clocked about 280 ps ahead of the registers that
  drive their enables, which costs those paths setup.
- Timing on the final database: setup -181.2 ps at SS (the window tracker's claim queue to the wake
  steering's station scan, and the row gates' enables), hold -94.4 ps at FF at window rows' scan inputs,
  and 1,769 pins over the slew limit at SS. The window rows' routed clocks arrive up to 97 ps later than the
  tree stage's estimate, which the shift session's delay cells cannot foresee; the post-route repair stage
  (`make eco`) repairs hold on the extracted wires. It took route-6's database from -181.2/-94.4 ps to
  -103.2/-6.1 ps before rerouting (`runs/eco-2.rst`; route-3's: -116.2/-37.4 ps, `runs/eco-1.rst`), but its
  detailed routing, a full second routing at over 31 GB, stopped on a scan flop's pin that had lost its access
  (DRT-1231), and the final stage does not read the stage yet.
- IR drop: 15.15% on VDD and 11.56% on VSS at the south station maps, against 3%, with every macro at its
  locked power; the grid has not been studied for drop.
- Scan: 17,142 delay cells on scan inputs (route-6), as the chains are ordered by place and not by clock
  arrival; ordering by arrival bounds the skew but would cut the cells by perhaps a fifth (`runs/route-6.rst`).
  On route-6 four scan inputs (`test_scan_in[2]` to `[5]`) reach logic with no buffer; the stitcher now
  buffers every scan input (commit b8dfd82, not yet through a pass).
- Size: 121,350 cells at synthesis by `signoff`'s count and 160,048 at global routing before fill
  (route-6), against the plan of 100,000 and the estimate of about 50,000 (pending row limits-cells). The per-queue state that the plan keeps in flops
  takes most of it (`runs/synthesis-size.rst`).
- Mutants: 18 of 20 in control logic and 29 of 30 over all modules (commit 3c8b6aa). Two control survivors
  in the reader contexts remain, one equivalent at the specified ports and one unexplained
  (`doc/verification.rst`).
- At reset entry the ports close at the fourth clock edge, one edge after the logic behind them has entered
  reset, so a transfer at the third edge completes at the port and is lost; the interface now says so.
- The event receivers are served in link order by the window tracker; the pipeline model shows that link 1's
  block-acks can wait without bound behind a flood on link 0, and recommends round robin.
- The protocol models have one burst record per link, while the RTL has two; the cases this adds rest on the
  testbench and the RTL's assertions.
- The MBIST fail path is exercised for every macro type, on the RTL and the synthesized netlist, with every
  instance of the type faulty at once; a single failing collar among the twelve frame-store macros is not
  tested. Five of the six RTL runs are an extra bench, which the bench check does not run.

## Using the repository

| Command | What it does |
|---|---|
| `make lint` | Verilator lint and slang elaboration of the RTL |
| `make bench` | `signoff run signoff/bmu.toml --only lock,design,bench` |
| `make coverage` | line and branch coverage through `signoff` |
| `make function` | bench, coverage, mutants and goals through `signoff` |
| `make synth floorplan scan pdn place` | the flow stages, each saving its database in `build/flow/` |
| `make chains cts groute route final gds` | scan chains, clock tree, global and detailed routing, final database and netlists, GDS |
| `make eco` | post-route repair of the routed database on its extracted wires, with the changed nets routed (`build/flow/5_3_eco.odb`); run on route-3's and route-6's databases, its routing not finished in either (`runs/eco-1.rst`, `runs/eco-2.rst`), and not yet read by the final stage |
| `make clock-report` | clock-pin slew against 60 ps and the port registers' arrivals about their mean, for one stage's database at one corner (`FLOW_REPORT_STAGE`, `FLOW_REPORT_CORNER`, `FLOW_REPORT_SPEF`; `scripts/clock_report.tcl`) |
| `make signoff` | everything to GDS, then `signoff run signoff/bmu.toml` and `scripts/own_checks.sh` (layout, scan chains, scan shift, reset, stage depth) |
| `make placed-image images` | the placed picture, and the routed picture and congestion map |
| `make gpl` | global placement with the landing checks (unconstrained endpoints, macros, supplies, SDC names) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan targets |
| `openroad -no_init -threads 4 -exit -python scripts/check_layout.py FLOORPLAN.odb FINAL.odb` | holds the routed database to the floorplan targets, including every shape on the reserved M7 tracks (`--placed` for a placed one). `scripts/check_layout_faults.sh` runs it on faulty copies |
| `scripts/scan_shift_sim.sh NETLIST CHAINS` | shifts a pattern through all 16 chains of a netlist at 100 MHz in Icarus and compares it (`--swap` must fail) |
| `scripts/mbist_faults.sh NETLIST` | MBIST with each macro type faulty in turn, on a netlist in Icarus: exactly its group must fail (`make mbist-faults`; `--wrong-group` must fail) |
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
