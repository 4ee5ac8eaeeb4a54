#!/bin/bash
# Builds and runs the unit testbenches in Verilator; the last line gives the totals.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/units}
mkdir -p "$build"
passed=0
failed=0

run_unit() {
  local name=$1
  local top=$2
  shift 2
  local dir=$build/$name
  rm -rf "$dir"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -j 4 --Mdir "$dir" --top-module "$top" -o sim "$@" >"$build/$name.build.log" 2>&1 \
     && "$dir/sim" >"$build/$name.log" 2>&1 \
     && grep -qx "UNIT PASS" "$build/$name.log" \
     && ! grep -q "UNIT FAIL\|%Error\|%Warning\|Assertion failed" "$build/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $build/$name.log)"
    failed=$((failed + 1))
  fi
}

rtl=$root/rtl
units=$root/tests/units

# PRIMITIVES
for words in 4 8; do
  for latency in 2 3; do
    run_unit crc32_words_w${words}_l${latency} crc32_words_tb -GWORDS=$words -GLATENCY=$latency \
      $rtl/fcoe_pkg.sv $rtl/crc32_words.sv $units/crc32_words_tb.sv
  done
done

for depth in 4 6 8 12; do
  run_unit cdc_fifo_d${depth}_rx cdc_fifo_tb -GDEPTH=$depth -GWR_PS=2353 -GRD_PS=889 \
    $rtl/fcoe_pkg.sv $units/models/sync_cell_model.sv $rtl/clock_gate.sv $units/models/icg_model.sv \
    $rtl/cdc_fifo.sv $units/cdc_fifo_tb.sv
  run_unit cdc_fifo_d${depth}_tx cdc_fifo_tb -GDEPTH=$depth -GWR_PS=889 -GRD_PS=2353 \
    $rtl/fcoe_pkg.sv $units/models/sync_cell_model.sv $rtl/clock_gate.sv $units/models/icg_model.sv \
    $rtl/cdc_fifo.sv $units/cdc_fifo_tb.sv
done

run_unit cdc_count_fc cdc_count_tb -GSRC_PS=2353 -GDST_PS=2347 \
  $rtl/fcoe_pkg.sv $units/models/sync_cell_model.sv $rtl/cdc_count.sv $units/cdc_count_tb.sv
run_unit cdc_count_core cdc_count_tb -GSRC_PS=889 -GDST_PS=2353 \
  $rtl/fcoe_pkg.sv $units/models/sync_cell_model.sv $rtl/cdc_count.sv $units/cdc_count_tb.sv

# RECEIVE FRONT END
front="$rtl/fcoe_pkg.sv $units/models/sync_cell_model.sv $rtl/clock_gate.sv $units/models/icg_model.sv \
  $rtl/crc32_words.sv $rtl/cdc_fifo.sv $rtl/rx_delineate.sv $rtl/rx_crc.sv $rtl/rx_fifo.sv $rtl/rx_front.sv"
for test in 0 1 2; do
  for depth in 4 8 12; do
    run_unit rx_front_d${depth}_t${test} rx_front_tb -GDEPTH=$depth -GTEST=$test $front $units/rx_front_tb.sv
  done
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
