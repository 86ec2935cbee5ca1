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

![Global-route overflow](doc/images/congestion-closure4-3rounds.png)

The overflow that closure-4's first global route left with the tree built when the router had three extra
rounds (600 tracks, against 800 in closure-3, 1,608 in closure-2 and 3,616 in route-6), yellow for one track
and red for ten, drawn over the macros by `scripts/congestion_map.py`. It lies over the south frame-store row,
where M6 carries the read path to the link egress in the south-east and the banks' write data. With the
router's 30 rounds, which the flow now allows, the same route ends with none (`runs/closure-4.rst`). Earlier
maps are in `runs/closure-3.rst`, `runs/closure-2.rst`, `runs/route-6.rst`, `runs/route-4.rst` and
`runs/route-3.rst`.

![Routed layout](doc/images/routed-repair2.png)

repair-2's GDS, drawn with the kit's layer colours by `scripts/layout_image.py`: the macros' pins and the
wiring over them stand out; the standard-cell area reads as one tint at this scale. repair-1's is
`doc/images/routed-repair1.png` and route-6's `doc/images/routed-route6.png`.

**This design is not signed off, and the RTL at this commit has not been laid out.** The latest whole
sign-off is repair-2's (`runs/repair-2.rst`): `signoff run signoff/bmu.toml -j 8 --record` on the final
database of the RTL of commit f66d545, built by the flow of commit 5f214a6: repair-1's routed database (RTL
of commit 667683e, flow of commit 66aa7ad, through detailed routing) with the repaired write-buffer pick
patched in and the design routed again in detail, without the ECO stage. It ended SIGNOFF OPEN: 24 checks
pass, and slack, clocks, electrical and drc fail, each under its row in `signoff/pending`; nothing failed
outside that list. Every layout figure in this README is from that database unless a row says otherwise.

The repairs since (repair-3, `runs/repair-3.rst`, review rows R35 to R37), in the RTL only:

- The write buffer's lanes keep their beats (R35, commit a158ed8). A lane whose bank register the read holds
  keeps its beat for the next cycle, and a beat can be picked while every older beat for its bank is on a
  lane, so a bank takes a buffered beat in every cycle the read leaves it free, in the order the beats
  arrived. Under repair-2's pick a bank took one only every other cycle. The workload run's bank-runs case
  (host writing banks 4 and 5 in turn while the three links read long MPDUs in step, three cycles on each of
  banks 0, 1, 4 and 5, host 0, 1 and 2 cycles after the wakes) gave 112 beats in 129 cycles with 17
  refusals on the RTL of commit aaa06a5 and 112 in 112 after, at `STAGE_DEPTH` 2, 4 and 8; repair-2's
  bank-order case still gives 128 in 128. The write path's cycle model (`scripts/write_buffer_model.py`) now
  models both picks: with this one it refuses the host in no pattern and holds at most four of the six slots.
- Burst ends take turns in the window tracker (R36, commit d6be29a), with a turn register of their own
  (`end_ahead`) that passes after each admitted burst end, as the event receivers' does. The wake run's
  burst-end turn case (links 0 and 1 changing one-MPDU bursts every few cycles while link 2 serves one
  station) gave link 2's eighth MPDU 146 or 147 edges after the wakes, with its TX idle up to 14 cycles,
  before, and 98 or 99 edges with at most 6 idle cycles after, at `STAGE_DEPTH` 2, 4 and 8. The bench does
  not reproduce an 882-cycle stop of link 2 reported at the ports for the same input, and the case's bounds
  (120 edges, 12 cycles) were set between the figures before and after.
- Not repaired: the frame store idles for some cycles when the links change bursts of a few beats, or all
  change at once (R37), because the tracker takes a claim and a burst end for every burst at one operation
  every other cycle and a context is free for its next burst only after its last dequeue.
- `signoff run signoff/bmu.toml -j 6 --only lock,design,bench,coverage,mutants` on this RTL and testbench
  (commit dec5dd4, which adds bank runs with five-beat MPDUs that read bank 4 six cycles in a row): bench 16
  of 16, coverage 99.87% of lines and 99.82% of branches, mutants 28 of 30 and 18 of 20 (survivors 2, 6, 94
  and 99). `make lint` passes, and `make depths` gives 32.00 GB/s in and out at `STAGE_DEPTH` 2, 4 and 8 with
  every case of the workload run passing. gatesim, equiv, rtl and every layout check have not run on it.
