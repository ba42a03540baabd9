# Statistics and autofocus top, synthesis with the slice as a black box
export DESIGN_NAME = stats_top
export DESIGN_NICKNAME = stats_top
export PLATFORM = asap7

export VERILOG_FILES ?= $(shell python3 flow/scripts/design_files.py designs/stats_top.json)
export SDC_FILE = flow/sdc/stats_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = stats_slice

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The slice's RTL is read for its ports alone, but its memories must still
# be known cells for it to elaborate.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Mapping at the slow corner for the core clock
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943.4

# The stock adder map (FAx1, HAxp5) is slow on the correlator's sums, so
# adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Routing, read by the own stages too
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
