#!/bin/sh
# Runs the ECO stage (eco.tcl, the command given after the results folder)
# in new sessions until one ends, at most five times. A session whose
# detailed router stops with DRT-1231 names that pin's net in
# 5_3_eco_reroute.txt and stops; the next session routes that net again.
# Each session's log is 5_3_eco_N.log, and 5_3_eco.log is the last one.
#
# A round whose rerouting leaves an endpoint under the hold target (the
# log's "endpoints under ... after routing") is followed by another round
# on its database, at most three rounds, each appending to the stage's
# hold-cell list. What the third round leaves is sign-off's to judge.
results=$1
shift
session=0
for round in 1 2 3; do
  rm -f "$results/5_3_eco_reroute.txt"
  if [ "$round" -gt 1 ]; then
    cp "$results/5_3_eco.odb" "$results/5_3_eco_round$round.odb"
    cp "$results/5_3_eco_hold_cells.txt" "$results/5_3_eco_hold_cells_round$round.txt"
  fi
  done_round=0
  for attempt in 1 2 3 4 5; do
    session=$((session + 1))
    log=$results/5_3_eco_$session.log
    if [ "$round" -gt 1 ]; then
      cp "$results/5_3_eco_hold_cells_round$round.txt" "$results/5_3_eco_hold_cells.txt"
      ECO_INPUT=5_3_eco_round$round.odb HOLD_CELLS_APPEND=1 "$@" > "$log" 2>&1
    else
      "$@" > "$log" 2>&1
    fi
    status=$?
    cp "$log" "$results/5_3_eco.log"
    if [ "$status" -eq 0 ]; then
      done_round=1
      break
    fi
    if ! grep -q '^eco: reroute ' "$log"; then
      echo "eco stage: session $session failed, see $log" >&2
      exit 1
    fi
  done
  if [ "$done_round" -eq 0 ]; then
    echo "eco stage: the detailed router stopped in five sessions of round $round" >&2
    exit 1
  fi
  if ! grep -q '^eco: [1-9][0-9]* endpoints under .* after routing' "$log"; then
    exit 0
  fi
done
echo "eco stage: endpoints still under the hold target after three rounds, left to sign-off (see $results/5_3_eco.log)"