- Layout: patched into repair-1's databases, the repairs took 1,869 cells (620 removed). On the global
  route's database the patch routed globally with no overflow, but detailed routing still had 14,380
  violations after six rounds, packed around the two clusters of new cells, and was stopped; spread wider,
  the new cells' wires cost up to -670.9 ps. The flow now builds the checkout's RTL from synthesis by default
  (`FLOW_BASE` empty); that run was at its global route when this commit was made (placed func setup -26.1 ps
  at SS, against repair-1's -44.6 ps), and no other figure here comes from it.

The repair in repair-2 (review row R34; its figures are repair-2's):

- Each frame-store bank now takes its write-buffer beats in the order they arrived: a beat can be picked
  only while no older beat for its bank is buffered. Before, a beat whose bank register the read held each
  time its lane arrived was passed by younger beats for its bank, its cell's commit waited and the host was
  refused with no completion waiting. The workload run's bank-order case (host writing banks 4 and 5 in turn
  while three links read them, the host 0, 1 and 2 cycles after the wakes) gave 128 beats in 136 or 137
  cycles on the RTL before and 128 in 128 after, at `STAGE_DEPTH` 2, 4 and 8.
- The patch stage (`make patch`, `flow/patch.tcl`) replaced the input logic of the pick's 24 registers with
  the synthesized logic of the repaired RTL (403 cells in, 175 out) and the design was routed again with no
  violation (4,160 s on 12 threads). `equiv` passes on the patched database and fails on the unpatched one at
  exactly those 24 registers.
- The repaired pick misses setup on lane 1's 12 pick registers by up to 199.5 ps at SS (repair-1: +30.3 ps at
  least); the design's worst path, the lane wire to bank 2, is unchanged in kind (-277.9 ps).
- Bench 16 of 16, coverage, mutants, gatesim (24 of 24), equiv and rtl pass on the repaired RTL and its
  netlists (the testbench's stress case since extended so that a bank-decode mutant that survived the repair
  is caught again: coverage 100%, mutants 29 of 30; gatesim has not run with that change); 32.00 GB/s in and out at `STAGE_DEPTH` 2, 4 and 8; own checks 5 of 5; MBIST faults 19 of 19 on
  the final netlist.

