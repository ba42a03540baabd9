# Project checks of the targets that signoff does not measure, included by
# the Makefile. Each writes build/checks/NAME.txt, whose last line is the
# verdict with its figure.

SLICE ?= build/stats_slice
TOP ?= build/stats_top
CHECKS = build/checks
CHECK_PYTHON = openroad -python -no_init

# The stage that the checks read. Utilization is judged at placement and
# the chains as stitched, whatever the stage.
CHECK_STAGE ?= 6_final
PLACED_STAGE = 3_2_place

.PHONY: checks check-slvt check-slvt-slice check-slvt-top check-utilization check-chains
.PHONY: check-chains-slice check-chains-top check-skew check-flat-timing check-idle-power check-views check-cases
.PHONY: check-spares check-spares-slice check-spares-top hold-buffers hold-buffers-slice hold-buffers-top power-groups

checks: check-slvt check-utilization check-chains check-skew check-flat-timing check-idle-power check-views check-scan-select \
	check-spares hold-buffers power-groups

# Under make signoff the checks that read a database wait for both builds,
# also with -j; alone they read what is there.
CHECK_AFTER = $(if $(filter signoff,$(MAKECMDGOALS)),slice top)
check-slvt-slice check-slvt-top check-utilization check-chains-slice check-chains-top: | $(CHECK_AFTER)
check-spares-slice check-spares-top hold-buffers-slice hold-buffers-top: | $(CHECK_AFTER)
power-groups: | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-slice signoff-top)

# SLVT share
check-slvt: check-slvt-slice check-slvt-top

check-slvt-slice:
	$(CHECK_PYTHON) scripts/check_slvt.py --level stats_slice --database $(SLICE)/$(CHECK_STAGE).odb \
		--report $(CHECKS)/slvt_stats_slice.txt

check-slvt-top:
	$(CHECK_PYTHON) scripts/check_slvt.py --level stats_top --database $(TOP)/$(CHECK_STAGE).odb \
		--report $(CHECKS)/slvt_stats_top.txt

# Slice utilization, 53% planned
check-utilization:
	$(CHECK_PYTHON) scripts/check_utilization.py --level stats_slice --database $(SLICE)/$(PLACED_STAGE).odb \
		--target 53 --tolerance 1 --report $(CHECKS)/utilization.txt

# Chain balance and order
check-chains: check-chains-slice check-chains-top

check-chains-slice:
	python3 scripts/check_chains.py --level stats_slice --chains $(SLICE)/scan_chains.json \
		--report $(CHECKS)/chains_stats_slice.txt

check-chains-top:
	python3 scripts/check_chains.py --level stats_top --chains $(TOP)/scan_chains.json \
		--block-chains $(SLICE)/scan_chains.json --report $(CHECKS)/chains_stats_top.txt

# Netlist and parasitics of each level for the flat checks, extracted once
# routed and estimated from placement before
VIEWS = $(CHECKS)/views
FLAT_SLICE_VIEWS = $(VIEWS)/stats_slice_$(CHECK_STAGE)
FLAT_TOP_VIEWS = $(VIEWS)/stats_top_$(CHECK_STAGE)

$(VIEWS)/stats_slice_%.txt: $(SLICE)/%.odb scripts/flat_views.tcl
	mkdir -p $(VIEWS)
	$(SLICE_ENV) CORNERS=slow DATABASE=$< OUTPUT=$(VIEWS)/stats_slice_$* \
		$(OPENROAD) scripts/flat_views.tcl > $(VIEWS)/stats_slice_$*.log 2>&1

$(VIEWS)/stats_top_%.txt: $(TOP)/%.odb scripts/flat_views.tcl
	mkdir -p $(VIEWS)
	$(TOP_ENV) CORNERS=slow DATABASE=$< OUTPUT=$(VIEWS)/stats_top_$* \
		$(OPENROAD) scripts/flat_views.tcl > $(VIEWS)/stats_top_$*.log 2>&1

FLAT_VIEWS = --slice-views $(FLAT_SLICE_VIEWS) --top-views $(FLAT_TOP_VIEWS)

