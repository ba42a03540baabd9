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
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export CORNERS = slow fast

SLICE = build/stats_slice
TOP = build/stats_top

# Slice
SLICE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SLICE_ENV = NETLIST=$(SLICE)/1_synth.v RESULTS=$(SLICE) LEVEL=stats_slice \
	MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib" \
	SDC_DIR=flow/sdc PLACE_DENSITY=0.60 \
	TEST_PORTS="test_mode scan_en" BIST_MODE_PIN="bist_mode_q*/QN" VIEW_WHEN_PIN=pix_tvalid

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

# Synthesis reads only the design's file list, which is rewritten when its
# content changes, so that an edit of the bench's runs leaves it alone.
$(SLICE)/design_files.txt: designs/stats_slice.json flow/scripts/design_files.py
	mkdir -p $(SLICE)
	python3 flow/scripts/design_files.py $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE)/1_synth.v: flow/stats_slice/config.mk $(SLICE)/design_files.txt $(SLICE_RTL)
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

# Spare groups of the cells that each netlist uses most, about 1% of its
# cells (the plan, section Spare and revision cells)
SLICE_SPARES = NAND2x1 NOR2x1 NOR2x1 INVx2 AOI22x1 OAI22x1 XNOR2x1 BUFx4
SPARE_ENV = SPARE_SHARE=0.01 SPARE_REACH=25
spare_list = $(subst $(eval) ,$(comma),$(foreach cell,$(1),$(cell)_ASAP7_75t_R) SDFHx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R)
comma = ,

$(SLICE)/3_2_place.odb: $(SLICE)/3_1_global.odb flow/scripts/place.tcl flow/scripts/link_buffers.tcl flow/scripts/spares.tcl
	$(SLICE_ENV) $(SPARE_ENV) SPARE_CELLS=$(call spare_list,$(SLICE_SPARES)) $(OPENROAD) flow/scripts/place.tcl > $(SLICE)/3_2_place.log 2>&1

$(SLICE)/reports/3_place_%.txt: $(SLICE)/3_2_place.odb flow/scripts/report.tcl flow/sdc/stats_slice_%.sdc
	mkdir -p $(SLICE)/reports
	$(SLICE_ENV) STAGE=3_2_place MODE=$* $(OPENROAD) flow/scripts/report.tcl > $@ 2>&1

$(SLICE)/3_place.png: $(SLICE)/3_2_place.odb flow/scripts/image_boxes.tcl flow/scripts/layout_image.py
	RESULTS=$(SLICE) STAGE=3_2_place BOXES=$(SLICE)/3_place_boxes.tsv $(OPENROAD) flow/scripts/image_boxes.tcl > $(SLICE)/3_place_image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(SLICE)/3_place_boxes.tsv $@ --width 500

# Clock tree and routing, eight threads a run
LAYOUT_THREADS = 8
OPENROAD_LAYOUT = openroad -no_init -exit -threads $(LAYOUT_THREADS)
# Hold margins in ps, above the 8 ps uncertainty. Against sign-off on the
# routed wires, the tree step's estimate of a hop inside one clock branch
# reads at most 4.4 ps (slice) and 3.6 ps (top) optimistic at the 99th
# percentile (release 1.1). The tail, up to 16 ps on hops between branches,
# ports and one zone store's inputs, is mended on the routed extraction by
# the ECO, which brings every endpoint to ECO_HOLD_TARGET. Flat timing reads
# up to 4 ps less than a level alone, so the target is 10.
SLICE_HOLD_MARGIN = 10
TOP_HOLD_MARGIN = 10
ECO_HOLD_TARGET = 10

.PHONY: slice-cts
slice-cts: $(SLICE)/4_cts.odb

$(SLICE)/4_cts.odb: $(SLICE)/3_3_scan.odb flow/scripts/cts.tcl flow/scripts/hold_cells.tcl
	$(SLICE_ENV) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) HOLD_KEEP_PINS="u_hist.*/wdata_in*" \
		$(OPENROAD_LAYOUT) flow/scripts/cts.tcl > $(SLICE)/4_cts.log 2>&1

