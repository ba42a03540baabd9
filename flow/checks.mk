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
.PHONY: check-chains-slice check-chains-top check-skew check-flat-timing check-idle-power check-cases

checks: check-slvt check-utilization check-chains check-skew check-flat-timing check-idle-power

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
SLICE_VIEWS = $(VIEWS)/stats_slice_$(CHECK_STAGE)
TOP_VIEWS = $(VIEWS)/stats_top_$(CHECK_STAGE)

$(VIEWS)/stats_slice_%.txt: $(SLICE)/%.odb scripts/flat_views.tcl
	mkdir -p $(VIEWS)
	$(SLICE_ENV) CORNERS=slow DATABASE=$< OUTPUT=$(VIEWS)/stats_slice_$* \
		$(OPENROAD) scripts/flat_views.tcl > $(VIEWS)/stats_slice_$*.log 2>&1

$(VIEWS)/stats_top_%.txt: $(TOP)/%.odb scripts/flat_views.tcl
	mkdir -p $(VIEWS)
	$(TOP_ENV) CORNERS=slow DATABASE=$< OUTPUT=$(VIEWS)/stats_top_$* \
		$(OPENROAD) scripts/flat_views.tcl > $(VIEWS)/stats_top_$*.log 2>&1

FLAT_VIEWS = --slice-views $(SLICE_VIEWS) --top-views $(TOP_VIEWS)

# Core skew across the hierarchy
check-skew: $(SLICE_VIEWS).txt $(TOP_VIEWS).txt
	python3 scripts/check_skew.py $(FLAT_VIEWS) --limit 100 --work $(CHECKS)/skew --report $(CHECKS)/skew.txt

# Flat timing, every mode at the slow and fast corners
check-flat-timing: $(SLICE_VIEWS).txt $(TOP_VIEWS).txt
	python3 scripts/flat_timing.py $(FLAT_VIEWS) --jobs $(THREADS) --work $(CHECKS)/flat_timing \
		--report $(CHECKS)/flat_timing.txt

# Idle power from the workload run on the netlists
check-idle-power: $(SLICE_VIEWS).txt $(TOP_VIEWS).txt
	python3 scripts/idle_power.py $(FLAT_VIEWS) --limit 15 --work $(CHECKS)/idle_power \
		--report $(CHECKS)/idle_power.txt

# Bad inputs: each check must fail on its case with status 1, which means
# that it ran and found the fault.
CHECK_CASES = tests/cases/project_checks
CASE_WORK = $(CHECKS)/cases

check-cases: $(SLICE_VIEWS).txt $(TOP_VIEWS).txt
	mkdir -p $(CASE_WORK)
	$(CHECK_PYTHON) -exit $(CHECK_CASES)/swap_to_slvt.py $(SLICE)/$(PLACED_STAGE).odb $(CASE_WORK)/slvt.odb
	$(CHECK_PYTHON) scripts/check_slvt.py --level stats_slice --database $(CASE_WORK)/slvt.odb \
		--report $(CASE_WORK)/slvt.txt > /dev/null; test $$? -eq 1
	$(CHECK_PYTHON) -exit $(CHECK_CASES)/shrink_core.py $(SLICE)/$(PLACED_STAGE).odb $(CASE_WORK)/small_core.odb
	$(CHECK_PYTHON) scripts/check_utilization.py --level stats_slice --database $(CASE_WORK)/small_core.odb \
		--report $(CASE_WORK)/utilization.txt > /dev/null; test $$? -eq 1
	python3 scripts/check_chains.py --level stats_slice --chains $(CHECK_CASES)/unbalanced_chains.json \
		--report $(CASE_WORK)/chains.txt > /dev/null; test $$? -eq 1
	python3 $(CHECK_CASES)/late_slice_clock.py $(TOP_VIEWS) $(CASE_WORK)/late_top
	python3 scripts/check_skew.py --slice-views $(SLICE_VIEWS) --top-views $(CASE_WORK)/late_top \
		--work $(CASE_WORK)/skew --report $(CASE_WORK)/skew.txt > /dev/null; test $$? -eq 1
	python3 scripts/flat_timing.py $(FLAT_VIEWS) --modes func --corners slow --sdc $(CHECK_CASES)/lost_outputs.sdc \
		--work $(CASE_WORK)/flat_timing --report $(CASE_WORK)/flat_timing.txt > /dev/null; test $$? -eq 1
	python3 $(CHECK_CASES)/open_clock_gates.py $(SLICE_VIEWS) $(CASE_WORK)/open_slice
	python3 scripts/idle_power.py --slice-views $(CASE_WORK)/open_slice --top-views $(TOP_VIEWS) \
		--work $(CASE_WORK)/idle_power --report $(CASE_WORK)/idle_power.txt > /dev/null; test $$? -eq 1
	@for name in slvt utilization chains skew flat_timing idle_power; do \
		echo "$$name: $$(tail -n 1 $(CASE_WORK)/$$name.txt)"; \
	done