# Proof behind the top's at-speed exception on the scan data paths, and the
# same proof with the scan enable left free, which must fail
.PHONY: check-scan-select
check-scan-select:
	mkdir -p $(CHECKS)
	python3 scripts/prove_scan_select.py --report $(CHECKS)/scan_select.txt
	python3 scripts/prove_scan_select.py --enable-free --report $(CHECKS)/scan_select_free.txt > /dev/null; test $$? -eq 1

# Spare groups within reach of every standard cell. The group's masters
# are those that placement inserts.
SPARE_LIMIT = 30
CHECK_SPARES = $(CHECK_PYTHON) flow/scripts/check_spares.py

check-spares: check-spares-slice check-spares-top

check-spares-slice:
	$(CHECK_SPARES) --level stats_slice --database $(SLICE)/$(CHECK_STAGE).odb \
		--masters "$(call spare_list,$(SLICE_SPARES))" --limit $(SPARE_LIMIT) --report $(CHECKS)/spares_stats_slice.txt

check-spares-top:
	$(CHECK_SPARES) --level stats_top --database $(TOP)/$(CHECK_STAGE).odb \
		--masters "$(call spare_list,$(TOP_SPARES))" --limit $(SPARE_LIMIT) --report $(CHECKS)/spares_stats_top.txt

# Hold cells by the endpoints that they serve, timed at the fast corner as
# the repair saw them. Each stage that repairs hold lists the cells that it
# inserted (hold_cells.tcl) beside its log, and a stage joins HOLD_STAGES
# once its script records its repair. A routed stage is timed on its
# extraction, and on the tree step's own database only its list is read.
HOLD_BUFFERS = $(CHECK_PYTHON) -threads $(THREADS) flow/scripts/hold_buffers.py
HOLD_STAGES = 4_cts 5_1_grt 5_3_eco
hold_lists = $(foreach stage,$(HOLD_STAGES),$(1)/$(stage)_hold_cells.txt)
hold_inputs = --cells $(if $(filter 4_cts,$(CHECK_STAGE)),$(1)/4_cts_hold_cells.txt,$(call hold_lists,$(1))) \
	$(if $(filter 6_final,$(CHECK_STAGE)),--spef $(1)/$(2)_fast.spef)

hold-buffers: hold-buffers-slice hold-buffers-top

hold-buffers-slice:
	$(SLICE_ENV) $(HOLD_BUFFERS) --level stats_slice --database $(SLICE)/$(CHECK_STAGE).odb \
		$(call hold_inputs,$(SLICE),stats_slice) --report $(CHECKS)/hold_buffers_stats_slice.txt

hold-buffers-top:
	$(TOP_ENV) $(HOLD_BUFFERS) --level stats_top --database $(TOP)/$(CHECK_STAGE).odb \
		$(call hold_inputs,$(TOP),stats_top) --report $(CHECKS)/hold_buffers_stats_top.txt

# Sign-off power of each level and of the flat top, split into hold cells,
# clock tree, macros and the rest. It reads sign-off's own outputs, whose
# totals it must match.
SIGNOFF_RUNS = build/signoff

power-groups:
	python3 scripts/power_groups.py --slice-run $(SIGNOFF_RUNS)/stats_slice_full --slice-config signoff/stats_slice.toml \
		--slice-cells $(call hold_lists,$(SLICE)) --top-run $(SIGNOFF_RUNS)/stats_top_full \
		--top-config signoff/stats_top.toml --top-cells $(call hold_lists,$(TOP)) --report $(CHECKS)/power_groups.txt

# Core skew across the hierarchy
check-skew: $(FLAT_SLICE_VIEWS).txt $(FLAT_TOP_VIEWS).txt
	python3 scripts/check_skew.py $(FLAT_VIEWS) --limit 100 --work $(CHECKS)/skew --report $(CHECKS)/skew.txt

