# Test hand-off: the TAP sequence that runs memory BIST and the flat scan
# chain definitions, included by the Makefile

SLICE ?= build/stats_slice
TOP ?= build/stats_top
HANDOFF ?= build/handoff
SLICE_SCAN_NETLIST ?= $(SLICE)/3_3_scan.v
TOP_SCAN_NETLIST ?= $(TOP)/3_3_scan.v

.PHONY: handoff handoff-svf handoff-replay handoff-replay-netlist handoff-chains handoff-cases

handoff: handoff-svf handoff-replay handoff-replay-netlist handoff-chains

# The BIST sequence, replayed into the RTL through the TAP pins
handoff-svf: $(HANDOFF)/stats_top_bist.svf

$(HANDOFF)/stats_top_bist.svf: scripts/svf_bist.py scripts/svf_replay.py tb/bench_pkg.sv
	python3 scripts/svf_bist.py --out $@

handoff-replay: $(HANDOFF)/stats_top_bist.svf
	python3 scripts/svf_replay.py --svf $< --work $(HANDOFF)/svf_replay --report $(HANDOFF)/stats_top_bist_replay.txt

# The same on the stitched netlists, or on the routed ones with
# SLICE_SCAN_NETLIST and TOP_SCAN_NETLIST pointed at 6_final.v
handoff-replay-netlist: $(HANDOFF)/stats_top_bist.svf
	python3 scripts/svf_replay.py --svf $< --netlist $(TOP_SCAN_NETLIST) --netlist $(SLICE_SCAN_NETLIST) \
		--work $(HANDOFF)/svf_replay_netlist --report $(HANDOFF)/stats_top_bist_replay_netlist.txt

# Flat chains of the top, from both levels' stitch records
handoff-chains:
	python3 scripts/chain_definitions.py --chains $(TOP)/scan_chains.json --block-chains $(SLICE)/scan_chains.json \
		--out $(HANDOFF)/stats_top_scan_chains

# Bad inputs: each must fail with status 1, which means that the script ran
# and found the fault. The good synthetic chains must pass.
HANDOFF_WORK = $(HANDOFF)/cases
CHAIN_CASES = tests/cases/chain_definitions

handoff-cases: $(HANDOFF)/stats_top_bist.svf
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/svf_replay.py --svf tests/cases/handoff_bad_svf/stats_top_bist_flipped.svf \
		--work $(HANDOFF_WORK)/svf_flipped > /dev/null; test $$? -eq 1
	python3 scripts/svf_replay.py --svf $< --stuck 3,26,9 --work $(HANDOFF_WORK)/svf_stuck > /dev/null; test $$? -eq 1
	python3 scripts/chain_definitions.py --chains $(CHAIN_CASES)/stats_top_chains.json \
		--block-chains $(CHAIN_CASES)/stats_slice_chains.json --out $(HANDOFF_WORK)/chains
	python3 scripts/chain_definitions.py --chains $(CHAIN_CASES)/stats_top_chains.json \
		--block-chains $(CHAIN_CASES)/stats_slice_short_chains.json --out $(HANDOFF_WORK)/chains_short \
		2> $(HANDOFF_WORK)/chains_short.txt; test $$? -eq 1
	@echo "svf_flipped: $$(tail -n 1 $(HANDOFF_WORK)/svf_flipped/report.txt)"
	@echo "svf_stuck: $$(tail -n 1 $(HANDOFF_WORK)/svf_stuck/report.txt)"
	@echo "chains_short: $$(tail -n 1 $(HANDOFF_WORK)/chains_short.txt)"