The repairs of repair-1 (`runs/repair-1.rst`, review rows R28 to R33; the figures in this list are repair-1's):

- An idle link's scan now moves on to the stations above the last one it looked up (review row R28), a wake
  finds new work while the TID's acknowledged cells are still being freed (R29), the MPDU right behind one
  whose `tlast` came early is judged without the aborted MPDU's cells (R30), and the frame store's write
  buffer holds six beats and refills a bank register in the cycle it writes, so the host keeps one beat a
  cycle while three links read one bank in turn (R31). Each has a testbench case that fails on the RTL
  before the repair and passes after it (`doc/verification.rst`).
- A wake whose only work is a retry of a TID whose acknowledged cells are still being freed misses the
  10-cycle bound (222 cycles in the bench case; pending row wake-retry-release, interface section Wake and
  doze), after three mends were tried.
- `STAGE_DEPTH` is 4, as planned (R32), and the floorplan keeps the 74,000 um2 die goal at that depth
  (utilization target 0.53, core 327.24 x 218.16 um, 53.1%).
- The shift mode no longer holds `test_scan_en` by case analysis (R33). On the routed, extracted database
  its paths meet setup by 900.5 ps and hold by 22.3 ps at the scan flops and by 977.2 ps and 127.9 ps at the
  clock gates' test enables (`scripts/scan_enable_timing.tcl`).
- Bench 16 of 16, coverage 100% of lines and of branches (99.6% and 99.5% by the design's own bench), mutants
  29 of 30 and 19 of 20; survivor 6 of an earlier draw, in the write buffer's bank decode, is caught by a
  two-bank stress case added to the workload run. 32.00 GB/s in and out at `STAGE_DEPTH` 2, 4 and 8
  (`make depths`). gatesim passes every run on the synthesized and the final netlist from each start, and
  equiv and rtl pass on the final netlist.
- Layout: no overflow after either global route; detailed routing ends with no violation (3,681 s on 12
  threads); on the final database func reads -270.9 ps setup at SS (worst the idle scan's station pick, then
  the write buffer's lane wire to bank 2) and -129.8 ps hold at FF at window-row scan inputs, with 2,736 pins
  over the slew limit at SS. The ECO stage's repair on those wires reaches -139.1 ps setup, -18.4 ps hold and
  424 slew pins before rerouting; its rerouting did not finish in the session, so no sign-off figure includes
  it.

Before these repairs (commits 76cc438 to 926bde1):

- The limits of RTL freeze are in `signoff/`: `cells` 240,000, the scan data ports' budgets in func and mbist,
  and the outline goals (`die_area_um2` at most 74,000, `core_aspect` 1.49 to 1.51). CI and `make function`
  judge the goals with the placement check on the legalized global placement (`-D odb=build/flow/3_1_gpl.odb`).
  An early run on the new limits passed sdc (33 of 33 items), constrained and exceptions.
- The window tracker serves the three event receivers in turn (commit 430998f), with a bound of 13 cycles
  from a block-ack's acceptance to its completion in `doc/interface.rst`. Bench, coverage and mutants pass on
  it (commit ef586aa); synthesis, gatesim and the equivalence checks have not run on it yet.
- The flow stitches the scan chains after the clock tree: compact branches in the tree's order, and the flops
  of clock gates wider than 30 um by column. It places the link pins in fixed places, builds the power grid
  of `runs/ir-1.rst`, reads the ECO stage in the final stage, routes to the router's own end condition and
  stops at global routing on any overflow.
- closure-2 (`runs/closure-2.rst`) took the RTL of commit 7a5a05a with the flow of commit 77fc13c through the
  clock tree and global routing: placed func setup -21.4 ps, 4_cts func -41.3 ps setup and -8.1 ps hold,
  9,574 scan-input delay cells (route-6: 17,142) on 90.6 mm of chain wire, and 1,608 overflowing tracks after
  the first global route (route-6: 3,616), so the stage stopped; a trial that allowed the overflow left 1,422
  after the stage's repair and second route (route-7: 3,435), with func at -117.9 ps setup and -88.1 ps hold. The overflow stands in the spine at the frame
  store's east bank and over its north macro, where the window rows' registers reach west of the tracker.
  No pass has run these changes to GDS, and no figure of the sign-off rows below comes from them.
- The ports now close at the edge where their logic enters reset (commit ff032be, review row R26). This RTL
  has passed the bench, coverage and mutants, and closure-3 took it to global routing; gatesim and the
  equivalence checks have not run on it.
- closure-3 (`runs/closure-3.rst`) took the RTL of commit ff032be with the floorplan of commit b59c44a through
  the clock tree and the first global route. The west strip is 10 um narrower (47.8 um), because the window
  rows spilled out of the full east strip into the spine while the west strip was a third full. The
  placement's own trial route fell from 1,803 to 73 overflowing tracks, placed func setup is +0.1 ps, and the
  first global route with the tree built left 800 tracks (closure-2: 1,608), so the stage stopped. The tree
  stage reads func -49.0 ps setup and -29.7 ps hold, with 9,379 scan-input delay cells.
- closure-4 (`runs/closure-4.rst`, flow of commit aa7c9b0) took the same RTL with the west strip two M9 pitches narrower (37.8 um),
  the chains' first flops timed in the func and mbist sessions, and 30 router rounds, through global routing.
  The spine's east end no longer overflows. The tree stage reads func -66.9 ps setup and +1.8 ps hold (the
  scan-in ports' hold now repaired), mbist -51.5 ps, shift +415.3 ps and +10.0 ps, with 8,889 scan-input delay
  cells. The first global route with the tree built ends with no overflow after 12 rounds.
  After the stage's repair (437 slew buffers, 1,642 hold buffers) the second route ends with none too. On the
  routes func reads -149.8 ps setup and -84.4 ps hold (at scan inputs, which the shift session reads at
  -1.8 ps), area 43,206 um2 (61%). Detailed routing has not run on it.
- closure-5 (`runs/closure-5.rst`, flow of commit 5372dbe) rebuilt the same RTL from synthesis; every figure up
  to the tree stage equals closure-4's. The global-route stage now repairs setup on the first route (from
  -122.0 to -44.2 ps) and puts 4,982 delay cells on scan inputs in func (from -74.2 ps to none below the 10 ps
  margin), then hold (1,651 buffers, +10.0 ps); after its second whole route func reads -191.9 ps setup (TNS
  -6.9 ns) and -79.2 ps hold (TNS -11.3 ns), with no overflow after either route. Detailed routing to the
  router's own end condition then ended with **no violation** (round 20, 3,320 s on 12 threads, peak 28.3 GB),
  and `signoff`'s routing check passes every item on that database (0 opens of 159,650 nets, 0 shorts, 0 rule
  violations). A trial that replaced the second route by an incremental one crashed in the legalization. The
  synthesized netlist of this RTL passes `gatesim`'s twelve runs from every start (the final netlist's part was
  not built). The ECO stage, the final stage, the GDS and the whole sign-off have not run on it.