# Flat timing, every mode at the slow and fast corners
check-flat-timing: $(FLAT_SLICE_VIEWS).txt $(FLAT_TOP_VIEWS).txt
	python3 scripts/flat_timing.py $(FLAT_VIEWS) --jobs $(THREADS) --work $(CHECKS)/flat_timing \
		--report $(CHECKS)/flat_timing.txt

# Idle power from the workload run on the netlists
check-idle-power: $(FLAT_SLICE_VIEWS).txt $(FLAT_TOP_VIEWS).txt
	python3 scripts/idle_power.py $(FLAT_VIEWS) --limit 15 --work $(CHECKS)/idle_power \
		--report $(CHECKS)/idle_power.txt

# Liberty views of both levels against flat timing at their ports, and the
# constraints of every mode read onto the routed netlists. The slice's views
# are those that the top is built and signed off on, the top's those of the
# hand-off.
HANDOFF ?= build/handoff
VIEW_CORNERS = slow typical fast
SLICE_LIBS = $(SLICE)/stats_slice_CORNER.lib
TOP_LIBS = $(HANDOFF)/stats_top/stats_top_CORNER.lib

check-views: $(FLAT_SLICE_VIEWS).txt $(FLAT_TOP_VIEWS).txt \
		$(foreach corner,$(VIEW_CORNERS),$(SLICE)/stats_slice_$(corner).lib $(HANDOFF)/stats_top/stats_top_$(corner).lib)
	python3 scripts/check_views.py $(FLAT_VIEWS) --slice-libs $(SLICE_LIBS) --top-libs $(TOP_LIBS) \
		--corners $(VIEW_CORNERS) --tolerance 5 --jobs $(THREADS) --work $(CHECKS)/view_timing \
		--report $(CHECKS)/view_timing.txt

# Bad inputs: each check must fail on its case with status 1, which means
# that it ran and found the fault.
CHECK_CASES = tests/cases/project_checks
CASE_WORK = $(CHECKS)/cases

check-cases: $(FLAT_SLICE_VIEWS).txt $(FLAT_TOP_VIEWS).txt $(SLICE)/stats_slice_slow.lib $(HANDOFF)/stats_top/stats_top_slow.lib
	mkdir -p $(CASE_WORK)
	$(CHECK_PYTHON) -exit $(CHECK_CASES)/swap_to_slvt.py $(SLICE)/$(PLACED_STAGE).odb $(CASE_WORK)/slvt.odb
	$(CHECK_PYTHON) scripts/check_slvt.py --level stats_slice --database $(CASE_WORK)/slvt.odb \
		--report $(CASE_WORK)/slvt.txt > /dev/null; test $$? -eq 1
	$(CHECK_PYTHON) -exit $(CHECK_CASES)/shrink_core.py $(SLICE)/$(PLACED_STAGE).odb $(CASE_WORK)/small_core.odb
	$(CHECK_PYTHON) scripts/check_utilization.py --level stats_slice --database $(CASE_WORK)/small_core.odb \
		--report $(CASE_WORK)/utilization.txt > /dev/null; test $$? -eq 1
	python3 scripts/check_chains.py --level stats_slice --chains $(CHECK_CASES)/unbalanced_chains.json \
		--report $(CASE_WORK)/chains.txt > /dev/null; test $$? -eq 1
	python3 $(CHECK_CASES)/late_slice_clock.py $(FLAT_TOP_VIEWS) $(CASE_WORK)/late_top
	python3 scripts/check_skew.py --slice-views $(FLAT_SLICE_VIEWS) --top-views $(CASE_WORK)/late_top \
		--work $(CASE_WORK)/skew --report $(CASE_WORK)/skew.txt > /dev/null; test $$? -eq 1
	python3 scripts/flat_timing.py $(FLAT_VIEWS) --modes func --corners slow --sdc $(CHECK_CASES)/lost_outputs.sdc \
		--work $(CASE_WORK)/flat_timing --report $(CASE_WORK)/flat_timing.txt > /dev/null; test $$? -eq 1
	python3 $(CHECK_CASES)/open_clock_gates.py $(FLAT_SLICE_VIEWS) $(CASE_WORK)/open_slice
	python3 scripts/idle_power.py --slice-views $(CASE_WORK)/open_slice --top-views $(FLAT_TOP_VIEWS) \
		--work $(CASE_WORK)/idle_power --report $(CASE_WORK)/idle_power.txt > /dev/null; test $$? -eq 1
	python3 $(CHECK_CASES)/early_setup_arc.py $(SLICE)/stats_slice_slow.lib $(CASE_WORK)/early_view/stats_slice_slow.lib \
		'rd_addr[3]' -50
	python3 scripts/check_views.py $(FLAT_VIEWS) --slice-libs $(CASE_WORK)/early_view/stats_slice_CORNER.lib \
		--top-libs $(TOP_LIBS) --corners slow --modes func --sdc stats_slice_func=$(CHECK_CASES)/missing_pin.sdc \
		--jobs $(THREADS) --work $(CASE_WORK)/view_timing --report $(CASE_WORK)/view_timing.txt > /dev/null; test $$? -eq 1
	grep -q 'setup u_slice[0-3]/rd_addr\[3\]' $(CASE_WORK)/view_timing.txt
	grep -q 'setup stats_slice/rd_addr\[3\]' $(CASE_WORK)/view_timing.txt
	grep -q "pin 'u_input.frame_missing_reg/D' not found" $(CASE_WORK)/view_timing.txt
	cp $(CHECK_CASES)/truncated.spef $(CASE_WORK)/truncated.spef
	python3 scripts/ground_port_coupling.py $(CASE_WORK)/truncated.spef > $(CASE_WORK)/ground_port_coupling.txt 2>&1; \
		test $$? -eq 1
	@for name in slvt utilization chains skew flat_timing idle_power view_timing ground_port_coupling; do \
		echo "$$name: $$(tail -n 1 $(CASE_WORK)/$$name.txt)"; \
	done