.PHONY: slice-grt slice-route slice-eco slice-final slice-gds slice-final-image slice
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_2_route.odb
slice-eco: $(SLICE)/5_3_eco.odb
slice-final: $(SLICE)/6_final.odb
slice-gds: $(SLICE)/6_final.gds
slice-final-image: $(SLICE)/6_final.png
slice: slice-gds slice-final-image

$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb flow/scripts/global_route.tcl flow/scripts/hold_cells.tcl
	$(SLICE_ENV) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) TOP_ROUTING_LAYER=M6 MACRO_EXTENSION=2 \
		$(OPENROAD_LAYOUT) flow/scripts/global_route.tcl > $(SLICE)/5_1_grt.log 2>&1

$(SLICE)/5_2_route.odb: $(SLICE)/5_1_grt.odb flow/scripts/detail_route.tcl
	$(SLICE_ENV) TOP_ROUTING_LAYER=M6 $(OPENROAD_LAYOUT) flow/scripts/detail_route.tcl > $(SLICE)/5_2_route.log 2>&1

$(SLICE)/5_3_eco.odb: $(SLICE)/5_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_stage.sh flow/scripts/routed_spef.tcl flow/scripts/hold_cells.tcl \
		flow/scripts/router_check.tcl
	$(SLICE_ENV) TOP_ROUTING_LAYER=M6 MACRO_EXTENSION=2 ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
		sh flow/scripts/eco_stage.sh $(SLICE) $(OPENROAD_LAYOUT) flow/scripts/eco.tcl

$(SLICE)/6_final.odb: $(SLICE)/5_3_eco.odb flow/scripts/final.tcl flow/scripts/routed_spef.tcl
	$(SLICE_ENV) $(OPENROAD_LAYOUT) flow/scripts/final.tcl > $(SLICE)/6_final.log 2>&1

$(SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) $(SLICE_MACRO_LEFS) --reference-dir $(SLICE)

# The fakeram and fakeregfile macros have no layout, so their cells stay
# empty. The stream's time stamps are cleared, so that a build repeats.
$(SLICE)/6_final.gds: $(SLICE)/6_final.odb $(SLICE)/klayout.lyt flow/scripts/gds_timestamps.py
	GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=stats_slice -rd in_def=$(SLICE)/6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/6_gds.log 2>&1
	python3 flow/scripts/gds_timestamps.py $@ >> $(SLICE)/6_gds.log

$(SLICE)/6_final.png: $(SLICE)/6_final.odb flow/scripts/image_boxes.tcl flow/scripts/layout_image.py
	RESULTS=$(SLICE) STAGE=6_final BOXES=$(SLICE)/6_final_boxes.tsv $(OPENROAD) flow/scripts/image_boxes.tcl > $(SLICE)/6_image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(SLICE)/6_final_boxes.tsv $@ --width 300

# Hand-off views of the routed slice, which the top is built on
.PHONY: views
views: slice-abstract $(SLICE)/6_final.gds

$(SLICE)/stats_slice.lef: $(SLICE)/6_final.odb flow/scripts/abstract.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/abstract.tcl > $(SLICE)/7_abstract.log 2>&1

# One corner a session
$(SLICE)/stats_slice_%.lib: $(SLICE)/6_final.odb flow/scripts/timing_model.tcl flow/scripts/timing_margins.tcl \
		flow/scripts/clock_pin_load.tcl flow/sdc/stats_slice_func.sdc flow/sdc/stats_slice_ports.sdc \
		flow/sdc/stats_slice_derates.sdc
	$(SLICE_ENV) CORNERS=$* $(OPENROAD) flow/scripts/timing_model.tcl > $(SLICE)/7_model_$*.log 2>&1
	$(SLICE_ENV) CORNERS=$* $(OPENROAD) flow/scripts/timing_margins.tcl > $(SLICE)/7_margins_$*.log 2>&1 || \
		{ rm -f $@; exit 1; }
	$(SLICE_ENV) CORNERS=$* $(OPENROAD) flow/scripts/clock_pin_load.tcl > $(SLICE)/7_clock_pin_$*.log 2>&1 || \
		{ rm -f $@; exit 1; }

