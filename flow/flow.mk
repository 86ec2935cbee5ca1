# bmu flow stages, for inclusion in the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_BUILD := build/flow
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_THREADS ?= 8
OPENROAD_RUN := FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/bmu_func.sdc constraints/bmu_mbist.sdc constraints/bmu_shift.sdc

# ORFS synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(1)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(2) NUM_CORES=$(FLOW_THREADS) \
  "DONT_USE_CELLS=$(FLOW_DONT_USE)"

# Layout base
# With FLOW_BASE empty, the default, every stage builds the checkout's RTL and the final stage reads the
# detailed routes. FLOW_BASE names an earlier revision whose RTL is laid out from synthesis to routing
# instead; the patch and vt stages then bring that database to the checkout's RTL (flow/patch.tcl replaces the
# input logic of the registers in flow/patch_registers.txt with the logic that synthesis of the checkout's RTL
# gives them) and the final stage reads theirs. The base's RTL is taken from git into build/flow/base, with the
# checkout's synthesis settings. The patch stage is outside the default build; it last ran at commit 14d1016
# (runs/repair-3.rst).
FLOW_BASE ?=
ifeq ($(FLOW_BASE),)
FLOW_BASE_ROOT := .
else
FLOW_BASE_ROOT := $(FLOW_BUILD)/base
endif
FLOW_SYNTH_SETTINGS := flow/config.mk flow/synth_keep.tcl constraints/bmu_func.sdc

# Clock gates and scan chains
# The tree is built on the placed database, and flow/scan_stitch.tcl stitches the chains in the tree's order.
# FLOW_CTS_FROM=3_3_gates builds it instead on flow/clock_gates.tcl's database, where every clock gate is
# cloned by register cluster; on route-7's placement that trial put the 3,020 gates on the macros' tree and
# left the tree stage at -535 ps setup and -96.7 ps hold before repair, against -159.3 and -65.0 ps without it
# (runs/closure-1.rst).
FLOW_CHAINS_SCRIPT := flow/scan_stitch.tcl
FLOW_CTS_FROM ?= 3_place

# Inputs of each stage
# A stage reruns when the content of one of its inputs changes, whatever the file dates say.
FLOW_SYNTH_INPUTS := design.json $(FLOW_RTL) flow/config.mk flow/synth_keep.tcl constraints/bmu_func.sdc
FLOW_FLOORPLAN_INPUTS := $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/pins.tcl
FLOW_SCAN_INPUTS := $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_replace.tcl
FLOW_PDN_INPUTS := $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl
FLOW_PLACE_INPUTS := $(FLOW_BUILD)/2_3_pdn.odb flow/place.tcl flow/repair_mbist.tcl flow/pins.tcl flow/corners.tcl \
  flow/timing.tcl $(FLOW_SDC)
FLOW_CLOCKED := flow/clocked.tcl flow/clocked_timing.tcl flow/corners.tcl $(FLOW_SDC)
FLOW_GATES_INPUTS := $(FLOW_BUILD)/3_place.odb flow/clock_gates.tcl
FLOW_CHAINS_INPUTS := $(FLOW_BUILD)/4_1_cts.odb $(FLOW_CHAINS_SCRIPT)
FLOW_TREE_INPUTS := $(FLOW_BUILD)/$(FLOW_CTS_FROM).odb flow/cts.tcl flow/clock_leaves.tcl flow/port_balance.tcl flow/clocked.tcl flow/corners.tcl $(FLOW_SDC)
FLOW_CTS_INPUTS := $(FLOW_BUILD)/4_1_chains.odb flow/repair_mode.tcl flow/scan_hold.tcl $(FLOW_CLOCKED)
FLOW_GROUTE_INPUTS := $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/repair_mode.tcl flow/scan_hold.tcl $(FLOW_CLOCKED)
FLOW_DROUTE_INPUTS := $(FLOW_BUILD)/5_1_grt.odb flow/detail_route.tcl
FLOW_ECO_INPUTS := $(FLOW_BUILD)/5_2_route.odb flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/extract.tcl flow/via_rc.tcl flow/scan_hold.tcl $(FLOW_CLOCKED)
FLOW_PATCH_FROM ?= $(if $(FLOW_BASE),5_1_grt,5_2_route)
FLOW_PATCH_INPUTS := $(FLOW_BUILD)/$(FLOW_PATCH_FROM).odb $(FLOW_BUILD)/1_synth_final.v $(FLOW_BUILD)/scan_chains.txt \
  flow/patch.tcl flow/patch_registers.txt scripts/patch_cone.py flow/eco_route.tcl flow/eco_route.sh
