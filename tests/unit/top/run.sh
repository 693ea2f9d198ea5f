#!/bin/sh
# Builds and runs the top unit testbench with stub partitions; exits 1 on any failure.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/top
OUT=$ROOT/build/unit/top
RTL=$ROOT/rtl
mkdir -p "$OUT"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -o tb_top --Mdir "$OUT/obj" \
  $RTL/dmr_pkg.sv $HERE/stub_pkg.sv $HERE/stub_parser.sv $HERE/stub_lane.sv $RTL/cribyn_dmr.sv \
  $RTL/dmr_top_drain.sv $RTL/dmr_top_egress.sv $RTL/dmr_top_response.sv $RTL/dmr_top_count.sv $RTL/dmr_top_counters.sv \
  $RTL/dmr_top_csr.sv $RTL/dmr_top_ahb.sv $RTL/dmr_reset_sync.sv $RTL/dmr_sync2.sv $RTL/dmr_clock_gate.sv $ROOT/tb/models/ICGx1_ASAP7_75t_R.sv \
  $HERE/tb_top.sv > "$OUT/build.log" 2>&1
status=0
for seed in 1 2 3 4 5 6 7 8; do
  "$OUT/obj/tb_top" +verilator+seed+$seed +verilator+rand+reset+2 > "$OUT/seed$seed.log" 2>&1 || status=1
  grep -q '^PASS$' "$OUT/seed$seed.log" || status=1
  echo "seed $seed: $(grep '^RESULT' "$OUT/seed$seed.log")"
done
exit $status
