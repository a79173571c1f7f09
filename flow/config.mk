export DESIGN_NAME     = boomslang_dfe
export DESIGN_NICKNAME = boomslang_dfe
export PLATFORM        = asap7

DFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
# The file list is design.json's. DFE_FILES replaces it for a trial run, as paths from the repository root.
DFE_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DFE_ROOT)/design.json'))['files']))")
export VERILOG_FILES = $(foreach file,$(DFE_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(DFE_ROOT)/$(file))))
export SDC_FILE = $(DFE_ROOT)/flow/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Slow corner, and LVT alone, so that logic, flops and the clock gate are LVT. The layout stages read the
# other flavors' Liberty only, and the ECO stage reads the SLVT layouts for its threshold swap.
# Carry chains are left to the ABC speed script: no stock adder map and no earlier Yosys ABC pass.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