FLOW_VT_INPUTS := $(FLOW_BUILD)/5_4_patch.odb flow/patch_vt.tcl
# With FLOW_BASE empty the final stage reads the detailed routes; with a base it reads the patched database
# with the patch's cells in SLVT
FLOW_FINAL_FROM ?= $(if $(FLOW_BASE),5_5_vt,5_2_route)
FLOW_FINAL_CHAINS = $(FLOW_BUILD)/$(if $(filter 5_4_patch 5_5_vt,$(FLOW_FINAL_FROM)),5_4_patch_scan_chains.txt,scan_chains.txt)
FLOW_FINAL_INPUTS = $(FLOW_BUILD)/$(FLOW_FINAL_FROM).odb $(FLOW_FINAL_CHAINS) flow/final.tcl flow/via_rc.tcl $(FLOW_CLOCKED)
FLOW_GDS_INPUTS := $(FLOW_BUILD)/6_final.odb

# Write a stage's input digest, touching it only when the digest changes
# The digest covers the input files' content and any settings passed in the second argument.
define flow_digest
	@mkdir -p $(FLOW_LOGS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage, keep its log and time it
define flow_stage
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/runtimes.txt
endef

# Report every mode on a clocked stage, one session each, side by side
# Each session is single-threaded in the timer, so the three share the thread budget.
define flow_reports
	@echo "flow: $(1) timing in func, mbist and shift"
	@pids=; for mode in func mbist shift; do \
	  BMU_MODE=$$mode BMU_STAGE=$(1) BMU_PARASITICS=$(2) FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 2 -exit \
	    flow/clocked_timing.tcl > $(FLOW_LOGS)/$(1)_timing_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "flow: a timing report of $(1) failed, see $(FLOW_LOGS)/$(1)_timing_*.log"; exit 1; fi
	@grep -h '^timing:' $(FLOW_LOGS)/$(1)_timing_func.log $(FLOW_LOGS)/$(1)_timing_mbist.log $(FLOW_LOGS)/$(1)_timing_shift.log
endef

.PHONY: synth floorplan scan pdn place check flow-force

flow-force:

# The base's digest is taken inside build/flow/base, so that it names the same files as the checkout's would.
$(FLOW_BUILD)/synth.digest: $(FLOW_SYNTH_INPUTS) flow-force
ifeq ($(FLOW_BASE),)
	$(call flow_digest,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE))
else
	@mkdir -p $(FLOW_LOGS)
	@rm -rf $(FLOW_BASE_ROOT) && mkdir -p $(FLOW_BASE_ROOT)/flow $(FLOW_BASE_ROOT)/constraints
	@git archive $(FLOW_BASE) design.json rtl | tar -x -C $(FLOW_BASE_ROOT) \
	  || { echo "flow: revision $(FLOW_BASE) is not in this checkout's history"; exit 1; }
	@cp flow/config.mk flow/synth_keep.tcl $(FLOW_BASE_ROOT)/flow && cp constraints/bmu_func.sdc $(FLOW_BASE_ROOT)/constraints
	@cd $(FLOW_BASE_ROOT) && { sha256sum design.json \
	  $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(FLOW_SYNTH_SETTINGS); echo '$(FLOW_DONT_USE)'; } | sha256sum > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of synth (base $(FLOW_BASE)) changed"; fi
endif
$(FLOW_BUILD)/synth_final.digest: $(FLOW_SYNTH_INPUTS) flow-force
	$(call flow_digest,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE) $(FLOW_BASE))
