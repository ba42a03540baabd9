# Scan stitching, scan flush and the reset check, included by the Makefile

SLICE ?= build/stats_slice
TOP ?= build/stats_top
THREADS ?= 4
DFT = build/dft
OPENROAD_PYTHON = openroad -python -no_init -exit -threads $(THREADS)

# Netlists for the flush and the netlist reset check. They default to the
# stitched placement and are pointed at the routed netlists for sign-off.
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
