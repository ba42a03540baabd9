# Hand-off views of both levels and the test hand-off, included by the
# Makefile. Every view is written from the final databases, which these
# rules read and never build, so both levels must be routed first.

SLICE ?= build/stats_slice
TOP ?= build/stats_top
HANDOFF ?= build/handoff
HANDOFF_SLICE = $(HANDOFF)/stats_slice
HANDOFF_TOP = $(HANDOFF)/stats_top
HANDOFF_STAGE = $(HANDOFF)/work
EXTRACTION_CORNERS = slow typical fast
MODEL_CORNERS = slow typical fast
SLICE_MODES = func shift capture bist
TOP_MODES = func shift capture bist tap

SLICE_FINAL = $(addprefix $(SLICE)/,6_final.odb 6_final.gds scan_chains.json \
	$(foreach corner,$(EXTRACTION_CORNERS),stats_slice_$(corner).spef))
TOP_FINAL = $(addprefix $(TOP)/,6_final.odb 6_final.gds scan_chains.json \
	$(foreach corner,$(EXTRACTION_CORNERS),stats_top_$(corner).spef))

SLICE_VIEWS = $(addprefix $(HANDOFF_SLICE)/stats_slice,.gds .lef .v _pg.v _scan_chains.txt _spares.csv \
	$(foreach corner,$(MODEL_CORNERS),_$(corner).lib) $(foreach corner,$(EXTRACTION_CORNERS),_$(corner).spef) \
	$(foreach mode,$(SLICE_MODES),_$(mode).sdc))
TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/stats_top,.gds .lef .v _pg.v _scan_chains.txt _spares.csv _bist.svf \
	$(foreach corner,$(MODEL_CORNERS),_$(corner).lib) $(foreach corner,$(EXTRACTION_CORNERS),_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),_$(mode).sdc))

.PHONY: handoff handoff-slice handoff-top handoff-svf handoff-chains handoff-replay handoff-cases chain-cases handoff-force

handoff: handoff-slice handoff-top handoff-replay
handoff-slice: $(SLICE_VIEWS)
handoff-top: $(TOP_VIEWS)
handoff-svf: $(HANDOFF_TOP)/stats_top_bist.svf
handoff-chains: $(HANDOFF_SLICE)/stats_slice_scan_chains.txt $(HANDOFF_TOP)/stats_top_scan_chains.txt

# Under make signoff the views wait for both builds, also with -j.
HANDOFF_AFTER = $(if $(filter signoff,$(MAKECMDGOALS)),slice top)

# Final files of a level, by size and time. The list is rewritten only when
# it changes, so that the views follow the databases without make ever
# looking at the flow's own rules for them.
$(HANDOFF_SLICE)/final_files.txt: handoff-force | $(HANDOFF_AFTER)
	@mkdir -p $(@D)
	@for file in $(SLICE_FINAL); do \
		test -f $$file || { echo "$$file is missing, and make handoff builds no database"; exit 1; }; \
	done
	@stat -L -c '%s %Y %n' $(SLICE_FINAL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(HANDOFF_TOP)/final_files.txt: handoff-force | $(HANDOFF_AFTER)
	@mkdir -p $(@D)
	@for file in $(TOP_FINAL); do \
		test -f $$file || { echo "$$file is missing, and make handoff builds no database"; exit 1; }; \
	done
	@stat -L -c '%s %Y %n' $(TOP_FINAL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

handoff-force:

# The timing model and the slice's abstract write beside the database that
# they read, so they run on links in a folder of their own.
RESULTS_stats_slice = $(SLICE)
RESULTS_stats_top = $(TOP)

$(HANDOFF_STAGE)/%/links: $(HANDOFF)/%/final_files.txt
	mkdir -p $(@D)
	ln -sf $(abspath $(RESULTS_$*))/6_final.odb $(@D)/6_final.odb
	for corner in $(EXTRACTION_CORNERS); do \
		ln -sf $(abspath $(RESULTS_$*))/$*_$$corner.spef $(@D)/$*_$$corner.spef; \
	done
	touch $@

# Layout: the top's GDS already holds the slices'.
$(HANDOFF_SLICE)/stats_slice.gds: $(HANDOFF_SLICE)/final_files.txt
	cp $(SLICE)/6_final.gds $@

$(HANDOFF_TOP)/stats_top.gds: $(HANDOFF_TOP)/final_files.txt
	cp $(TOP)/6_final.gds $@

# Abstracts. The slice's is the one that the top was built on.
$(HANDOFF_SLICE)/stats_slice.lef: $(HANDOFF_STAGE)/stats_slice/links flow/scripts/abstract.tcl
	$(SLICE_ENV) RESULTS=$(HANDOFF_STAGE)/stats_slice $(OPENROAD) flow/scripts/abstract.tcl \
		> $(HANDOFF_STAGE)/stats_slice/abstract.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_slice/abstract.log; exit 1)
	mv $(HANDOFF_STAGE)/stats_slice/stats_slice.lef $@

$(HANDOFF_TOP)/stats_top.lef: $(HANDOFF_TOP)/final_files.txt $(HANDOFF_SLICE)/final_files.txt flow/scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_STAGE)/stats_top
	$(TOP_ENV) DATABASE=$(TOP)/6_final.odb OUTPUT=$@ $(OPENROAD) flow/scripts/handoff_abstract.tcl \
		> $(HANDOFF_STAGE)/stats_top/abstract.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_top/abstract.log; exit 1)