$(FLOW_BUILD)/floorplan.digest: $(FLOW_FLOORPLAN_INPUTS) flow-force
	$(call flow_digest,$(FLOW_FLOORPLAN_INPUTS))
$(FLOW_BUILD)/scan.digest: $(FLOW_SCAN_INPUTS) flow-force
	$(call flow_digest,$(FLOW_SCAN_INPUTS))
$(FLOW_BUILD)/pdn.digest: $(FLOW_PDN_INPUTS) flow-force
	$(call flow_digest,$(FLOW_PDN_INPUTS))
$(FLOW_BUILD)/place.digest: $(FLOW_PLACE_INPUTS) flow-force
	$(call flow_digest,$(FLOW_PLACE_INPUTS))
$(FLOW_BUILD)/gates.digest: $(FLOW_GATES_INPUTS) flow-force
	$(call flow_digest,$(FLOW_GATES_INPUTS))
$(FLOW_BUILD)/chains.digest: $(FLOW_CHAINS_INPUTS) flow-force
	$(call flow_digest,$(FLOW_CHAINS_INPUTS))
$(FLOW_BUILD)/tree.digest: $(FLOW_TREE_INPUTS) flow-force
	$(call flow_digest,$(FLOW_TREE_INPUTS),$(FLOW_CTS_FROM) $(FLOW_SETUP_MAX_ITER))
$(FLOW_BUILD)/cts.digest: $(FLOW_CTS_INPUTS) flow-force
	$(call flow_digest,$(FLOW_CTS_INPUTS),$(FLOW_SETUP_MAX_ITER))
$(FLOW_BUILD)/groute.digest: $(FLOW_GROUTE_INPUTS) flow-force
	$(call flow_digest,$(FLOW_GROUTE_INPUTS),$(FLOW_GRT_ITERATIONS) $(FLOW_GRT_ALLOW_CONGESTION) $(FLOW_SETUP_MAX_ITER))
$(FLOW_BUILD)/droute.digest: $(FLOW_DROUTE_INPUTS) flow-force
	$(call flow_digest,$(FLOW_DROUTE_INPUTS),$(FLOW_DROUTE_END_ITER))
$(FLOW_BUILD)/eco.digest: $(FLOW_ECO_INPUTS) flow-force
	$(call flow_digest,$(FLOW_ECO_INPUTS),$(FLOW_SETUP_MAX_ITER) $(FLOW_DROUTE_END_ITER))
$(FLOW_BUILD)/patch.digest: $(FLOW_PATCH_INPUTS) flow-force
	$(call flow_digest,$(FLOW_PATCH_INPUTS),$(FLOW_BASE) $(FLOW_PATCH_FROM) $(FLOW_DROUTE_END_ITER))
$(FLOW_BUILD)/vt.digest: $(FLOW_VT_INPUTS) flow-force
	$(call flow_digest,$(FLOW_VT_INPUTS))
$(FLOW_BUILD)/final.digest: $(FLOW_FINAL_INPUTS) flow-force
	$(call flow_digest,$(FLOW_FINAL_INPUTS),$(FLOW_FINAL_FROM))
$(FLOW_BUILD)/gds.digest: $(FLOW_GDS_INPUTS) flow-force
	$(call flow_digest,$(FLOW_GDS_INPUTS))

synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.digest
	$(call flow_stage,1_synth,$(call FLOW_ORFS_RUN,$(FLOW_BASE_ROOT),orfs) clean_synth synth)
	cp $(FLOW_BUILD)/orfs/results/asap7/bmu/base/1_2_yosys.v $@
	@grep -E '^ +[0-9]+ +\S+ +cells$$|Chip area' $(FLOW_BUILD)/orfs/reports/asap7/bmu/base/synth_stat.txt

