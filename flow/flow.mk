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
FLOW_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs NUM_CORES=$(FLOW_THREADS) \
  "DONT_USE_CELLS=$(FLOW_DONT_USE)"
FLOW_ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/bmu/base

# Inputs of each stage
# A stage reruns when the content of one of its inputs changes, whatever the file dates say.
FLOW_SYNTH_INPUTS := design.json $(FLOW_RTL) flow/config.mk constraints/bmu_func.sdc
FLOW_FLOORPLAN_INPUTS := $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/pins.tcl
FLOW_SCAN_INPUTS := $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_replace.tcl
FLOW_PDN_INPUTS := $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl
FLOW_PLACE_INPUTS := $(FLOW_BUILD)/2_3_pdn.odb flow/place.tcl flow/repair_mbist.tcl flow/pins.tcl flow/corners.tcl \
  flow/timing.tcl $(FLOW_SDC)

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

.PHONY: synth floorplan scan pdn place check flow-force

flow-force:

$(FLOW_BUILD)/synth.digest: $(FLOW_SYNTH_INPUTS) flow-force
	$(call flow_digest,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE))
$(FLOW_BUILD)/floorplan.digest: $(FLOW_FLOORPLAN_INPUTS) flow-force
	$(call flow_digest,$(FLOW_FLOORPLAN_INPUTS))
$(FLOW_BUILD)/scan.digest: $(FLOW_SCAN_INPUTS) flow-force
	$(call flow_digest,$(FLOW_SCAN_INPUTS))
$(FLOW_BUILD)/pdn.digest: $(FLOW_PDN_INPUTS) flow-force
	$(call flow_digest,$(FLOW_PDN_INPUTS))
$(FLOW_BUILD)/place.digest: $(FLOW_PLACE_INPUTS) flow-force
	$(call flow_digest,$(FLOW_PLACE_INPUTS))

synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.digest
	$(call flow_stage,1_synth,$(FLOW_ORFS) clean_synth synth)
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -E '^ +[0-9]+ +\S+ +cells$$|Chip area' $(FLOW_BUILD)/orfs/reports/asap7/bmu/base/synth_stat.txt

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
