# bmu build and check targets

SHELL := /bin/bash
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE
SIGNOFF_CORES ?= 8
KIT_CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell
KIT_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM
MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46
RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: help lint bench mutants coverage function early check-floorplan model model-check depths mbist-faults ci signoff ir-trial

help:
	@echo "targets: lint bench mutants function synth floorplan scan pdn place gates early check-floorplan"
	@echo "         chains cts clock-report groute route eco final gds images model model-check depths mbist-faults ci signoff"
	@echo "         ir-trial (IR_DB, IR_SET, IR_NAME, IR_NETS) handoff check-handoff check-handoff-faults pin-order"

include flow/flow.mk

# Lint the RTL; warnings inside the kit's cell models are not ours, so only rtl/ lines fail the target
lint:
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD --top-module bmu $(RTL) tb/macros/*.v \
	  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  > build/lint/lint.log 2>&1 || { cat build/lint/lint.log; exit 1; }
	@if grep -E '^%(Warning|Error)[^:]*: rtl/' build/lint/lint.log; then echo "lint: FAIL"; exit 1; fi
	@echo "lint: elaborating with slang as synthesis does"
	TMPDIR=/tmp yosys -q -p "$(foreach m,$(MACROS),read_liberty -lib $(KIT_LIB)/$(m).lib;) \
	  read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz; \
	  read_liberty -lib $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; \
	  read_liberty -lib $(KIT_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz; \
	  read_slang --ignore-assertions --top bmu $(RTL); hierarchy -check -top bmu" > build/lint/slang.log 2>&1 \
	  || { grep -A4 -i error build/lint/slang.log; echo "lint: FAIL"; exit 1; }
	@echo "lint: PASS"

# Run the bench on the RTL through signoff
bench:
	signoff run signoff/bmu.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/bmu.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/bmu.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# The outline goals come from the placement check, which reads the legalized global placement here
function: $(FLOW_BUILD)/3_1_gpl.odb
	signoff run signoff/bmu.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D odb=$(FLOW_BUILD)/3_1_gpl.odb --out build/signoff/function

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/bmu.toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

check-floorplan: check

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# Reference model against a traced bench run
model-check:
	$(PYTHON_EXE) scripts/model_check.py

# Throughput at STAGE_DEPTH 2, 4 and 8
depths:
	bash scripts/check_stage_depth.sh

# MBIST fail groups per macro type on a netlist, the final one unless NETLIST is given
NETLIST ?= $(FLOW_BUILD)/6_final.v
mbist-faults:
	bash scripts/mbist_faults.sh $(NETLIST)

# What CI runs
ci:
	bash scripts/ci.sh

# Rebuild the grid on a placed database and solve the static drop; IR_SET changes values of flow/pdn.tcl
IR_DB ?= $(FLOW_BUILD)/3_place.odb
IR_THREADS ?= 2
ir-trial:
	@mkdir -p build/ir
	IR_DB=$(IR_DB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(IR_THREADS) -exit scripts/ir_trial.tcl

# Every check, from a clean checkout
# The flow is built to GDS and the floorplan check runs first. SIGNOFF_ARGS=--record writes the run's figures
# to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(FLOW_BUILD)/6_final.gds
	signoff run signoff/bmu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/bmu; \
	  status=$$?; bash scripts/own_checks.sh || status=1; exit $$status

# Hand-off views from the final database, into build/handoff
# Nothing here rebuilds the flow: FLOW_FINAL names the database, and its netlists, GDS and SPEF are taken from
# beside it under the same stage name. HANDOFF_RUN names the run in the manifest.
FLOW_FINAL ?= build/flow/6_final.odb
HANDOFF_RUN ?= unnamed
.PHONY: handoff check-handoff check-handoff-faults pin-order
handoff:
	FLOW_FINAL=$(FLOW_FINAL) HANDOFF_RUN="$(HANDOFF_RUN)" bash scripts/handoff.sh

# Link pin order for the MACs, committed in doc/ and held to the placed pins by the floorplan check
pin-order:
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 1 -exit -python scripts/link_pin_order.py $(FLOW_FINAL) \
	  doc/link_pin_order.csv "$(HANDOFF_RUN)"

# The views against each other, and the same check on damaged copies
check-handoff:
	bash scripts/check_handoff.sh build/handoff

check-handoff-faults:
	bash scripts/check_handoff_faults.sh build/handoff build/flow/2_1_floorplan.odb build/flow/3_place.odb