# Netlist of the checkout's RTL, which the final database implements
.PHONY: synth-final
synth-final: $(FLOW_BUILD)/1_synth_final.v
$(FLOW_BUILD)/1_synth_final.v: $(FLOW_BUILD)/synth_final.digest $(if $(FLOW_BASE),,$(FLOW_BUILD)/1_synth.v)
ifeq ($(FLOW_BASE),)
	cp $(FLOW_BUILD)/1_synth.v $@
else
	$(call flow_stage,1_synth_final,$(call FLOW_ORFS_RUN,.,orfs_final) clean_synth synth)
	cp $(FLOW_BUILD)/orfs_final/results/asap7/bmu/base/1_2_yosys.v $@
	@grep -E '^ +[0-9]+ +\S+ +cells$$|Chip area' $(FLOW_BUILD)/orfs_final/reports/asap7/bmu/base/synth_stat.txt
endif

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/floorplan.digest
	$(call flow_stage,2_1_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)
	@grep '^floorplan:' $(FLOW_LOGS)/2_1_floorplan.log

scan: $(FLOW_BUILD)/2_2_scan.odb
$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/scan.digest
	$(call flow_stage,2_2_scan,$(OPENROAD_RUN) flow/scan_replace.tcl)
	@grep '^scan:' $(FLOW_LOGS)/2_2_scan.log

pdn: $(FLOW_BUILD)/2_3_pdn.odb
$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/pdn.digest
	$(call flow_stage,2_3_pdn,$(OPENROAD_RUN) flow/pdn.tcl)
	@grep '^pdn:\|PSM-0040' $(FLOW_LOGS)/2_3_pdn.log

place: $(FLOW_BUILD)/3_place.odb
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.digest
	$(call flow_stage,3_1_place,$(OPENROAD_RUN) flow/place.tcl)
	$(call flow_stage,3_2_repair_mbist,$(OPENROAD_RUN) flow/repair_mbist.tcl)
	@grep '^place:' $(FLOW_LOGS)/3_2_repair_mbist.log
	$(call flow_stage,3_timing_func,BMU_MODE=func BMU_STAGE=3_place $(OPENROAD_RUN) flow/timing.tcl)
	$(call flow_stage,3_timing_mbist,BMU_MODE=mbist BMU_STAGE=3_place $(OPENROAD_RUN) flow/timing.tcl)
	$(call flow_stage,3_timing_shift,BMU_MODE=shift BMU_STAGE=3_place $(OPENROAD_RUN) flow/timing.tcl)
	@grep -h '^timing:' $(FLOW_LOGS)/3_timing_*.log

.PHONY: gates chains cts groute droute route eco final gds images

gates: $(FLOW_BUILD)/3_3_gates.odb
$(FLOW_BUILD)/3_3_gates.odb: $(FLOW_BUILD)/gates.digest
	$(call flow_stage,3_3_gates,$(OPENROAD_RUN) flow/clock_gates.tcl)
	@grep '^gates:' $(FLOW_LOGS)/3_3_gates.log

chains: $(FLOW_BUILD)/4_1_chains.odb
$(FLOW_BUILD)/4_1_chains.odb: $(FLOW_BUILD)/chains.digest
	$(call flow_stage,4_1_chains,$(OPENROAD_RUN) $(FLOW_CHAINS_SCRIPT))
	@grep '^chains: \(lengths\|.*tree nodes\)' $(FLOW_LOGS)/4_1_chains.log

# Clock tree with the functional repair, then a repair session for each other mode
# FLOW_SETUP_MAX_ITER caps the setup repair of the tree stage, of the mbist and shift sessions and of global routing.
FLOW_SETUP_MAX_ITER ?= 400
cts: $(FLOW_BUILD)/4_cts.odb
$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/tree.digest
	$(call flow_stage,4_1_cts,BMU_SETUP_MAX_ITER=$(FLOW_SETUP_MAX_ITER) BMU_FROM=$(FLOW_CTS_FROM) $(OPENROAD_RUN) flow/cts.tcl)
	@grep -h '^cts:\|^timing:' $(FLOW_LOGS)/4_1_cts.log
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.digest
	$(call flow_stage,4_2_repair_mbist,BMU_SETUP_MAX_ITER=$(FLOW_SETUP_MAX_ITER) BMU_MODE=mbist BMU_PARASITICS=placement BMU_FROM=4_1_chains BMU_TO=4_2_cts_mbist \
	  $(OPENROAD_RUN) flow/repair_mode.tcl)
	$(call flow_stage,4_3_repair_shift,BMU_SETUP_MAX_ITER=$(FLOW_SETUP_MAX_ITER) BMU_MODE=shift BMU_PARASITICS=placement BMU_FROM=4_2_cts_mbist BMU_TO=4_cts \
	  $(OPENROAD_RUN) flow/repair_mode.tcl)
	$(call flow_reports,4_cts,placement)

