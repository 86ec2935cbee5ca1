# bmu synthesis settings for ORFS

export DESIGN_NAME = bmu
export DESIGN_NICKNAME = bmu
export PLATFORM = asap7

BMU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources, from the design description
BMU_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(BMU_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(BMU_ROOT)/,$(BMU_RTL))
export SDC_FILE = $(BMU_ROOT)/constraints/bmu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries
# RVT comes first, so flops, ties and clock buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
BMU_MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(BMU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BMU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 16384

# Registers
# No flop is merged with another, moved through a ROM or recoded, so every RTL register keeps a flop of its own
# name. Without -nordff the reader's rd_cell and rd_beat flops move past the frame store's place ROM
# (read_place), and without -nofsm the control block's op_state is recoded into flops without names.
export SYNTH_ARGS = -noabc -nordff -nofsm
export SYNTH_CANONICALIZE_TCL = $(BMU_ROOT)/flow/synth_keep.tcl
