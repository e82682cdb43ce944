PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME     = kpd
export DESIGN_NICKNAME = kpd
export PLATFORM        = asap7
export WORK_HOME       = $(PROJECT_ROOT)/build/flow
export NUM_CORES       = 8

# The RTL list is read from the design description, and fakeram models are left out so that the
# macro stays a black box from its Liberty view.
RTL_FILES ?= $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(filter-out %fakeram7_256x256.v %fakeram7_256x256.sv,$(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))))
export SDC_FILE      = $(PROJECT_ROOT)/flow/constraints/kpd.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# SYNTHESIS
# Flops, tie cells and clock buffers come from the first threshold named. SLVT is left to timing repair.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export SKIP_REPORT_METRICS    = 1

# The stock adder map (FAx1, HAxp5) leaves the multiply-accumulate paths too slow at 1 GHz, so adders
# are left to ABC.
export ADDER_MAP_FILE =