# Timing models, one corner a session, from the functional constraints
# without driving cells
TOP_BLOCK_LIBS = $(HANDOFF_SLICE)/stats_slice_CORNER.lib

$(HANDOFF_SLICE)/stats_slice_%.lib: $(HANDOFF_STAGE)/stats_slice/links flow/scripts/timing_model.tcl \
		flow/scripts/timing_margins.tcl flow/scripts/clock_pin_load.tcl flow/sdc/stats_slice_func.sdc flow/sdc/stats_slice_ports.sdc \
		flow/sdc/stats_slice_derates.sdc
	@grep -q 'info exists ::timing_model_view' flow/sdc/stats_slice_ports.sdc || \
		{ echo "flow/sdc/stats_slice_ports.sdc sets driving cells in the timing model's session"; exit 1; }
	$(SLICE_ENV) RESULTS=$(HANDOFF_STAGE)/stats_slice CORNERS=$* $(OPENROAD) flow/scripts/timing_model.tcl \
		> $(HANDOFF_STAGE)/stats_slice/model_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_slice/model_$*.log; exit 1)
	$(SLICE_ENV) RESULTS=$(HANDOFF_STAGE)/stats_slice CORNERS=$* $(OPENROAD) flow/scripts/timing_margins.tcl \
		> $(HANDOFF_STAGE)/stats_slice/margins_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_slice/margins_$*.log; exit 1)
	$(SLICE_ENV) RESULTS=$(HANDOFF_STAGE)/stats_slice CORNERS=$* $(OPENROAD) flow/scripts/clock_pin_load.tcl \
		> $(HANDOFF_STAGE)/stats_slice/clock_pin_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_slice/clock_pin_$*.log; exit 1)
	mv $(HANDOFF_STAGE)/stats_slice/stats_slice_$*.lib $@

$(HANDOFF_TOP)/stats_top_%.lib: $(HANDOFF_STAGE)/stats_top/links $(HANDOFF_SLICE)/stats_slice_%.lib \
		flow/scripts/timing_model.tcl flow/scripts/timing_margins.tcl flow/scripts/clock_pin_load.tcl \
		flow/sdc/stats_top_func.sdc flow/sdc/stats_top_ports.sdc flow/sdc/stats_top_derates.sdc
	@grep -q 'info exists ::timing_model_view' flow/sdc/stats_top_ports.sdc || \
		{ echo "flow/sdc/stats_top_ports.sdc sets driving cells in the timing model's session"; exit 1; }
	$(TOP_ENV) RESULTS=$(HANDOFF_STAGE)/stats_top BLOCK_LIBS=$(TOP_BLOCK_LIBS) CORNERS=$* \
		$(OPENROAD) flow/scripts/timing_model.tcl \
		> $(HANDOFF_STAGE)/stats_top/model_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_top/model_$*.log; exit 1)
	$(TOP_ENV) RESULTS=$(HANDOFF_STAGE)/stats_top BLOCK_LIBS=$(TOP_BLOCK_LIBS) CORNERS=$* \
		$(OPENROAD) flow/scripts/timing_margins.tcl \
		> $(HANDOFF_STAGE)/stats_top/margins_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_top/margins_$*.log; exit 1)
	$(TOP_ENV) RESULTS=$(HANDOFF_STAGE)/stats_top BLOCK_LIBS=$(TOP_BLOCK_LIBS) CORNERS=$* \
		$(OPENROAD) flow/scripts/clock_pin_load.tcl \
		> $(HANDOFF_STAGE)/stats_top/clock_pin_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_top/clock_pin_$*.log; exit 1)
	mv $(HANDOFF_STAGE)/stats_top/stats_top_$*.lib $@

