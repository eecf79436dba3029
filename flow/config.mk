# Vertex engine synthesis

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# Design
# The Makefile passes the file list of design.json as RTL_FILES.
export DESIGN_NAME = vtx_engine
export DESIGN_NICKNAME = vtx_engine
export PLATFORM = asap7
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/vtx_engine_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1039.5
export SYNTH_HDL_FRONTEND = slang

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Mapping
# Map at the slow corner, with LVT first so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to the Kogge-Stone map and the delay script, because the
# kit's FAx1 and HAxp5 chains miss the period on the multipliers.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flatten the netlist. The per-unit count comes from a second run with
# SYNTH_HIERARCHICAL=1 on the make command line, whose netlist is not used.
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