# Bad inputs of the hold-cell and power-split checks, cheap enough for CI:
# the hold-cell cases need only the placed slice and the power cases
# nothing built. The power cases' clean input must pass.
HOLD_CASES = $(CHECK_CASES)/hold_cells
POWER_CASES = $(CHECK_CASES)/power_groups
HOLD_CASE = $(SLICE_ENV) $(HOLD_BUFFERS) --level stats_slice
POWER_CASE = python3 scripts/power_groups.py --slice-config $(POWER_CASES)/slice.toml --top-config $(POWER_CASES)/top.toml \
	--top-run $(POWER_CASES)/top --top-cells $(POWER_CASES)/top/4_cts_hold_cells.txt

.PHONY: check-hold-cases check-power-cases
check-hold-cases: $(SLICE)/3_2_place.odb
	mkdir -p $(CASE_WORK)
	$(HOLD_CASE) --database $< --cells $(HOLD_CASES)/5_1_grt_hold_cells.txt \
		--report $(CASE_WORK)/hold_missing.txt > /dev/null; test $$? -eq 1
	for case in truncated miscount; do \
		$(HOLD_CASE) --database $< --cells $(HOLD_CASES)/$$case/4_cts_hold_cells.txt \
			--report $(CASE_WORK)/hold_$$case.txt > /dev/null; test $$? -eq 1 || exit 1; \
	done
	$(CHECK_PYTHON) -exit $(CHECK_CASES)/unlisted_hold_cell.py $< $(CASE_WORK)/unlisted_hold.odb > $(CASE_WORK)/unlisted_hold.log 2>&1 || \
		{ tail -n 3 $(CASE_WORK)/unlisted_hold.log; exit 1; }
	$(HOLD_CASE) --database $(CASE_WORK)/unlisted_hold.odb --cells $(HOLD_CASES)/unlisted/4_cts_hold_cells.txt \
		--report $(CASE_WORK)/hold_unlisted.txt > /dev/null; test $$? -eq 1
	grep -q '5_1_grt_hold_cells.txt is missing or empty' $(CASE_WORK)/hold_missing.txt
	grep -q "no closing 'inserted' line" $(CASE_WORK)/hold_truncated.txt
	grep -q 'reports 2 hold buffers inserted (RSZ-0032), .* lists 1 from repair_timing' $(CASE_WORK)/hold_miscount.txt
	grep -q 'cells named hold<N> are in no hold-cell list, first hold8' $(CASE_WORK)/hold_unlisted.txt
	@for name in missing truncated miscount unlisted; do \
		echo "hold cells, $$name: $$(tail -n 1 $(CASE_WORK)/hold_$$name.txt)"; \
	done

