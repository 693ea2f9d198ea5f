#!/bin/bash
# Rebuilds every level from the committed sources, runs the full sign-off at
# every level and the project's own checks, and prints one line a step.
# Outside CI: about two hours. A failing step does not stop the later ones.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff-all
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s) $(grep -h '^SIGNOFF' "$log" | cut -c1-70)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s); last lines of $log:"
    tail -n 8 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

final_netlist() {
  echo "build/$1/flow/results/asap7/$1/base/6_final.v"
}

# BUILD
step synth make synth
for level in dmr_lane dmr_parser; do
  step "final-$level" make "handoff-$level"
done
step top-place make top-place
step top-grt make top-grt
step top-route make top-route
step top-eco make top-eco
step top-final make top-final
step top-handoff make top-handoff
step top-b0-place make top-b0-floorplan top-b0-place
step top-b0-final make top-b0-grt top-b0-route top-b0-eco top-b0-final
step top-b0-handoff make top-b0-handoff
step top-defs make top-defs

# SIGN-OFF, ONE WHOLE RUN AT A TIME
# Each run keeps its default folder, build/signoff/LEVEL, where the top's
# run reads the partitions' verdicts and power. The partition files that a
# top's run reads are hashed just before it, for the pin comparison.
for level in dmr_lane dmr_parser; do
  step "signoff-$level" signoff run "signoff/$level.toml"
done
step signoff-views-cribyn_dmr make top-signoff-views
step signoff-cribyn_dmr signoff run signoff/cribyn_dmr.toml
step signoff-views-cribyn_dmr-b0 make top-b0-signoff-views
step signoff-cribyn_dmr-b0 signoff run signoff/cribyn_dmr-b0.toml

# OWN CHECKS
for run in mixes bunched pages bursts; do
  step "bench-$run" make bench BENCH_TEST=$run
done
step scan-dmr_lane python3 checks/scan_shift.py dmr_lane "$(final_netlist dmr_lane)"
step scan-dmr_parser python3 checks/scan_shift.py dmr_parser "$(final_netlist dmr_parser)"
step scan-cribyn_dmr python3 checks/scan_shift.py cribyn_dmr build/cribyn_dmr/results/asap7/cribyn_dmr/base/6_final.v \
  "$(final_netlist dmr_lane)" "$(final_netlist dmr_parser)"
step scan-cribyn_dmr-b0 python3 checks/scan_shift.py --out build/checks/scan_shift/cribyn_dmr-b0 cribyn_dmr build/cribyn_dmr-b0/results/asap7/cribyn_dmr-b0/base/6_final.v \
  "$(final_netlist dmr_lane)" "$(final_netlist dmr_parser)"
step four-state checks/four_state.sh all
step vt-share make vt-share
step floorplan-dmr_lane make check-floorplan-dmr_lane
for level in dmr_lane dmr_parser; do
  step "routed-floorplan-$level" make "check-routed-$level"
done
step top-pins make top-pins
step top-floorplan make check-top-floorplan
step top-ir make check-top-ir
step top-ir-b0 make check-top-ir TOP_IR_DEF=build/cribyn_dmr-b0/final/cribyn_dmr.def
step cell-ir make check-cell-ir
step cell-ir-b0 make check-cell-ir CELL_IR_DIR=build/signoff/cribyn_dmr-b0/ir
step flat-timing make flat-timing
step flat-timing-b0 make flat-timing-b0
step top-record-bus make top-record-report
step top-record-bus-b0 make top-b0-record-report

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