# The top is built on the slice's views. Their digest changes only when
# their content does, so a slice rebuilt to the same views leaves the top
# alone, and any change to them rebuilds the top from its floorplan.
SLICE_VIEW_FILES = $(SLICE)/stats_slice.lef $(foreach corner,slow typical fast,$(SLICE)/stats_slice_$(corner).lib $(SLICE)/stats_slice_$(corner)_clock.txt)
SLICE_VIEWS_DIGEST = $(SLICE)/views.sha256

$(SLICE)/stats_slice_%_clock.txt: $(SLICE)/stats_slice_%.lib
	test -f $@

$(SLICE_VIEWS_DIGEST): $(SLICE_VIEW_FILES)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi


# Top
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE)/stats_slice.lef
TOP_ENV = NETLIST=$(TOP)/1_synth.v RESULTS=$(TOP) LEVEL=stats_top \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib" \
	BLOCK_LIBS="$(SLICE)/stats_slice_CORNER.lib" \
	SDC_DIR=flow/sdc PLACE_DENSITY=0.60 \
	TEST_PORTS="test_mode scan_en trst_n" BIST_MODE_PIN="u_mbist.bist_mode?_*/QN" SCAN_SKIP="u_tap.*" VIEW_WHEN_PIN=pix0_tvalid \
	REVISION_CELLS="u_revision.*" PARTITION_MASTERS=stats_slice LINK_BUFFER_CELL=BUFx4_ASAP7_75t_L

.PHONY: top-synth top-floorplan top-pdn top-global top-place top-report top-image
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-global: $(TOP)/3_1_global.odb
top-place: $(TOP)/3_2_place.odb

$(TOP)/design_files.txt: designs/stats_top.json flow/scripts/design_files.py
	mkdir -p $(TOP)
	python3 flow/scripts/design_files.py $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/1_synth.v: flow/stats_top/config.mk $(TOP)/design_files.txt $(TOP_RTL)
	mkdir -p $(TOP)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/stats_top/config.mk \
		WORK_HOME=$(TOP)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
		$(TOP)/orfs/results/asap7/stats_top/base/1_2_yosys.v > $(TOP)/1_synth.log 2>&1
	cp $(TOP)/orfs/results/asap7/stats_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/stats_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt

top-report: $(foreach mode,func capture bist tap shift,$(TOP)/reports/3_place_$(mode).txt)
top-image: $(TOP)/3_place.png

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(SLICE_VIEWS_DIGEST) \
		flow/scripts/top_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/floorplan_procs.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP)/2_1_floorplan.log 2>&1

$(TOP)/2_2_pdn.odb: $(TOP)/2_1_floorplan.odb flow/scripts/top_pdn.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_pdn.tcl > $(TOP)/2_2_pdn.log 2>&1

$(TOP)/3_1_global.odb: $(TOP)/2_2_pdn.odb flow/scripts/global_place.tcl flow/scripts/flow_checks.tcl $(wildcard flow/sdc/stats_top_*.sdc)
	$(TOP_ENV) $(OPENROAD) flow/scripts/global_place.tcl > $(TOP)/3_1_global.log 2>&1

TOP_SPARES = NAND2x1 NAND2x1 NOR2x1 INVx2 INVx2 AOI22x1 OAI22x1 XNOR2x1 BUFx4

$(TOP)/3_2_place.odb: $(TOP)/3_1_global.odb flow/scripts/place.tcl flow/scripts/link_buffers.tcl flow/scripts/spares.tcl
	$(TOP_ENV) $(SPARE_ENV) SPARE_CELLS=$(call spare_list,$(TOP_SPARES)) $(OPENROAD) flow/scripts/place.tcl > $(TOP)/3_2_place.log 2>&1