- closure-6 (`runs/closure-6.rst`, flow of commit 626a0a9) ran the ECO stage on closure-5's detailed routing.
  The flow's extraction now gives vias the kit's resistance, and its SPEF of that routing equals `signoff`'s
  byte for byte (but for the date), so the stage's first timing equals `signoff`'s slack check (-217.2 ps
  setup at SS, -89.8 ps hold at FF, 2,925 slew pins). On the extracted wires, before rerouting, its repairs
  reach -101.9 ps setup (TNS -6.4 ns), -0.3 ps hold and 199 slew pins, with 3,562 scan-input delay cells,
  375 slew buffers and 88 hold buffers. With the untouched wires kept the router stopped twice on DRT-1231 at
  flops' scan enables, so the routing session now routes the whole design from the guides; that routing had
  290 violations after round 14 and had not ended when the record was written, so the final stage, the GDS
  and the sign-off have not run on it. The function checks (lock, design, bench, coverage, mutants, size) pass
  on the same RTL beside it.
- Verification gaps closed on the RTL (commit 27cb802): survivor 2 of the mutants draw is proved equivalent
  at the completion port (`formal/cpl_data_proof.sh`), each of the twelve frame-store macros made faulty alone
  fails exactly its group on the RTL and on a synthesis of it, and the bench resets at four phases of the
  clock and accesses the ports in the first cycle after the scan-mode reset and around MBIST mode (bench 16 of
  16, coverage 99.6% and 99.5%, mutants 29 of 30 and 18 of 20 on commit 36b5485).