# Global routing with the functional repair
# The other modes are only timed here. Where one needs repair on the routes, flow/repair_mode.tcl serves with
# BMU_PARASITICS=global_routing.
# FLOW_GRT_ITERATIONS sets the router's extra rounds. Any overflow that they leave stops the stage, because
# detailed routing starts only from a clean global route; FLOW_GRT_ALLOW_CONGESTION=1 goes on with it, for a
# trial that needs a routed database (flow/global_route.tcl). On closure-4's tree stage three rounds left 600
# tracks over the south frame-store row, and the first route reached none after 12 of 30 rounds, in 21 minutes
# on 8 threads (runs/closure-4.rst). The router stops its rounds once no overflow is left.
FLOW_GRT_ITERATIONS ?= 30
FLOW_GRT_ALLOW_CONGESTION ?= 0
groute: $(FLOW_BUILD)/5_1_grt.odb
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/groute.digest
	$(call flow_stage,5_1_grt,BMU_SETUP_MAX_ITER=$(FLOW_SETUP_MAX_ITER) BMU_GRT_ITERATIONS=$(FLOW_GRT_ITERATIONS) BMU_GRT_ALLOW_CONGESTION=$(FLOW_GRT_ALLOW_CONGESTION) \
	  $(OPENROAD_RUN) flow/global_route.tcl)
	@grep -h 'GRT-0096\|^Total \|GRT-0018\|^timing:' $(FLOW_LOGS)/5_1_grt.log
	$(call flow_reports,5_1_grt,global_routing)

# Fill and detailed routing
# The router runs to its own end condition. FLOW_DROUTE_END_ITER=N caps its repair rounds for a trial
# (flow/detail_route.tcl); route-3 to route-7 ran with 4.
FLOW_DROUTE_END_ITER ?=
droute route: $(FLOW_BUILD)/5_2_route.odb
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/droute.digest
	$(call flow_stage,5_2_route,$(if $(FLOW_DROUTE_END_ITER),BMU_DROUTE_END_ITER=$(FLOW_DROUTE_END_ITER)) \
	  $(OPENROAD_RUN) flow/detail_route.tcl)
	@grep -h 'Number of violations' $(FLOW_LOGS)/5_2_route.log | tail -1
	@grep -h 'Total wire length =' $(FLOW_LOGS)/5_2_route.log | tail -1

# Post-route repair on the extracted wires
# The func session repairs slew, hold (delay cells on the scan inputs first) and setup, and writes the repaired
# database with the changed nets' guides; a session of its own routes it (flow/eco_route.sh restarts it when a
# pin has lost its access). Extraction runs in a session of its own, because it drops the router's patches from the
# database it works on. The final stage reads the repaired database. The rerouting needs over 31 GB
# (runs/eco-2.rst), so the stage must not run beside another detailed routing.
eco: $(FLOW_BUILD)/5_3_eco.odb
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco.digest
	$(call flow_stage,5_3_extract,BMU_FROM=5_2_route $(OPENROAD_RUN) flow/extract.tcl)
	$(call flow_stage,5_3_eco,BMU_SETUP_MAX_ITER=$(FLOW_SETUP_MAX_ITER) BMU_MODES=func BMU_FROM=5_2_route \
	  BMU_TO=5_3_eco_repaired $(OPENROAD_RUN) flow/eco.tcl)
	@grep -h '^eco: .*cells added\|^timing:' $(FLOW_LOGS)/5_3_eco.log
	BMU_FROM=5_3_eco_repaired BMU_TO=5_3_eco $(if $(FLOW_DROUTE_END_ITER),BMU_DROUTE_END_ITER=$(FLOW_DROUTE_END_ITER)) \
	  flow/eco_route.sh $(FLOW_LOGS)/5_3_eco_route $(OPENROAD_RUN) flow/eco_route.tcl

