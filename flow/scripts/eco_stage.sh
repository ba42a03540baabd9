#!/bin/sh
# Runs the ECO stage (eco.tcl, the command given after the results folder)
# in new sessions until one ends, at most five times. A session whose
# detailed router stops with DRT-1231 names that pin's net in
# 5_3_eco_reroute.txt and stops; the next session routes that net again.
# Each session's log is 5_3_eco_N.log, and 5_3_eco.log is the last one.
results=$1
shift
rm -f "$results/5_3_eco_reroute.txt"
for attempt in 1 2 3 4 5; do
  log=$results/5_3_eco_$attempt.log
  if "$@" > "$log" 2>&1; then
    cp "$log" "$results/5_3_eco.log"
    exit 0
  fi
  cp "$log" "$results/5_3_eco.log"
  if ! grep -q '^eco: reroute ' "$log"; then
    echo "eco stage: session $attempt failed, see $log" >&2
    exit 1
  fi
done
echo "eco stage: the detailed router stopped in five sessions" >&2
exit 1
