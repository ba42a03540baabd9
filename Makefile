# Statistics and autofocus engine: synthesis, floorplan, power grid and placement

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
THREADS = 4
OPENROAD = openroad -no_init -exit -threads $(THREADS)

# The platform's list and DFFHQx4, which has no scan twin. It goes on the
# command line of the synthesis, since the platform overwrites config.mk's.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export PLATFORM_DIR
export CORNERS = slow fast

SLICE = build/stats_slice
TOP = build/stats_top

# Slice
SLICE_ENV = NETLIST=$(SLICE)/1_synth.v RESULTS=$(SLICE) LEVEL=stats_slice \
	MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
	MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib" \
	SDC_DIR=flow/sdc PLACE_DENSITY=0.60 \
	TEST_PORTS="test_mode scan_en" BIST_MODE_PIN="bist_mode_q*/QN"

.PHONY: slice-synth slice-floorplan slice-pdn slice-global slice-place slice-report slice-image slice-abstract
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_1_floorplan.odb
slice-pdn: $(SLICE)/2_2_pdn.odb
slice-global: $(SLICE)/3_1_global.odb
slice-place: $(SLICE)/3_2_place.odb
slice-report: $(foreach mode,func capture bist shift,$(SLICE)/reports/3_place_$(mode).txt)
slice-image: $(SLICE)/3_place.png
slice-abstract: $(SLICE)/stats_slice.lef $(SLICE)/stats_slice_slow.lib $(SLICE)/stats_slice_fast.lib $(SLICE)/stats_slice_typical.lib

SLICE_RTL := $(shell python3 flow/scripts/design_files.py designs/stats_slice.json)
TOP_RTL := $(shell python3 flow/scripts/design_files.py designs/stats_top.json)

$(SLICE)/1_synth.v: flow/stats_slice/config.mk designs/stats_slice.json $(SLICE_RTL)
	mkdir -p $(SLICE)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/stats_slice/config.mk \
		WORK_HOME=$(SLICE)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
		$(SLICE)/orfs/results/asap7/stats_slice/base/1_2_yosys.v > $(SLICE)/1_synth.log 2>&1
	cp $(SLICE)/orfs/results/asap7/stats_slice/base/1_2_yosys.v $@
	cp $(SLICE)/orfs/reports/asap7/stats_slice/base/synth_stat.txt $(SLICE)/1_synth_stat.txt

$(SLICE)/2_1_floorplan.odb: $(SLICE)/1_synth.v flow/scripts/slice_floorplan.tcl flow/scripts/scan_swap.tcl \
		flow/scripts/floorplan_procs.tcl flow/scripts/libraries.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_floorplan.tcl > $(SLICE)/2_1_floorplan.log 2>&1

$(SLICE)/2_2_pdn.odb: $(SLICE)/2_1_floorplan.odb flow/scripts/slice_pdn.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_pdn.tcl > $(SLICE)/2_2_pdn.log 2>&1

$(SLICE)/3_1_global.odb: $(SLICE)/2_2_pdn.odb flow/scripts/global_place.tcl flow/scripts/flow_checks.tcl $(wildcard flow/sdc/stats_slice_*.sdc)
	$(SLICE_ENV) $(OPENROAD) flow/scripts/global_place.tcl > $(SLICE)/3_1_global.log 2>&1

$(SLICE)/3_2_place.odb: $(SLICE)/3_1_global.odb flow/scripts/place.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/place.tcl > $(SLICE)/3_2_place.log 2>&1

$(SLICE)/reports/3_place_%.txt: $(SLICE)/3_2_place.odb flow/scripts/report.tcl flow/sdc/stats_slice_%.sdc
	mkdir -p $(SLICE)/reports
	$(SLICE_ENV) STAGE=3_2_place MODE=$* $(OPENROAD) flow/scripts/report.tcl > $@ 2>&1

$(SLICE)/3_place.png: $(SLICE)/3_2_place.odb flow/scripts/image_boxes.tcl flow/scripts/layout_image.py
	RESULTS=$(SLICE) STAGE=3_2_place BOXES=$(SLICE)/3_place_boxes.tsv $(OPENROAD) flow/scripts/image_boxes.tcl > $(SLICE)/3_place_image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(SLICE)/3_place_boxes.tsv $@ --width 500

$(SLICE)/stats_slice.lef: $(SLICE)/3_2_place.odb flow/scripts/abstract.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/abstract.tcl > $(SLICE)/4_abstract.log 2>&1

# One corner a session
$(SLICE)/stats_slice_%.lib: $(SLICE)/3_2_place.odb flow/scripts/timing_model.tcl flow/sdc/stats_slice_func.sdc
	$(SLICE_ENV) CORNERS=$* $(OPENROAD) flow/scripts/timing_model.tcl > $(SLICE)/4_model_$*.log 2>&1

# Top
TOP_ENV = NETLIST=$(TOP)/1_synth.v RESULTS=$(TOP) LEVEL=stats_top \
	MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE)/stats_slice.lef" \
	MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib" \
	BLOCK_LIBS="$(SLICE)/stats_slice_CORNER.lib" \
	SDC_DIR=flow/sdc PLACE_DENSITY=0.60 \
	TEST_PORTS="test_mode scan_en trst_n" BIST_MODE_PIN="u_mbist.bist_mode?_*/QN" SCAN_SKIP="u_tap.*"

.PHONY: top-synth top-floorplan top-pdn top-global top-place top-report top-image
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-global: $(TOP)/3_1_global.odb
top-place: $(TOP)/3_2_place.odb