# Netlists with and without supply pins
$(HANDOFF_SLICE)/stats_slice.v $(HANDOFF_SLICE)/stats_slice_pg.v &: $(HANDOFF_SLICE)/final_files.txt \
		flow/scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_STAGE)/stats_slice
	$(SLICE_ENV) DATABASE=$(SLICE)/6_final.odb OUTPUT=$(HANDOFF_SLICE)/stats_slice $(OPENROAD) flow/scripts/handoff_netlist.tcl \
		> $(HANDOFF_STAGE)/stats_slice/netlist.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_slice/netlist.log; exit 1)

$(HANDOFF_TOP)/stats_top.v $(HANDOFF_TOP)/stats_top_pg.v &: $(HANDOFF_TOP)/final_files.txt \
		$(HANDOFF_SLICE)/final_files.txt flow/scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_STAGE)/stats_top
	$(TOP_ENV) DATABASE=$(TOP)/6_final.odb OUTPUT=$(HANDOFF_TOP)/stats_top $(OPENROAD) flow/scripts/handoff_netlist.tcl \
		> $(HANDOFF_STAGE)/stats_top/netlist.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_top/netlist.log; exit 1)

# Parasitics. ASAP7 has one set of extraction rules, so the corners' files
# hold the same extraction.
$(HANDOFF_SLICE)/stats_slice_%.spef: $(HANDOFF_SLICE)/final_files.txt
	cp $(SLICE)/stats_slice_$*.spef $@

$(HANDOFF_TOP)/stats_top_%.spef: $(HANDOFF_TOP)/final_files.txt
	cp $(TOP)/stats_top_$*.spef $@

# Constraints of each mode, resolved on the routed database at the
# sign-off corners
$(HANDOFF_SLICE)/stats_slice_%.sdc: $(HANDOFF_SLICE)/final_files.txt flow/scripts/handoff_sdc.tcl flow/sdc/stats_slice_%.sdc
	mkdir -p $(HANDOFF_STAGE)/stats_slice
	$(SLICE_ENV) DATABASE=$(SLICE)/6_final.odb SPEF=$(SLICE)/stats_slice_CORNER.spef MODE=$* OUTPUT=$@ \
		$(OPENROAD) flow/scripts/handoff_sdc.tcl \
		> $(HANDOFF_STAGE)/stats_slice/sdc_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_slice/sdc_$*.log; exit 1)

$(HANDOFF_TOP)/stats_top_%.sdc: $(HANDOFF_TOP)/final_files.txt $(HANDOFF_SLICE)/stats_slice_slow.lib \
		$(HANDOFF_SLICE)/stats_slice_fast.lib flow/scripts/handoff_sdc.tcl flow/sdc/stats_top_%.sdc
	mkdir -p $(HANDOFF_STAGE)/stats_top
	$(TOP_ENV) BLOCK_LIBS=$(TOP_BLOCK_LIBS) DATABASE=$(TOP)/6_final.odb SPEF=$(TOP)/stats_top_CORNER.spef MODE=$* OUTPUT=$@ \
		$(OPENROAD) flow/scripts/handoff_sdc.tcl \
		> $(HANDOFF_STAGE)/stats_top/sdc_$*.log 2>&1 || (tail -5 $(HANDOFF_STAGE)/stats_top/sdc_$*.log; exit 1)

# Flat scan chains of each level, in the order that the stitch recorded
$(HANDOFF_SLICE)/stats_slice_scan_chains.txt: $(HANDOFF_SLICE)/final_files.txt scripts/chain_definitions.py \
		flow/sdc/stats_slice_shift.sdc flow/sdc/stats_slice_capture.sdc
	python3 scripts/chain_definitions.py --chains $(SLICE)/scan_chains.json --out $(basename $@)

$(HANDOFF_TOP)/stats_top_scan_chains.txt: $(HANDOFF_TOP)/final_files.txt $(HANDOFF_SLICE)/final_files.txt \
		scripts/chain_definitions.py flow/sdc/stats_top_shift.sdc flow/sdc/stats_top_capture.sdc
	python3 scripts/chain_definitions.py --chains $(TOP)/scan_chains.json --block-chains $(SLICE)/scan_chains.json \
		--out $(basename $@)

# Spare cells of each level. The top's list holds its own spares alone,
# and says so in its header, then its revision cells.
HANDOFF_PYTHON = openroad -python -no_init

$(HANDOFF_SLICE)/stats_slice_spares.csv: $(HANDOFF_SLICE)/final_files.txt flow/scripts/spare_list.py
	$(HANDOFF_PYTHON) flow/scripts/spare_list.py --level stats_slice --database $(SLICE)/6_final.odb --out $@

$(HANDOFF_TOP)/stats_top_spares.csv: $(HANDOFF_TOP)/final_files.txt flow/scripts/spare_list.py
	$(HANDOFF_PYTHON) flow/scripts/spare_list.py --level stats_top --database $(TOP)/6_final.odb --out $@ \
		--revision "u_revision.*" \
		--note "Spares inside the four stats_slice instances are in stats_slice_spares.csv, in the slice's own coordinates. The revision cells of ID and IDCODE follow the spares, as group revision."

