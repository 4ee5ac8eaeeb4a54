#!/bin/bash
# Builds and runs the unit testbenches of the top's fabric side; the last line gives the totals.
# UNITS="control egress" runs only the benches named.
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
  if [ -n "${UNITS:-}" ] && [[ " $UNITS " != *" $name "* ]]; then
    return
  fi
  rm -rf "$dir" "$build/$name.log"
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
common="$rtl/fcoe_pkg.sv $rtl/clock_gate.sv $units/models/icg_model.sv $units/fabric_frames_pkg.sv"

run_unit fabric_rx fabric_rx_tb $common $rtl/crc32_words.sv $rtl/fabric_rx.sv $units/fabric_rx_tb.sv
run_unit control control_tb $common $rtl/pfc.sv $rtl/config_unit.sv $units/control_tb.sv
run_unit fabric_tx fabric_tx_tb $common $rtl/crc32_words.sv $rtl/fabric_tx.sv $units/fabric_tx_tb.sv
run_unit egress egress_tb $common $units/models/fakeram_256x128.sv $rtl/sram_256x128.sv \
  $rtl/bank_calendar.sv $rtl/bank_pair.sv $rtl/queue_manager.sv $rtl/enc_buffer.sv \
  $rtl/crc32_words.sv $rtl/fabric_tx.sv $units/egress_tb.sv

run_unit enc_buffer enc_buffer_tb $common $units/models/fakeram_256x128.sv $rtl/sram_256x128.sv \
  $rtl/bank_calendar.sv $rtl/bank_pair.sv $rtl/queue_manager.sv $rtl/enc_buffer.sv $units/enc_buffer_tb.sv

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