# Patch to the checkout's RTL
# The new logic of the registers in flow/patch_registers.txt is copied from the checkout's netlist into the
# base's database in place of the old, legalized with every other cell locked and routed globally
# (flow/patch.tcl); the design is then routed in detail as the ECO stage does. FLOW_PATCH_FROM names the
# database: the global route's, since on the detailed routes the new logic's global route overflowed around
# the frame store (runs/repair-3.rst). With FLOW_BASE empty the database is passed on unchanged.
.PHONY: patch
patch: $(FLOW_BUILD)/5_4_patch.odb
$(FLOW_BUILD)/5_4_patch.odb: $(FLOW_BUILD)/patch.digest
ifeq ($(FLOW_BASE),)
	cp $(FLOW_BUILD)/$(FLOW_PATCH_FROM).odb $@
	cp $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/5_4_patch_scan_chains.txt
else
	$(PYTHON_EXE) scripts/patch_cone.py $(FLOW_BUILD)/1_synth_final.v flow/patch_registers.txt $(FLOW_BUILD)/5_4_cone.txt \
	  $(filter-out %/asap7_tech_1x_201209.lef,$(FLOW_LEFS))
	$(call flow_stage,5_4_patch,BMU_FROM=$(FLOW_PATCH_FROM) BMU_TO=5_4_patch_placed BMU_CONE=$(FLOW_BUILD)/5_4_cone.txt \
	  BMU_CHAINS=$(FLOW_BUILD)/5_4_patch_scan_chains.txt $(OPENROAD_RUN) flow/patch.tcl)
	@grep -h '^patch: ' $(FLOW_LOGS)/5_4_patch.log
	BMU_FROM=5_4_patch_placed BMU_TO=5_4_patch $(if $(FLOW_DROUTE_END_ITER),BMU_DROUTE_END_ITER=$(FLOW_DROUTE_END_ITER)) \
	  flow/eco_route.sh $(FLOW_LOGS)/5_4_patch_route $(OPENROAD_RUN) flow/eco_route.tcl
endif

# Patch cells in SLVT, on the routes
.PHONY: vt
vt: $(FLOW_BUILD)/5_5_vt.odb
$(FLOW_BUILD)/5_5_vt.odb: $(FLOW_BUILD)/vt.digest
	$(call flow_stage,5_5_vt,BMU_FROM=5_4_patch BMU_TO=5_5_vt $(OPENROAD_RUN) flow/patch_vt.tcl)
	@grep -h '^patch_vt: ' $(FLOW_LOGS)/5_5_vt.log

# Final database, netlists and parasitics, timed in every mode
# The final stage reads the detailed routes (FLOW_FINAL_FROM, 5_2_route), or with FLOW_BASE set the patch stage's
# database with its cells in SLVT (5_5_vt). FLOW_FINAL_FROM=5_3_eco makes it read the ECO stage's, which is
# outside the default build and last ran at commit 66aa7ad (runs/repair-1.rst).
final: $(FLOW_BUILD)/6_final.odb
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.digest
	$(call flow_stage,6_final,BMU_FROM=$(FLOW_FINAL_FROM) $(OPENROAD_RUN) flow/final.tcl)
	cp $(FLOW_FINAL_CHAINS) $(FLOW_BUILD)/6_final_scan_chains.txt
	$(call flow_reports,6_final,extracted)
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

