# Scan stitching, scan flush, the reset check and the tests on the routed
# netlists, included by the Makefile

SLICE ?= build/stats_slice
TOP ?= build/stats_top
HANDOFF ?= build/handoff
THREADS ?= 4
DFT ?= build/dft
OPENROAD_PYTHON = openroad -python -no_init -exit -threads $(THREADS)

# Netlists of the stitched placement for the flush and the netlist reset
# check before routing. The routed netlists have tests of their own below.
SLICE_SCAN_NETLIST ?= $(SLICE)/3_3_scan.v
TOP_SCAN_NETLIST ?= $(TOP)/3_3_scan.v

.PHONY: slice-stitch top-stitch scan-flush slice-flush top-flush
.PHONY: reset-x reset-x-netlist dft-cases

# Stitching
slice-stitch: $(SLICE)/3_3_scan.odb
top-stitch: $(TOP)/3_3_scan.odb

$(SLICE)/3_3_scan.odb: $(SLICE)/3_2_place.odb flow/scripts/scan_stitch.py
	$(OPENROAD_PYTHON) flow/scripts/scan_stitch.py --input $< --output $@ \
		--chains $(SLICE)/scan_chains.json --verilog $(SLICE)/3_3_scan.v > $(SLICE)/3_3_scan.log 2>&1 \
		|| (tail -5 $(SLICE)/3_3_scan.log; exit 1)
	tail -1 $(SLICE)/3_3_scan.log

$(TOP)/3_3_scan.odb: $(TOP)/3_2_place.odb $(SLICE)/3_3_scan.odb flow/scripts/scan_stitch.py
	$(OPENROAD_PYTHON) flow/scripts/scan_stitch.py --input $< --output $@ \
		--block-chains $(SLICE)/scan_chains.json \
		--chains $(TOP)/scan_chains.json --verilog $(TOP)/3_3_scan.v > $(TOP)/3_3_scan.log 2>&1 \
		|| (tail -5 $(TOP)/3_3_scan.log; exit 1)
	tail -1 $(TOP)/3_3_scan.log

# Scan flush
scan-flush: slice-flush top-flush

slice-flush: $(SLICE)/3_3_scan.odb
	python3 scripts/scan_flush.py --chains $(SLICE)/scan_chains.json --netlist $(SLICE_SCAN_NETLIST)

top-flush: $(TOP)/3_3_scan.odb
	python3 scripts/scan_flush.py --chains $(TOP)/scan_chains.json \
		--netlist $(TOP_SCAN_NETLIST) --netlist $(SLICE_SCAN_NETLIST)

# Reset check
reset-x:
	python3 scripts/reset_x_check.py --top stats_slice
	python3 scripts/reset_x_check.py --top stats_top

reset-x-netlist:
	python3 scripts/reset_x_check.py --top stats_slice --netlist $(SLICE_SCAN_NETLIST) \
		--work $(DFT)/reset_x/stats_slice_netlist
	python3 scripts/reset_x_check.py --top stats_top --netlist $(TOP_SCAN_NETLIST) \
		--netlist $(SLICE_SCAN_NETLIST) --work $(DFT)/reset_x/stats_top_netlist

# Bad inputs: each check must fail on its case with exit status 1, which
# means it ran and found the fault.
dft-cases: $(SLICE)/3_3_scan.odb
	python3 scripts/reset_x_check.py --top stats_slice --work $(DFT)/cases/reset_x \
		--patch tests/cases/reset_x_unreset_flop/stats_slice.patch; test $$? -eq 1
	mkdir -p $(DFT)/cases
	$(OPENROAD_PYTHON) tests/cases/scan_flush_broken/cut_chain.py $(SLICE)/3_3_scan.odb \
		$(SLICE)/scan_chains.json $(DFT)/cases/3_3_scan_cut.v > $(DFT)/cases/cut_chain.log 2>&1
	python3 scripts/scan_flush.py --chains $(SLICE)/scan_chains.json \
		--netlist $(DFT)/cases/3_3_scan_cut.v --work $(DFT)/cases/scan_flush; test $$? -eq 1
	@echo "dft-cases: both checks failed on their bad inputs, as they must"

# Tests on the routed netlists, which make signoff runs once both levels
# are built: scan shift through every chain, BIST through the TAP with and
# without a stuck bit in one macro of each type, the reset check, and the
# bad inputs of each. Run alone, they read the final files and build none.
NETLIST_TESTS = $(DFT)/netlist
SLICE_NETLIST = $(SLICE)/6_final.v
TOP_NETLIST = $(TOP)/6_final.v
NETLISTS = --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST)
BIST_SVF = $(HANDOFF)/stats_top/stats_top_bist.svf

# A stuck-at-1 bit (macro, bit, address) in one macro of each type
FAULT_fakeregfile_128x64 = u_slice2.u_hist.u_bank1_copy1.u_macro,63,127
FAULT_fakeram7_64x256 = u_slice1.u_zone_store.u_copy0.u_macro,200,40
FAULT_fakeram_256x64 = u_pd_left1.u_ram,5,9
FAULT_fakeram7_256x32 = u_pd_result.u_ram,31,255
BIST_RUNS = pass fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32
BIST_TESTS = $(addprefix netlist-bist-,$(BIST_RUNS))

