#!/bin/bash
set -uo pipefail
start=$PWD
cd "$(dirname "$0")/.."

from_start() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$start/$1" ;;
  esac
}

usage="usage: checks/four_state.sh [rtl|gates|all] [--netlist LEVEL=FILE]... [--swap FILE=REPLACEMENT]... [--seed N]"
levels="cribyn_dmr dmr_parser dmr_lane"
mode=all
seed=1
swaps=()
declare -A netlist
for level in $levels; do
  netlist[$level]=build/$level/synth/$level.v
done

while [ $# -gt 0 ]; do
  case $1 in
    rtl|gates|all) mode=$1; shift ;;
    --netlist)
      [[ " $levels " == *" ${2%%=*} "* ]] || { echo "$usage" >&2; exit 2; }
      netlist[${2%%=*}]=$(from_start "${2#*=}")
      shift 2
      ;;
    --swap) swaps+=("${2%%=*}=$(from_start "${2#*=}")"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

out=build/checks/four_state
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
failed=0

fail() {
  echo "FAIL  $*"
  failed=1
}

need() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || { fail "missing $file"; return 1; }
  done
}

# Runs the bench on one file list and judges the log: a pass needs a clean
# exit and the bench's own pass line.
run() {
  local name=$1
  shift
  local log=$out/$name.log
  local status
  timeout 1800 tools/hooks/simulate.sh --seed "$seed" "$@" "$out/$name.f" four_state_tb "$log"
  status=$?
  if [ $status -eq 0 ] && grep -q '^FOUR-STATE PASS$' "$log"; then
    echo "PASS  $name: $(grep '^checked ' "$log")"
    return
  fi
  if [ $status -eq 124 ]; then
    fail "$name: no end within 30 minutes; log $log"
  elif grep -q 'FOUR-STATE FAIL$' "$log"; then
    fail "$name: unknown control outputs; log $log"
  else
    fail "$name: no verdict (exit $status); log $log"
  fi
  grep '^ERROR' "$log" | awk '!seen[$0]++' | head -n 12 | sed 's/^/      /'
  grep '^checked ' "$log" | sed 's/^/      /'
  grep '^unknown in ' "$log" | head -n 12 | sed 's/^/      /'
}

# RTL
if [ "$mode" != gates ]; then
  rtl=(rtl/dmr_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dmr_pkg.sv$') tb/models/*.sv)
  for swap in "${swaps[@]}"; do
    original=${swap%%=*}
    replacement=${swap#*=}
    if [[ " ${rtl[*]} " != *" $original "* ]]; then
      fail "--swap: $original is not among the RTL files"
      continue
    fi
    for index in "${!rtl[@]}"; do
      [ "${rtl[$index]}" = "$original" ] && rtl[$index]=$replacement
    done
  done
  if need "${rtl[@]}" checks/four_state_tb.sv tools/hooks/simulate.sh; then
    printf '%s\n' "${rtl[@]}" checks/four_state_tb.sv > "$out/rtl.f"
    run rtl
  fi
fi

# NETLISTS
# The kit models only the RVT cells, so the LVT and SLVT models are made from
# them by renaming, into the build folder.
if [ "$mode" != rtl ]; then
  cells=()
  kit=("$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
  need "${kit[@]}" || kit=()
  for file in "${kit[@]}"; do
    cells+=("$file")
    for vt in L SL; do
      copy=$out/cells/$(basename "$file" .v)_$vt.v
      mkdir -p "$out/cells"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
      cells+=("$copy")
    done
  done
  netlists=()
  for level in $levels; do
    netlists+=("${netlist[$level]}")
  done
  if [ ${#cells[@]} -gt 0 ] && need "${netlists[@]}" rtl/dmr_pkg.sv tb/models/*.sv checks/four_state_tb.sv tools/hooks/simulate.sh; then
    printf '%s\n' rtl/dmr_pkg.sv "${cells[@]}" tb/models/*.sv "${netlists[@]}" checks/four_state_tb.sv > "$out/gates.f"
    echo "gates on ${netlists[*]}"
    run gates --gates
  fi
fi

echo "four_state: $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
