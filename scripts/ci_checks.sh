#!/usr/bin/env bash
# The checks that CI runs at every landing (make ci): the testbench and its
# mutants, the slice through detailed placement with the flow's own checks,
# the floorplan and scan targets, and the early sign-off of both levels
set -euo pipefail

# The bench and the top's synthesis run beside the slice flow, which takes
# four threads; the flow's checks then run beside the early sign-off.
mkdir -p build/ci
make memory-views
echo "ci: bench, coverage and mutants"
signoff run signoff/stats_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_stats_top_bench -j 4 \
  > build/ci/bench.log 2>&1 &
bench=$!

echo "ci: top synthesis"
make top-synth > build/ci/top_synth.log 2>&1 &
top_synth=$!

echo "ci: slice through detailed placement and its spare cells"
make slice-place

if ! wait "$top_synth"; then
  tail -n 20 build/ci/top_synth.log
  echo "ci: top synthesis failed" >&2
  exit 1
fi

echo "ci: early sign-off of both levels"
make early > build/ci/early.log 2>&1 &
early=$!

echo "ci: flow checks against deliberately bad inputs"
make check-flow-cases

echo "ci: hold-cell, power-split and repeat checks against deliberately bad inputs"
make check-hold-cases check-power-cases check-repeat-cases

echo "ci: scan chain definitions of the hand-off against synthetic chains and bad constraints"
make chain-cases

echo "ci: proof behind the at-speed scan exception"
make check-scan-select

echo "ci: floorplan and scan targets"
make check-floorplan-slice

status=0
wait "$early" || status=$?
grep -h "^SIGNOFF" build/ci/early.log || true
if [ "$status" -ne 0 ]; then
  tail -n 30 build/ci/early.log
  echo "ci: early sign-off failed" >&2
  exit "$status"
fi

status=0
wait "$bench" || status=$?
tail -n 5 build/ci/bench.log
if [ "$status" -ne 0 ]; then
  echo "ci: bench, coverage or mutants failed" >&2
  exit "$status"
fi
echo "ci: passed"