.PHONY: netlist-tests netlist-inputs netlist-flush-slice netlist-flush-top netlist-reset-slice netlist-reset-top
.PHONY: netlist-cases $(BIST_TESTS)

netlist-tests: netlist-flush-slice netlist-flush-top $(BIST_TESTS) netlist-reset-slice netlist-reset-top \
	netlist-cases handoff-cases

# Under make signoff, the tests wait for both levels.
netlist-inputs: | $(if $(filter signoff,$(MAKECMDGOALS)),slice top)
	@for file in $(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE)/6_final.odb $(SLICE)/scan_chains.json $(TOP)/scan_chains.json; do \
		test -f $$file || { echo "$$file is missing, and make netlist-tests builds no database"; exit 1; }; \
	done
	mkdir -p $(NETLIST_TESTS)

# Scan flush, the top's with the slices' netlist under it
netlist-flush-slice: netlist-inputs
	python3 scripts/scan_flush.py --chains $(SLICE)/scan_chains.json --netlist $(SLICE_NETLIST) \
		--work $(NETLIST_TESTS)/flush_stats_slice > $(NETLIST_TESTS)/flush_stats_slice.txt 2>&1 \
		|| (cat $(NETLIST_TESTS)/flush_stats_slice.txt; exit 1)
	tail -n 1 $(NETLIST_TESTS)/flush_stats_slice.txt

netlist-flush-top: netlist-inputs
	python3 scripts/scan_flush.py --chains $(TOP)/scan_chains.json $(NETLISTS) \
		--work $(NETLIST_TESTS)/flush_stats_top > $(NETLIST_TESTS)/flush_stats_top.txt 2>&1 \
		|| (cat $(NETLIST_TESTS)/flush_stats_top.txt; exit 1)
	tail -n 1 $(NETLIST_TESTS)/flush_stats_top.txt

# BIST through the TAP at core speed. With a fault, the injected macro must
# be the only one that fails.
$(BIST_TESTS): netlist-bist-%: $(BIST_SVF) netlist-inputs
	python3 scripts/svf_replay.py --svf $(BIST_SVF) $(NETLISTS) $(if $(FAULT_$*),--fault $(FAULT_$*)) \
		--work $(NETLIST_TESTS)/bist_$* --report $(NETLIST_TESTS)/bist_$*.txt > /dev/null \
		|| (cat $(NETLIST_TESTS)/bist_$*.txt; exit 1)
	tail -n 1 $(NETLIST_TESTS)/bist_$*.txt

# Reset check
netlist-reset-slice: netlist-inputs
	python3 scripts/reset_x_check.py --top stats_slice --netlist $(SLICE_NETLIST) \
		--work $(NETLIST_TESTS)/reset_x_stats_slice > $(NETLIST_TESTS)/reset_x_stats_slice.txt 2>&1 \
		|| (cat $(NETLIST_TESTS)/reset_x_stats_slice.txt; exit 1)
	tail -n 1 $(NETLIST_TESTS)/reset_x_stats_slice.txt

netlist-reset-top: netlist-inputs
	python3 scripts/reset_x_check.py --top stats_top $(NETLISTS) \
		--work $(NETLIST_TESTS)/reset_x_stats_top > $(NETLIST_TESTS)/reset_x_stats_top.txt 2>&1 \
		|| (cat $(NETLIST_TESTS)/reset_x_stats_top.txt; exit 1)
	tail -n 1 $(NETLIST_TESTS)/reset_x_stats_top.txt

# Bad inputs of the flush and the reset check, on the routed slice and the
# RTL. Those of the BIST replay are in handoff-cases.
netlist-cases: netlist-inputs
	$(OPENROAD_PYTHON) tests/cases/scan_flush_broken/cut_chain.py $(SLICE)/6_final.odb \
		$(SLICE)/scan_chains.json $(NETLIST_TESTS)/6_final_cut.v > $(NETLIST_TESTS)/cut_chain.log 2>&1
	python3 scripts/scan_flush.py --chains $(SLICE)/scan_chains.json --netlist $(NETLIST_TESTS)/6_final_cut.v \
		--work $(NETLIST_TESTS)/cases/scan_flush > $(NETLIST_TESTS)/case_scan_flush.txt 2>&1; test $$? -eq 1
	python3 scripts/reset_x_check.py --top stats_slice --work $(NETLIST_TESTS)/cases/reset_x \
		--patch tests/cases/reset_x_unreset_flop/stats_slice.patch > $(NETLIST_TESTS)/case_reset_x.txt 2>&1; \
		test $$? -eq 1
	@echo "scan_flush_broken: $$(grep FAIL, $(NETLIST_TESTS)/case_scan_flush.txt)"
	@echo "reset_x_unreset_flop: $$(tail -n 1 $(NETLIST_TESTS)/case_reset_x.txt)"