$(TOP)/reports/3_place_%.txt: $(TOP)/3_2_place.odb flow/scripts/report.tcl flow/sdc/stats_top_%.sdc
	mkdir -p $(TOP)/reports
	$(TOP_ENV) STAGE=3_2_place MODE=$* $(OPENROAD) flow/scripts/report.tcl > $@ 2>&1

$(TOP)/3_place.png: $(TOP)/3_2_place.odb flow/scripts/image_boxes.tcl flow/scripts/layout_image.py
	RESULTS=$(TOP) STAGE=3_2_place BOXES=$(TOP)/3_place_boxes.tsv $(OPENROAD) flow/scripts/image_boxes.tcl > $(TOP)/3_place_image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(TOP)/3_place_boxes.tsv $@ --width 700

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, for the supply straps there.
TOP_LAYER_RC = M8 8.4e-3 M9 8.9e-3

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-final-image top
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-final-image: $(TOP)/6_final.png
top: top-gds top-final-image

$(TOP)/4_cts.odb: $(TOP)/3_3_scan.odb flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/hold_cells.tcl $(SLICE_VIEWS_DIGEST)
	$(TOP_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) BLOCK_CLOCK=$(SLICE)/stats_slice_slow_clock.txt BALANCE_GATES=1 ROOT_ALLOWANCE=40 \
		$(OPENROAD_LAYOUT) flow/scripts/cts.tcl > $(TOP)/4_cts.log 2>&1

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/scripts/global_route.tcl flow/scripts/hold_cells.tcl
	$(TOP_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_ROUTING_LAYER=M7 MACRO_EXTENSION=0 LAYER_RC="$(TOP_LAYER_RC)" \
		$(OPENROAD_LAYOUT) flow/scripts/global_route.tcl > $(TOP)/5_1_grt.log 2>&1

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/scripts/detail_route.tcl
	$(TOP_ENV) TOP_ROUTING_LAYER=M7 $(OPENROAD_LAYOUT) flow/scripts/detail_route.tcl > $(TOP)/5_2_route.log 2>&1

$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_stage.sh flow/scripts/routed_spef.tcl flow/scripts/hold_cells.tcl \
		flow/scripts/router_check.tcl
	$(TOP_ENV) TOP_ROUTING_LAYER=M7 MACRO_EXTENSION=0 LAYER_RC="$(TOP_LAYER_RC)" ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
		sh flow/scripts/eco_stage.sh $(TOP) \
		$(OPENROAD_LAYOUT) flow/scripts/eco.tcl

$(TOP)/6_final.odb: $(TOP)/5_3_eco.odb flow/scripts/final.tcl flow/scripts/routed_spef.tcl
	$(TOP_ENV) LAYER_RC="$(TOP_LAYER_RC)" $(OPENROAD_LAYOUT) flow/scripts/final.tcl > $(TOP)/6_final.log 2>&1

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(TOP)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/klayout.lyt $(SLICE)/6_final.gds flow/scripts/gds_timestamps.py
	GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=stats_top -rd in_def=$(TOP)/6_final.def \
		-rd in_files="$(KIT_GDS) $(SLICE)/6_final.gds" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/6_gds.log 2>&1
	python3 flow/scripts/gds_timestamps.py $@ >> $(TOP)/6_gds.log

$(TOP)/6_final.png: $(TOP)/6_final.odb flow/scripts/image_boxes.tcl flow/scripts/layout_image.py
	RESULTS=$(TOP) STAGE=6_final BOXES=$(TOP)/6_final_boxes.tsv $(OPENROAD) flow/scripts/image_boxes.tcl > $(TOP)/6_image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(TOP)/6_final_boxes.tsv $@ --width 500

# Sign-off of both levels, then the project's own checks and the tests on
# the routed netlists. Sign-off reads the memories' Liberty without internal
# power, written here from the kit's.
MEMORY_VIEWS = build/views
MEMORY_LIBS = $(foreach name,fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(MEMORY_VIEWS)/$(name).lib)

.PHONY: memory-views
memory-views: $(MEMORY_LIBS)

$(MEMORY_LIBS) &: scripts/macro_views.py
	$(PYTHON_EXE) scripts/macro_views.py --out $(MEMORY_VIEWS)

.PHONY: signoff signoff-slice signoff-top checks
signoff: signoff-slice signoff-top checks netlist-tests

signoff-slice: slice views $(MEMORY_LIBS)
	signoff run signoff/stats_slice.toml --out build/signoff/stats_slice_full -j $(LAYOUT_THREADS)

signoff-top: top $(MEMORY_LIBS)
	signoff run signoff/stats_top.toml --out build/signoff/stats_top_full -j $(LAYOUT_THREADS)

# Scan flush, reset check, flat timing and the targets that sign-off does
# not measure
checks:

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
check-flow-cases: $(SLICE)/3_1_global.odb $(SLICE)/3_2_place.odb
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
	tclsh flow/scripts/router_check.tcl $(FLOW_CASES)/router_clean.log
	for case in router_violations.log router_no_count.log; do \
		if tclsh flow/scripts/router_check.tcl $(FLOW_CASES)/$$case > $(CASES)/$$case 2>&1; then \
			echo "$$case: passed the router check"; exit 1; \
		fi; \
		echo "$$case: $$(head -1 $(CASES)/$$case)"; \
	done
	$(CHECK_SPARES) --level stats_slice --database $(SLICE)/3_2_place.odb --masters "$(call spare_list,$(SLICE_SPARES))" \
		--report $(CASES)/spares_clean.txt > /dev/null || { cat $(CASES)/spares_clean.txt; exit 1; }
	@echo "3_2_place.odb: $$(tail -n 1 $(CASES)/spares_clean.txt)"
	for case in spare_hole spare_wired; do \
		$(CHECK_PYTHON) -exit $(FLOW_CASES)/$$case.py $(SLICE)/3_2_place.odb $(CASES)/$$case.odb > $(CASES)/$$case.log 2>&1 || \
			{ tail -n 3 $(CASES)/$$case.log; exit 1; }; \
		if $(CHECK_SPARES) --level stats_slice --database $(CASES)/$$case.odb --masters "$(call spare_list,$(SLICE_SPARES))" \
			--report $(CASES)/$$case.txt > /dev/null 2>&1; then \
			echo "$$case.py: passed the spare check"; exit 1; \
		fi; \
		echo "$$case.py: $$(tail -n 1 $(CASES)/$$case.txt)"; \
	done
	grep -q 'farther than 30 um' $(CASES)/spare_hole.txt
	grep -q 'spare outputs reach a load' $(CASES)/spare_wired.txt
	grep -q 'spare inputs are not tied' $(CASES)/spare_wired.txt
	grep -q 'spares are not FIXED or LOCKED' $(CASES)/spare_wired.txt

# Constraints and taps of each level, on the placed slice and on the top's
# placed database, or its netlist where the top is not placed
.PHONY: early-slice early-top
early: early-slice early-top

early-slice: $(SLICE)/3_1_global.odb $(MEMORY_LIBS)
	signoff run signoff/stats_slice.toml --early $(SLICE)/3_1_global.odb --out build/signoff/stats_slice_early -j $(THREADS)

early-top: $(TOP)/1_synth.v $(MEMORY_LIBS)
	signoff run signoff/stats_top.toml --early $(if $(wildcard $(TOP)/3_1_global.odb),$(TOP)/3_1_global.odb,$(TOP)/1_synth.v) \
		--out build/signoff/stats_top_early -j $(THREADS)

bench: $(MEMORY_LIBS)
	signoff run signoff/stats_top.toml --only lock,design,bench --out build/signoff/stats_top_bench -j $(THREADS)

# Scan stitching, scan flush and the reset check
include flow/dft.mk
include flow/checks.mk
include flow/handoff.mk

# Checks of every landing, run by CI
.PHONY: ci
ci:
	bash scripts/ci_checks.sh