# The BIST sequence through the TAP, checked on the RTL here and on the
# routed netlists by make netlist-tests
$(HANDOFF_TOP)/stats_top_bist.svf: scripts/svf_bist.py scripts/svf_replay.py tb/bench_pkg.sv
	python3 scripts/svf_bist.py --out $@

handoff-replay: $(HANDOFF_TOP)/stats_top_bist.svf
	python3 scripts/svf_replay.py --svf $< --work $(HANDOFF_STAGE)/svf_replay --report $(HANDOFF_TOP)/stats_top_bist_replay.txt

# Bad inputs: each must fail with status 1, which means that the script ran
# and found the fault. The good synthetic chains must pass in both orders,
# and the slices-first record must come out slices first.
HANDOFF_WORK = $(HANDOFF)/cases
CHAIN_CASES = tests/cases/chain_definitions
FIRST_CELLS = import json, sys; chain = json.load(open(sys.argv[1]))["chains"][0]["cells"]; \
	print(chain[0]["instance"], chain[-1]["instance"])

handoff-cases: $(HANDOFF_TOP)/stats_top_bist.svf chain-cases
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/svf_replay.py --svf tests/cases/handoff_bad_svf/stats_top_bist_flipped.svf \
		--work $(HANDOFF_WORK)/svf_flipped > /dev/null; test $$? -eq 1
	python3 scripts/svf_replay.py --svf $< --stuck 3,26,9 --work $(HANDOFF_WORK)/svf_stuck > /dev/null; test $$? -eq 1
	python3 scripts/svf_replay.py --svf $< --stuck 3,26,9 --fault u_pd_left1.u_ram,26,9 \
		--work $(HANDOFF_WORK)/svf_stuck_others > /dev/null; test $$? -eq 1
	@echo "svf_flipped: $$(tail -n 1 $(HANDOFF_WORK)/svf_flipped/report.txt)"
	@echo "svf_stuck: $$(tail -n 1 $(HANDOFF_WORK)/svf_stuck/report.txt)"
	@echo "svf_stuck_others: $$(tail -n 1 $(HANDOFF_WORK)/svf_stuck_others/report.txt)"

# The chain definitions of the synthetic chains, read with the constraints
# of flow/sdc and with two bad pairs of test constraints
chain-cases:
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/chain_definitions.py --chains $(CHAIN_CASES)/stats_top_chains.json \
		--block-chains $(CHAIN_CASES)/stats_slice_chains.json --out $(HANDOFF_WORK)/chains
	python3 scripts/chain_definitions.py --chains $(CHAIN_CASES)/stats_top_slices_first_chains.json \
		--block-chains $(CHAIN_CASES)/stats_slice_chains.json --out $(HANDOFF_WORK)/chains_slices_first
	test "$$(python3 -c '$(FIRST_CELLS)' $(HANDOFF_WORK)/chains.json)" = \
		'u_ring_node.hops_q\[2\]$$_DFFE_PN0P_ u_slice3/scan_lockup_0'
	test "$$(python3 -c '$(FIRST_CELLS)' $(HANDOFF_WORK)/chains_slices_first.json)" = \
		'u_slice0/u_input.row\[0\]$$_DFF_PN0_ scan_lockup_0'
	python3 scripts/chain_definitions.py --chains $(CHAIN_CASES)/stats_top_chains.json \
		--block-chains $(CHAIN_CASES)/stats_slice_short_chains.json --out $(HANDOFF_WORK)/chains_short \
		2> $(HANDOFF_WORK)/chains_short.txt; test $$? -eq 1
	for case in sdc_shift_scan_en_low sdc_capture_scan_en_free; do \
		python3 scripts/chain_definitions.py --chains $(CHAIN_CASES)/stats_top_chains.json \
			--block-chains $(CHAIN_CASES)/stats_slice_chains.json --constraints $(CHAIN_CASES)/$$case \
			--out $(HANDOFF_WORK)/chains_$$case 2> $(HANDOFF_WORK)/chains_$$case.txt; \
		test $$? -eq 1 || exit 1; \
	done
	@echo "chains_short: $$(tail -n 1 $(HANDOFF_WORK)/chains_short.txt)"
	@echo "chains_sdc_shift_scan_en_low: $$(tail -n 1 $(HANDOFF_WORK)/chains_sdc_shift_scan_en_low.txt)"
	@echo "chains_sdc_capture_scan_en_free: $$(tail -n 1 $(HANDOFF_WORK)/chains_sdc_capture_scan_en_free.txt)"