# GDS, streamed from the DEF with the kit's layer map and cell layouts
# The .lyt names its LEFs relative to the DEF's folder, and a stream from anywhere else loses its vias with only
# a warning. The SRAMs have no layout, so their cells stay empty (GDS_ALLOW_EMPTY).
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_BUILD)/6_final.gds
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/gds.digest $(FLOW_BUILD)/6_final.def
	@mkdir -p $(FLOW_BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/objects/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)
	$(call flow_stage,6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bmu \
	  -rd in_def=$(CURDIR)/$(FLOW_BUILD)/6_final.def -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(FLOW_BUILD)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -E '\[ERROR\]|^ERROR' $(FLOW_LOGS)/6_gds.log; then echo "flow: the GDS merge failed"; rm -f $@; exit 1; fi
	@grep -h 'GDS_ALLOW_EMPTY\|All LEF cells\|orphan' $(FLOW_LOGS)/6_gds.log

# Pictures for the documents
# The congestion map is the GUI's heat map, drawn without a display.
# The placed picture draws the cells' M1 rails, so the rows and the macros' keep-outs show
placed-image: $(FLOW_BUILD)/3_place.odb
	BMU_DB=$(FLOW_BUILD)/3_place.odb BMU_IMAGE=doc/images/placed.png QT_QPA_PLATFORM=offscreen timeout 600 \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 2 -gui scripts/placed_image.tcl

images: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/5_1_grt.odb
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_BUILD)/6_final.gds doc/images/routed.png
	BMU_DB=$(FLOW_BUILD)/5_1_grt.odb BMU_IMAGE=doc/images/congestion.png QT_QPA_PLATFORM=offscreen timeout 900 \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 1 -gui scripts/congestion_image.tcl

# Congestion map from the router's latest report, for a global route that stops on overflow
FLOW_CONGESTION_REPORT ?= $(shell ls -v $(FLOW_BUILD)/reports/5_1_congestion-*.rpt 2>/dev/null | tail -1)
.PHONY: congestion-map
congestion-map:
	@test -n "$(FLOW_CONGESTION_REPORT)" || { echo "flow: no congestion report in $(FLOW_BUILD)/reports"; exit 1; }
	$(OPENROAD_RUN) -python scripts/congestion_map.py $(FLOW_BUILD)/4_cts.odb $(FLOW_CONGESTION_REPORT) \
	  doc/images/congestion.png

check: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD_RUN) -python scripts/check_floorplan.py $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/3_place.odb flow

# Global placement with the landing checks, for CI
# A constraint that matches nothing shows as an STA warning while the SDCs are read, so the log is searched for one.
.PHONY: gpl check-gpl
gpl: $(FLOW_BUILD)/3_1_gpl.odb
$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_BUILD)/2_3_pdn.odb flow/global_place.tcl flow/pins.tcl flow/corners.tcl $(FLOW_SDC)
	$(call flow_stage,3_1_gpl,$(OPENROAD_RUN) flow/global_place.tcl)
	@grep '^gpl:' $(FLOW_LOGS)/3_1_gpl.log
	@if grep -E "STA-[0-9]+\] ((port|pin|net|instance|clock|cell|lib cell) '[^']*' not found|no valid objects)" $(FLOW_LOGS)/3_1_gpl.log; then \
	  echo "gpl: a constraint matches nothing"; exit 1; fi

check-gpl: $(FLOW_BUILD)/3_1_gpl.odb
	$(OPENROAD_RUN) -python scripts/check_floorplan.py $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/3_1_gpl.odb flow

# Clock-pin slew against 60 ps and the port registers' clock arrivals about their mean, for one stage's
# database at one corner (scripts/clock_report.tcl). FLOW_REPORT_SPEF names a SPEF for routed stages.
FLOW_REPORT_STAGE ?= 4_1_cts
FLOW_REPORT_CORNER ?= TT
.PHONY: clock-report
clock-report:
	BMU_DB=$(FLOW_BUILD)/$(FLOW_REPORT_STAGE).odb BMU_CORNER=$(FLOW_REPORT_CORNER) \
	  $(if $(FLOW_REPORT_SPEF),BMU_SPEF=$(FLOW_REPORT_SPEF)) FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 1 \
	  -exit scripts/clock_report.tcl