$(TOP)/1_synth.v: flow/stats_top/config.mk designs/stats_top.json $(TOP_RTL)
	mkdir -p $(TOP)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/stats_top/config.mk \
		WORK_HOME=$(TOP)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
		$(TOP)/orfs/results/asap7/stats_top/base/1_2_yosys.v > $(TOP)/1_synth.log 2>&1
	cp $(TOP)/orfs/results/asap7/stats_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/stats_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt

top-report: $(foreach mode,func capture bist tap shift,$(TOP)/reports/3_place_$(mode).txt)
top-image: $(TOP)/3_place.png

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(SLICE)/stats_slice.lef $(SLICE)/stats_slice_slow.lib $(SLICE)/stats_slice_fast.lib \
		flow/scripts/top_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/floorplan_procs.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP)/2_1_floorplan.log 2>&1

$(TOP)/2_2_pdn.odb: $(TOP)/2_1_floorplan.odb flow/scripts/top_pdn.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_pdn.tcl > $(TOP)/2_2_pdn.log 2>&1

$(TOP)/3_1_global.odb: $(TOP)/2_2_pdn.odb flow/scripts/global_place.tcl flow/scripts/flow_checks.tcl $(wildcard flow/sdc/stats_top_*.sdc)
	$(TOP_ENV) $(OPENROAD) flow/scripts/global_place.tcl > $(TOP)/3_1_global.log 2>&1

$(TOP)/3_2_place.odb: $(TOP)/3_1_global.odb flow/scripts/place.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl > $(TOP)/3_2_place.log 2>&1

$(TOP)/reports/3_place_%.txt: $(TOP)/3_2_place.odb flow/scripts/report.tcl flow/sdc/stats_top_%.sdc
	mkdir -p $(TOP)/reports
	$(TOP_ENV) STAGE=3_2_place MODE=$* $(OPENROAD) flow/scripts/report.tcl > $@ 2>&1

$(TOP)/3_place.png: $(TOP)/3_2_place.odb flow/scripts/image_boxes.tcl flow/scripts/layout_image.py
	RESULTS=$(TOP) STAGE=3_2_place BOXES=$(TOP)/3_place_boxes.tsv $(OPENROAD) flow/scripts/image_boxes.tcl > $(TOP)/3_place_image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(TOP)/3_place_boxes.tsv $@ --width 700

# Checks
CHECK_FLOORPLAN = openroad -python -no_init flow/scripts/check_floorplan.py
CASES = build/flow_cases
FLOW_CASES = tests/cases/flow_checks

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-flow-cases early bench
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE)/3_1_global.odb
	$(CHECK_FLOORPLAN) --level stats_slice --floorplan $(SLICE)/2_1_floorplan.odb --placed $(SLICE)/3_1_global.odb \
		--config flow/stats_slice/config.mk --limits signoff/stats_slice.limits.toml

check-floorplan-top: $(TOP)/3_1_global.odb
	$(CHECK_FLOORPLAN) --level stats_top --floorplan $(TOP)/2_1_floorplan.odb --placed $(TOP)/3_1_global.odb \
		--config flow/stats_top/config.mk --limits signoff/stats_top.limits.toml

# Each deliberately bad input must fail the check that it was written for,
# and the unchanged database must pass.
check-flow-cases: $(SLICE)/3_1_global.odb
	mkdir -p $(CASES)
	$(SLICE_ENV) CORNERS=slow STAGE=3_1_global $(OPENROAD) flow/scripts/flow_case.tcl > $(CASES)/clean.log 2>&1
	for case in unmatched_port.sdc unconstrained_output.sdc overlapping_macro.tcl floating_supply.tcl; do \
		if $(SLICE_ENV) CORNERS=slow STAGE=3_1_global CASE=$(FLOW_CASES)/$$case $(OPENROAD) flow/scripts/flow_case.tcl > $(CASES)/$$case.log 2>&1; then \
			echo "$$case: passed the flow checks"; exit 1; \
		fi; \
		echo "$$case: $$(grep -m1 '^Error' $(CASES)/$$case.log)"; \
	done
	$(SLICE_ENV) CORNERS=slow STAGE=3_1_global CASE=$(FLOW_CASES)/turned_register_file.tcl DAMAGED=$(CASES)/turned.odb \
		$(OPENROAD) flow/scripts/flow_case.tcl > $(CASES)/turned_register_file.log 2>&1
	if $(CHECK_FLOORPLAN) --level stats_slice --floorplan $(SLICE)/2_1_floorplan.odb --placed $(CASES)/turned.odb \
		--config flow/stats_slice/config.mk --limits signoff/stats_slice.limits.toml > $(CASES)/turned_check.log 2>&1; then \
		echo "turned_register_file.tcl: passed the floorplan check"; exit 1; \
	fi
	grep FAIL $(CASES)/turned_check.log

# Constraints and taps of each level, on the placed slice and on the top's
# placed database, or its netlist where the top is not placed
.PHONY: early-slice early-top
early: early-slice early-top

early-slice: $(SLICE)/3_1_global.odb
	signoff run signoff/stats_slice.toml --early $(SLICE)/3_1_global.odb --out build/signoff/stats_slice_early -j $(THREADS)

early-top: $(TOP)/1_synth.v
	signoff run signoff/stats_top.toml --early $(if $(wildcard $(TOP)/3_1_global.odb),$(TOP)/3_1_global.odb,$(TOP)/1_synth.v) \
		--out build/signoff/stats_top_early -j $(THREADS)

bench:
	signoff run signoff/stats_top.toml --only lock,design,bench --out build/signoff/stats_top_bench -j $(THREADS)

# Scan stitching, scan flush and the reset check
include flow/dft.mk
