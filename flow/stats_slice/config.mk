# Statistics slice, synthesis
export DESIGN_NAME = stats_slice
export DESIGN_NICKNAME = stats_slice
export PLATFORM = asap7

export VERILOG_FILES ?= $(shell python3 flow/scripts/design_files.py designs/stats_slice.json)
export SDC_FILE = flow/sdc/stats_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Mapping at the slow corner for the core clock
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943.4

# The stock adder map (FAx1, HAxp5) is slow on the histogram loop and the
# accumulators, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Routing, read by the own stages too
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
