#!/bin/sh
# Generates, compiles and runs the model checks named on the command line, or
# all of them, and exits non-zero on any result other than the one expected.
# Settings: MODEL_WORK (output folder), MODEL_THREADS (default 4) and
# MODEL_TIME_LIMIT (seconds per run, default 300).

set -u
here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
only=" $* "
status=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message of the property that must fail.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3
  if [ "$only" != "  " ] && ! printf '%s' "$only" | grep -qF " $name "; then
    return
  fi
  source=$work/$name.m
  log=$work/$name.log
  cp "$here/$model" "$source" || { echo "FAIL $name: cannot copy $model"; status=1; return; }
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: $model has no constant $key"
      status=1
      return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
      --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL $name: model does not generate (see $work/$name.rumur.log)"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier does not compile (see $work/$name.cc.log)"
    status=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | awk '{print $1}')
  found=$(awk '/error trace for the error:/ {getline; getline; sub(/^[[:space:]]+/, ""); print; exit}' "$log")
  if [ -z "$found" ]; then
    found=$(grep -m 1 -iE 'deadlock|failed|error:' "$log" | sed 's/^[[:space:]]*//')
  fi

  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: stopped after $limit s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "pass $name: $states states in $seconds s"
    else
      echo "FAIL $name: $found"
      status=1
    fi
  else
    if [ "$code" -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expect"; then
      echo "pass $name: fails as it must ($found) after $states states"
    else
      echo "FAIL $name: expected \"$expect\", got \"${found:-no error}\""
      status=1
    fi
  fi
}

# MESSAGE MODEL
pages="M=8 LINES=1 FULL=1 WHOLE_PAGE=false"
lines="M=8 PAGES=1"
check message_pages dmr_message.m pass $pages
check message_lines dmr_message.m pass $lines

# MESSAGE MODEL, PLANTED FAULTS AND RULE VARIANTS
check fault_flush_eligible dmr_message.m "media receives older data after newer" $pages FAULT_FLUSH_ELIGIBLE=true
check fault_unfrozen dmr_message.m "media receives older data after newer" $pages FAULT_UNFROZEN=true
check fault_no_age_close dmr_message.m "lane compare disagrees with the true order" $pages FAULT_NO_AGE_CLOSE=true
check fault_hand_over_busy dmr_message.m "record for a slot the parser does not hold" $pages MATCH_ELIGIBLE=true FAULT_HAND_OVER_BUSY=true
check variant_match_eligible dmr_message.m "merge into an eligible slot by other than a resend of its last frame" $pages MATCH_ELIGIBLE=true
check variant_link_late dmr_message.m "media receives older data after newer" $pages LINK_LATE=true
check variant_reorder_wide dmr_message.m "deadlock" M=16 R=2 LINES=1 FULL=1 WHOLE_PAGE=false
check variant_no_settled_close dmr_message.m pass $pages FAULT_NO_SETTLED_CLOSE=true

# LANE PIPELINE MODEL
check lane_lines dmr_lane_pipe.m pass SLOTS=1
check lane_slots dmr_lane_pipe.m pass LINES=1

# LANE PIPELINE MODEL, PLANTED FAULTS
check fault_no_bypass dmr_lane_pipe.m "lane decision differs from the one-at-a-time rule" SLOTS=1 FAULT_NO_BYPASS=true
check fault_bypass_ignores_clear dmr_lane_pipe.m "lane decision differs from the one-at-a-time rule" SLOTS=1 FAULT_BYPASS_IGNORES_CLEAR=true
check fault_bypass_ignores_drop dmr_lane_pipe.m "lane decision differs from the one-at-a-time rule" SLOTS=1 FAULT_BYPASS_IGNORES_DROP=true
check fault_no_stall dmr_lane_pipe.m "page-buffer write overrun" SLOTS=1 FAULT_NO_STALL=true

exit $status