- `make handoff` and `make check-handoff` build and cross-check the hand-off views, and
  `doc/integration.rst` is the integration guide. They have run only on a placed database.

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
| Host input (`bench_host_in_gbps`) | at least 32.0 GB/s | 32.00; the full-rate case (host at one beat a cycle while three links read one bank in turn) 10,000 beats in 10,000 cycles; the bank-order case (host writing banks 4 and 5 in turn while three links read them) 128 beats in 128 cycles and the bank-runs case (the same host stream while the links read long MPDUs, three cycles on each bank) 112 in 112 (also with five-beat MPDUs that read bank 4 six cycles in a row), at each of three offsets | `signoff run --only lock,design,bench,coverage,mutants` on commit dec5dd4 (repair-3); the cases also by hand at `STAGE_DEPTH` 2 and 8 |
| Link output (`bench_link_out_gbps`) | at least 32.0 GB/s | 32.00 on the workload; not met while the links change bursts of a few beats (review row R37, not measured by a test) | repair-3 function run (`bench`), RTL of commit d0ebdd7 |
| Throughput at `STAGE_DEPTH` 2, 4 and 8 | 32.0 GB/s each way at each; 4 planned | 32.00 in and out at each, and the workload run's write-order cases pass at each; the block is built at 4 | `make depths` on commit dec5dd4 (repair-3) |
| Wake to first TX beat (`bench_wake_to_tx_cycles`) | at most 10 cycles | 10 in the bench; **missed** for a wake whose only work is a retry of a TID whose acknowledged cells are still being freed: 222 cycles in the bench case, up to about 770 by calculation (pending row wake-retry-release) | repair-2 sign-off (`bench`); `+test=wake +wake_retry_release` (repair-1) |
| MBIST run (`bench_mbist_cycles`) | at most 12,000 cycles | 2,568, every group passing; with each macro type faulty in turn exactly its group fails, and so does each frame-store macro faulty alone, on the RTL, the synthesized netlist and repair-2's final netlist (19 of 19 cases, `doc/verification.rst`) | repair-2 sign-off (`bench`); `scripts/mbist_faults.sh build/flow/6_final.v` on repair-2's final netlist (19 passed, Icarus, 62 to 91 s a case) |
| Testbench runs on RTL | all pass | 12 of 12 runs (16 of 16 bench items), plus five faulty-macro MBIST runs as an extra bench; other seeds of `random` and other depths of `random`, `protocol` and `blockack` fail (open) | repair-3 function runs on commits d0ebdd7 and dec5dd4; the other seeds and depths by hand |
| Line and branch coverage | 90% each | 99.87% of lines (2,363 of 2,366) and 99.82% of branches (1,108 of 1,110), 99.5% and 99.4% by the design's own bench; not reached: three eligible write-buffer beats at once, and both lanes keeping their beats | `signoff run --only lock,design,bench,coverage,mutants` on commit dec5dd4 (repair-3) |
| Mutants caught, all / control | 85% / 70% | 93.3% (28 of 30) / 90% (18 of 20), both pass; survivors 2 (proved equivalent at the completion port, `doc/verification.rst`), 6 in the write buffer's slot-4 bank decode, which no run reaches, and 94 and 99 in the reader contexts | `signoff run --only lock,design,bench,coverage,mutants` on commits d0ebdd7 and dec5dd4 (repair-3), the same survivors in both |
| Gate-level bench on the synthesized netlist | every run passes from three random starts and all ones | every run passes from each start (12 of 12 runs on the RTL of f66d545) | repair-2 sign-off (`gatesim`) |
| Gate-level bench on the final netlist | every run passes from three random starts and all ones | PASS: every run passes on the synthesized and the final netlist, from three random starts and all ones (24 of 24 items) | repair-2 sign-off (`gatesim`), RTL of commit f66d545 |
| Cells at synthesis | about 50,000 (estimate); locked plan corrected at RTL freeze to about 120,000 (`cells` 240,000, twice the plan) | 116,773 by `signoff`'s count at `STAGE_DEPTH` 4 (repair-2, RTL of commit f66d545; repair-1: 115,819; route-6 at 2: 121,350), `size` passes; the estimate of about 50,000 is not met, because the specification keeps the per-TID window, sequence and queue state in flops | repair-2 sign-off (`size`) |
| Utilization at floorplan | 52% at the start | 53.1%: the outline of RTL freeze (core 327.24 x 218.16 um, sized at 52% for the frozen RTL) holds the RTL at `STAGE_DEPTH` 4; at 52% the die would be 75,211 um2, over the 74,000 um2 goal | repair-1, RTL of commit 667683e |
| Outline (`die_area_um2`, `core_aspect`) | at most 74,000 um2; 1.49 to 1.51 | 73,765 um2; 1.50 (core 327.24 x 218.16 um) | CI run of commit b1ccf41 (placement and goals on the legalized global placement) |
| SLVT share | at most 32% | 11.4% of the standard cells on the final database (18,853 of 164,809) | repair-2, `scripts/check_layout.py` in `scripts/own_checks.sh` |
| Floorplan targets (outline, macros, keep-outs, pins, M7 reservation) | all met | all met; utilization 51.7%, core 327.24 x 218.16 um, 16 um collar channels, window macros flush with the north-east corner, each link's TX pins north of its event pins | `make check-gpl` on commit 8930e36's pin script with commit 60d5090's netlist |
| SDC, constraints and exceptions in every mode | pass | PASS: sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 on the final database | repair-2 sign-off |
| Placed setup WNS at SS, func | at least -50 ps | -44.6 ps (route-6 at `STAGE_DEPTH` 2: -32.4 ps) | repair-1, `3_place` |
| Placed setup WNS at SS, mbist | at least -50 ps | -44.6 ps | repair-1, `3_place` |
| Scan chains | 16, lengths within 5% | 16 of 1,886 to 1,887 flops (30,179 in all); `scripts/check_scan_chains.py` passes on the final database | repair-2, `scripts/own_checks.sh` |
| Scan shift simulation, every chain | pass | PASS, 16 chains, 30,333 bits compared, none wrong (888 s in Icarus) | repair-2's final netlist |
| Control outputs known after reset (four-state) | none unknown | 12 of 12 known for 400 cycles | repair-2's final netlist |
| Scan enable in shift (test ports within 45% of `test_clk`) | setup and hold met at every scan enable and clock-gate test enable | setup +904.2 ps and hold +23.1 ps at the scan flops, +979.7 ps and +128.0 ps at the clock gates, on extracted wires | repair-2's final database, `scripts/scan_enable_timing.tcl` |
| Clock tree | built, hold met; clock-pin slew at most 60 ps at TT; port registers within 50 ps of their mean | built; on the final database 17 of 30,182 clock pins over 60 ps at TT (worst 110.1 ps); port registers up to 86.6 ps from their mean at SS (706 of 1,416 beyond 50 ps), 80.6 ps at TT, 78.2 ps at FF (open); 10,335 scan-input delay cells at the tree stage and 5,654 at global routing | repair-2 sign-off (`clocks`); tree of repair-1 |
| Global routing | no overflow | none after the first route with the tree built and none after the stage's repair and second route (repair-1, closure-5, closure-4) | repair-1 (`runs/repair-1.rst`) |
| Detailed routing | no violation | no violation, to the router's own end condition: repair-1 3,681 s on 12 threads, and repair-2's routing of the patched database 4,160 s; `signoff`'s routing check passes 6 of 6 on the final database, and lvs finds 0 shorts and 0 opens of 167,444 nets | repair-2 |
| Timing on the final database, func at SS / FF | setup and hold met | setup -277.9 ps at SS (1,172 endpoints, 68.4 ns in all; worst the write buffer's lane wire to bank 2, then lane 1's pick at -199.5 ps), hold -133.3 ps at FF (1,900 endpoints) at window-row scan inputs; 2,748 pins over the slew limit at SS (open); no ECO stage | repair-2 sign-off (`slack`, `electrical`) |
| Power and static IR drop, every macro active | drop at most 3% per rail | 206.7 mW on the workload (`power` passes); drop VDD 1.759% (12.3 mV), VSS 1.849% (12.9 mV): met with the grid of `runs/ir-1.rst` (route-7's grid: 15.15% and 11.56%) | repair-2 sign-off (`power`, `ir`) |
| RTL against the final netlist (`rtl`) and the synthesized one (`equiv`) | pass | both pass: rtl 6 of 6 items, equiv 6 of 6; equiv fails on the unpatched database at exactly the 24 pick registers | repair-2 sign-off; `signoff run --only equiv` on both databases (`runs/repair-2.rst`) |
| Whole sign-off in every mode and corner | SIGNOFF PASS | not met: SIGNOFF OPEN, 24 checks pass; slack, clocks, electrical and drc open (981 judged drc markers: 834 V5 spacing, 147 V7 enclosure), nothing failed outside the pending list | repair-2, `signoff run signoff/bmu.toml -j 8 --record` (`runs/repair-2.rst`) |
| Protocol models | no error, deadlock or invariant failure | message model pass (4.0 M states, 216 s); pipeline model no error (3.9 M states; `make model` passed both in 220 s and 299 s against its 300 s limit on commit 3fa97c0 with one other flow running, and the pipeline model took 322 s on a busier machine), and with the second burst record 9.5 M states in 805 s; event-order check fails on a copy with link order | `doc/protocol_models.rst`, commit 8d470ca |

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

A second change, at commit 430998f, serves the window tracker's three event receivers in turn after the
claims and burst ends, where they were served in link order. The pipeline model and a bench case showed a
link's block-acks held out by floods on the other links (253 cycles for link 2 in the bench case, review row
R20). Bench, coverage (99.6%, 99.5%) and mutants (29 of 30, 18 of 20) pass on commit ef586aa.

