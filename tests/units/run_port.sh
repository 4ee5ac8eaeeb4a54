#!/bin/bash
# Builds and runs the port partition's unit testbenches in Verilator; the last line gives the totals.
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

# Runs a built testbench again with another seed for the synchronizer model
rerun_unit() {
  local name=$1
  local seed=$2
  if "$build/$name/sim" +verilator+seed+$seed >"$build/$name.seed$seed.log" 2>&1 \
     && grep -qx "UNIT PASS" "$build/$name.seed$seed.log" \
     && ! grep -q "UNIT FAIL\|%Error\|%Warning\|Assertion failed" "$build/$name.seed$seed.log"; then
    echo "PASS $name seed $seed"
    passed=$((passed + 1))
  else
    echo "FAIL $name seed $seed (see $build/$name.seed$seed.log)"
    failed=$((failed + 1))
  fi
}

rtl=$root/rtl
units=$root/tests/units
common="$rtl/fcoe_pkg.sv $rtl/clock_gate.sv $units/models/icg_model.sv $rtl/crc32_words.sv"

# ENCAPSULATION
run_unit encap encap_tb $common $rtl/encap.sv $rtl/fcs_gen.sv $units/encap_tb.sv

# TRANSMIT PATH
run_unit decap decap_tb $common $units/models/sync_cell_model.sv $rtl/cdc_fifo.sv $rtl/cdc_count.sv \
  $rtl/fcs_check.sv $rtl/decap.sv $rtl/tx_fifo.sv $rtl/tx_framer.sv $units/decap_tb.sv
for seed in 2 3 4; do
  rerun_unit decap $seed
done

# REGISTERS
run_unit port_regs port_regs_tb $rtl/fcoe_pkg.sv $rtl/clock_gate.sv $units/models/icg_model.sv \
  $rtl/port_regs.sv $units/port_regs_tb.sv

# WHOLE PARTITION
run_unit fc_port fc_port_tb $rtl/fcoe_pkg.sv $units/models/sync_cell_model.sv $rtl/clock_gate.sv \
  $units/models/icg_model.sv $rtl/clock_mux.sv $rtl/reset_sync.sv $rtl/crc32_words.sv $rtl/cdc_fifo.sv \
  $rtl/cdc_count.sv $rtl/rx_delineate.sv $rtl/rx_crc.sv $rtl/rx_fifo.sv $rtl/rx_front.sv \
  $rtl/encap.sv $rtl/fcs_gen.sv $rtl/fcs_check.sv $rtl/decap.sv $rtl/tx_fifo.sv $rtl/tx_framer.sv \
  $rtl/credit_ctrl.sv $rtl/port_regs.sv $rtl/fc_port.sv $units/fc_port_tb.sv
for seed in 2 3 4 5 6; do
  rerun_unit fc_port $seed
done
run_unit fc_port_reset fc_port_reset_tb $rtl/fcoe_pkg.sv $rtl/sync_cell.sv $rtl/clock_gate.sv \
  $units/models/icg_model.sv $rtl/clock_mux.sv $rtl/reset_sync.sv $rtl/crc32_words.sv $rtl/cdc_fifo.sv \
  $rtl/cdc_count.sv $rtl/rx_delineate.sv $rtl/rx_crc.sv $rtl/rx_fifo.sv $rtl/rx_front.sv \
  $rtl/encap.sv $rtl/fcs_gen.sv $rtl/fcs_check.sv $rtl/decap.sv $rtl/tx_fifo.sv $rtl/tx_framer.sv \
  $rtl/credit_ctrl.sv $rtl/port_regs.sv $rtl/fc_port.sv $units/fc_port_reset_tb.sv

# TRANSMIT CREDIT AT LINK START
run_unit fc_port_credit fc_port_credit_tb $rtl/fcoe_pkg.sv $units/models/sync_cell_model.sv $rtl/clock_gate.sv \
  $units/models/icg_model.sv $rtl/clock_mux.sv $rtl/reset_sync.sv $rtl/crc32_words.sv $rtl/cdc_fifo.sv \
  $rtl/cdc_count.sv $rtl/rx_delineate.sv $rtl/rx_crc.sv $rtl/rx_fifo.sv $rtl/rx_front.sv \
  $rtl/encap.sv $rtl/fcs_gen.sv $rtl/fcs_check.sv $rtl/decap.sv $rtl/tx_fifo.sv $rtl/tx_framer.sv \
  $rtl/credit_ctrl.sv $rtl/port_regs.sv $rtl/fc_port.sv $units/fc_port_credit_tb.sv
for seed in 2 3 4; do
  rerun_unit fc_port_credit $seed
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
