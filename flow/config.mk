SIGX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT := $(SIGX_ROOT)/build/kit/asap7
DESIGN_JSON ?= $(SIGX_ROOT)/design.json

export DESIGN_NAME = sigx
export DESIGN_NICKNAME = sigx
export PLATFORM = asap7
export PLATFORM_DIR = $(KIT)
export WORK_HOME = $(SIGX_ROOT)/build/flow/orfs
export NUM_CORES ?= 4

# sources
export VERILOG_FILES = $(addprefix $(SIGX_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(SIGX_ROOT)/constraints/sigx_func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
MACROS = fakeram_256x128 fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# cells
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
# yosys's own abc -fast ahead of the liberty mapping adds cells here (118,185 against 116,241 flat)
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# flat, so that constants and unused outputs cross unit boundaries before mapping.
# kept modules cost 171,604 cells against 116,241 flat, and no check or floorplan step needs them
export SYNTH_HIERARCHICAL = 0

# flops keep the rtl's names and encodings, so that the netlist's registers pair with the rtl's
export SYNTH_CANONICALIZE_TCL = $(SIGX_ROOT)/flow/synth_names.tcl

# per-queue state arrays (64 x 71 bits in the soft-bit buffer) are meant to be flops
export SYNTH_MEMORY_MAX_BITS = 8192

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