A third change, at commit ff032be, resets every port's ready and valid registers from the first stage of the
reset pipeline. They closed one edge after the logic behind them entered reset, so a transfer at that edge was
lost, and the testbench's port monitor, closed from the third edge, fails the earlier RTL there (review row
R26). Bench, coverage (99.6%, 99.5%) and mutants (29 of 30, 18 of 20) give the same figures on commit ff032be.
Synthesis (`make synth`, Yosys's count) gives 121,653 cells and 36,224.4 um2 against 121,638 cells and
36,206.5 um2 on the RTL of commit 7a5a05a, with the same 28,016 flops.

## What is closed and what is open

Closed: every unit and all 21 macros at full size in the RTL; the specification (`doc/plan.rst`), the
interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), both protocol models
(`doc/protocol_models.rst`) and the verification notes (`doc/verification.rst`); the testbench with twelve
runs passing on the RTL, and on repair-2's synthesized and final netlists (`gatesim`); throughput of 32 GB/s
in and out at `STAGE_DEPTH` 2, 4 and 8 on the workload, and the host at one beat a cycle in the write
buffer's hardest cases (bank order and bank runs);
the MBIST fail path of every macro type on the RTL, the synthesized netlist and repair-2's final netlist; the
flow from synthesis to GDS in committed stages, run through in route-3, route-6, route-7 and repair-1, and
with the patch stage in repair-2; on repair-2's final database: `equiv` and `rtl`, routing with no
violation, LVS with no short or open, static IR drop within 3% on both rails, power on the workload (206.7
mW), crossings, sdc, constraints, exceptions, placement, the supply grid, structure, macros, corners,
parasitics and the size check; the scan enable's shift timing on extracted wires; the M7 reservation free of
any shape in the routed database; hand-off scripts with their own cross-check and the integration guide; the
link pin order, fixed by the pin script (`doc/link_pin_order.csv`).

