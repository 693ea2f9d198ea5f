#!/bin/bash
# Runs each CI step, logs it under build/ci/ and prints one summary line.
# A step fails CI unless its name stands as a key in signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
open=0

pending_has() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local name=$1
  local limit=$2
  shift 2
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if timeout "$limit" "$@" >"$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s) $(grep -h '^SIGNOFF' "$log" | cut -c1-60)"
    passed=$((passed + 1))
  elif pending_has "$name"; then
    echo "OPEN  $name ($((SECONDS - start)) s), listed in signoff/pending; log $log"
    open=$((open + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s); last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# SIGN-OFF GROUPS ON THE SOURCES
# Coverage and mutants run once, at the top, whose bench holds every module.
step signoff-cribyn_dmr 3000 signoff run signoff/cribyn_dmr.toml --only "$(cat signoff/ci_checks),coverage,mutants" --out build/signoff/ci-cribyn_dmr
for level in dmr_parser dmr_lane; do
  step "signoff-$level" 1800 signoff run "signoff/$level.toml" --only "$(cat signoff/ci_checks)" --out "build/signoff/ci-$level"
done

# BENCH RUNS OUTSIDE THE SIGN-OFF LIST
# The locked limits allow twelve bench runs, so the egress-rate runs are
# checked here.
for run in mixes bunched pages bursts; do
  step "bench-$run" 900 make bench BENCH_TEST=$run
done

# SYNTHESIS AND THE LANE THROUGH GLOBAL PLACEMENT
step synth 1800 make synth
step place-dmr_lane 2400 make gpl-dmr_lane
step equiv-place-dmr_lane 2700 make equiv-place-dmr_lane
step equiv-dmr_lane 1800 make equiv-dmr_lane

# CONSTRAINTS AND TAPS BEFORE ROUTING
step early-dmr_lane 1200 signoff run signoff/dmr_lane.toml --early build/dmr_lane/place/dmr_lane.def --out build/signoff/early-dmr_lane
step early-dmr_parser 1200 signoff run signoff/dmr_parser.toml --early build/dmr_parser/synth/dmr_parser.v --out build/signoff/early-dmr_parser
step early-cribyn_dmr 1200 signoff run signoff/cribyn_dmr.toml --early build/cribyn_dmr/synth/cribyn_dmr.v --out build/signoff/early-cribyn_dmr

# FLOORPLAN AND SCAN TARGETS
step floorplan-dmr_lane 600 make check-floorplan-dmr_lane

echo "ci: $open of the own steps open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