check-power-cases:
	mkdir -p $(CASE_WORK)
	$(POWER_CASE) --slice-run $(POWER_CASES)/slice --slice-cells $(POWER_CASES)/slice/4_cts_hold_cells.txt \
		--report $(CASE_WORK)/power_clean.txt > /dev/null || { cat $(CASE_WORK)/power_clean.txt; exit 1; }
	$(POWER_CASE) --slice-run $(POWER_CASES)/lost_row --slice-cells $(POWER_CASES)/slice/4_cts_hold_cells.txt \
		--report $(CASE_WORK)/power_lost_row.txt > /dev/null; test $$? -eq 1
	$(POWER_CASE) --slice-run $(POWER_CASES)/slice \
		--slice-cells $(POWER_CASES)/slice/4_cts_hold_cells.txt $(POWER_CASES)/slice/5_1_grt_hold_cells.txt \
		--report $(CASE_WORK)/power_missing.txt > /dev/null; test $$? -eq 1
	grep -q "stats_slice sums to 7.204 mW where sign-off's power_mw is 8.424" $(CASE_WORK)/power_lost_row.txt
	grep -q '5_1_grt_hold_cells.txt is missing or empty' $(CASE_WORK)/power_missing.txt
	@for name in clean lost_row missing; do \
		echo "power groups, $$name: $$(tail -n 1 $(CASE_WORK)/power_$$name.txt)"; \
	done

# Repeat check against a second build of the same commit, made in another
# clone from an empty build folder
.PHONY: check-repeat
check-repeat:
	$(if $(REPEAT_BUILD),,$(error give the other build folder as REPEAT_BUILD))
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) flow/scripts/repeat_check.py $(SLICE) $(REPEAT_BUILD)/stats_slice > $(CHECKS)/repeat_stats_slice.txt \
		|| (tail -3 $(CHECKS)/repeat_stats_slice.txt; exit 1)
	$(CHECK_PYTHON) flow/scripts/repeat_check.py $(TOP) $(REPEAT_BUILD)/stats_top > $(CHECKS)/repeat_stats_top.txt \
		|| (tail -3 $(CHECKS)/repeat_stats_top.txt; exit 1)
	tail -n 1 $(CHECKS)/repeat_stats_slice.txt $(CHECKS)/repeat_stats_top.txt

# The repeat check on a copy of one database, on two stages that differ,
# and on a missing database
.PHONY: check-repeat-cases
check-repeat-cases: $(SLICE)/3_1_global.odb $(SLICE)/3_2_place.odb
	mkdir -p $(CASE_WORK)
	cp $(SLICE)/3_1_global.odb $(CASE_WORK)/repeat_copy.odb
	$(CHECK_PYTHON) flow/scripts/repeat_check.py $(SLICE)/3_1_global.odb $(CASE_WORK)/repeat_copy.odb \
		> $(CASE_WORK)/repeat_same.txt 2>&1
	$(CHECK_PYTHON) flow/scripts/repeat_check.py $(SLICE)/3_1_global.odb $(SLICE)/3_2_place.odb \
		> $(CASE_WORK)/repeat_placed.txt 2>&1; test $$? -eq 1
	rm -f $(CASE_WORK)/repeat_missing.odb
	$(CHECK_PYTHON) flow/scripts/repeat_check.py $(SLICE)/3_1_global.odb $(CASE_WORK)/repeat_missing.odb \
		> $(CASE_WORK)/repeat_missing.txt 2>&1; test $$? -eq 2
	@for name in same placed missing; do echo "repeat check, $$name: $$(tail -n 1 $(CASE_WORK)/repeat_$$name.txt)"; done