Open, each with its figure in `signoff/pending` or in the run records (figures from repair-2: RTL of commit
f66d545 patched into repair-1's routed database by the flow of commit 5f214a6, `runs/repair-2.rst`):

- Sign-off: no pass is signed off. repair-2's whole run ends SIGNOFF OPEN on slack, clocks, electrical and
  drc, all under their pending rows; none of the layout checks has run on the RTL of repair-3.
- Timing on the final database: setup -277.9 ps at SS in func and mbist (worst the write buffer's lane wire
  to bank 2, behind the six-slot buffer's slot mux, then lane 1's pick), hold -133.3 ps at FF at window-row
  scan inputs (pending row scan-hold), 2,748 pins over the slew limit at SS. Setup repair is capped at 400
  iterations in every stage, and the patch stage repairs only its own cells' slew and capacitance.
- ECO stage: in no final database. On repair-1's extracted wires its repair reaches -139.1 ps setup, -18.4 ps
  hold and 424 slew pins before rerouting; its rerouting of the whole design from the guides did not finish
  in that session (killed for lack of memory beside the sign-off). closure-6's took over 100 minutes and had
  290 violations after round 14 (review rows R25 and R27). Its scripts stay in the tree and last ran at
  commit 66aa7ad.
- Timing on the global routes: the stage's repairs on the first route do not survive its second whole route
  (repair-1: -95.1 ps setup after repair, -295.1 ps after the second route; review row R27).
- Clock gates and skew: the tree builder clocks every clock gate ahead of the registers (about 280 to 340
  ps, closure-1), which costs the window rows' enables setup and makes func hold repair insert thousands of
  buffers (pending rows gate-order and scan-hold, review rows R21, R22 and R24). Cloning the gates by register
  cluster, enable muxes and rows in tiles were tried in closure-1, and the builder's level balancing and
  insertion-delay options in closure-2; none kept. On repair-2, 17 clock pins exceed 60 ps of slew at TT and
  port registers lie up to 86.6 ps from their mean at SS (pending row bmu:clocks).
- DRC: 834 V5 spacing markers among the window rows' clock gates and 147 V7 enclosure markers, the same on
  repair-1 and repair-2 (pending row bmu:drc).
- Wake bound: missed for a retry whose acknowledged cells are still being freed (pending row
  wake-retry-release).
- Layout of this RTL: none. repair-3's patch into repair-1's databases did not route (`runs/repair-3.rst`),
  and the run from synthesis with `FLOW_BASE` empty had not finished. So the repaired pick's and the
  burst-end turn's timing are known only from the patch stage's global-route estimate (-178.7 ps at SS at
  the tracker's lookup registers; the lane registers above that), and gatesim, equiv and rtl have not run on
  this RTL's netlists. On repair-2's database lane 1's former pick missed setup by up to 199.5 ps at SS.
- Burst changes: the frame store idles for some cycles when the links change bursts of a few beats (review
  row R37), against the requirement of one beat a cycle out; not repaired and not covered by a test.
- Write-order and burst-end cases: they depend on the free list's order after reset and on the cycle each
  burst starts, and do not look inside the block (`doc/verification.rst`, section Write-buffer order). The
  burst-end case's bounds come from the figures before and after the repair, and the bench does not reproduce
  the 882-cycle stop reported at the ports.
- Runs outside the sign-off bench fail on the RTL before and after these repairs alike: `random` at seeds 2,
  3, 4, 6 and 7 and at `STAGE_DEPTH` 2 and 8 (a new burst while retry work waits), `protocol` at 8 (a retry
  burst not stopped after the event) and `blockack` at 2 (the event-turn case's flood no longer builds); not
  traced (`doc/verification.rst`, section Runs outside the sign-off bench).
- Shift-mode capture: the host and link ports reach the scan flops in a capture cycle; they are listed as
  held static by the tester (scheme other in `signoff/bmu.toml`), which the crossing check takes on its
  reason and does not verify.
- Mutants: on this RTL survivors 2 (proved equivalent at the completion port), 6, 94 and 99. Mutant 6, in the
  write buffer's bank decode, lands on slot 4, and under the lanes that keep their beats no run puts a beat
  in slot 4 or 5 (each slot and bank tried on a scratch copy). Control survivors 94 and 99 in the reader
  contexts change a burst's last dequeue, and no run tells them apart at the ports (`doc/verification.rst`,
  section Mutants). The single-macro MBIST cases are not in `signoff`'s bench; they run in
  `scripts/mbist_faults.sh` (19 of 19 on repair-2's final netlist).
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
| `make cts chains groute route patch vt final gds` | clock tree, scan chains in the tree's order, global and detailed routing, the patch to the checkout's RTL, final database and netlists, GDS (`make gates` is the trial stage of cloned clock gates) |
| `make synth-final` | synthesis of the checkout's RTL into `build/flow/1_synth_final.v`, the netlist that `signoff` reads and the patch stage copies from |
| `make patch` | with `FLOW_BASE` set to an earlier revision, replaces the input logic of the registers in `flow/patch_registers.txt` (and of every register that reads a `fanout` register) in that revision's global-route database with the checkout's, adds registers the database lacks on a scan chain (`flow/patch.tcl`, `scripts/patch_cone.py`), then routes the design in detail (`build/flow/5_4_patch.odb`); with `FLOW_BASE` empty, the default, it passes the routed database on |
| `make vt` | gives the patch's cells their SLVT twins on the routed database (`flow/patch_vt.tcl`, `build/flow/5_5_vt.odb`), which the final stage reads |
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
router's own end; a number for a trial) caps the detailed router's rounds. `FLOW_BASE` (667683e) names the
revision whose RTL the stages from synthesis to detailed routing build; the patch stage then brings that
routed database to the checkout's RTL, and the final stage reads the patch stage's database
(`FLOW_FINAL_FROM`, 5_4_patch). The base's RTL is taken from git, so a clone needs that commit in its
history. With `FLOW_BASE` empty, as in CI, every stage builds the checkout's RTL and the patch stage passes
the database on. `make signoff SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`.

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
