#!/bin/bash
# ============================================================================
# run.sh  build and run the lane testbench under Verilator
# ============================================================================

# Runs ROUND_UNITS=1 and 2, then the memory BIST with a stuck bit planted in
# the 32x46 model. A failed RTL assertion stops its run. Exits non-zero if
# any run fails.

set -u
cd "$(dirname "$0")/../.."

BUILD=build/lane
SOURCES="rtl/common/ide_check_pkg.sv
         rtl/common/ide_aes_sbox.sv rtl/common/ide_aes_sbox_map.sv
         rtl/common/ide_aes_sbox_inverse.sv
         rtl/common/ide_aes_sbox_affine.sv rtl/common/ide_aes_mixcolumn.sv
         rtl/common/ide_clock_mux.sv rtl/common/ide_reset_sync.sv
         rtl/lane/ide_round_unit.sv rtl/lane/ide_keystream_engine.sv
         rtl/lane/ide_lane_slot_control.sv rtl/lane/ide_ghash_digit_step.sv
         rtl/lane/ide_ingress_ghash.sv rtl/lane/ide_egress_ghash.sv
         rtl/lane/ide_hash_readout.sv rtl/lane/ide_lane_key_registers.sv
         rtl/lane/ide_bank_clear.sv rtl/lane/ide_mbist.sv
         rtl/lane/ide_bank_128x128.sv rtl/lane/ide_bank_32x138.sv
         rtl/lane/ide_lane.sv
         tb/models/ide_bank_census_pkg.sv
         tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v
         tb/lane/tb_lane.sv"

status=0

run() {
  name=$1
  shift
  mkdir -p $BUILD/$name
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 2 \
         -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane \
         -Mdir $BUILD/$name -o tb_lane "$@" $SOURCES > $BUILD/$name/build.log 2>&1; then
    echo "FAIL $name: build, see $BUILD/$name/build.log"
    status=1
    return
  fi
  $BUILD/$name/tb_lane > $BUILD/$name/run.log 2>&1
  grep -E "PASS|FAIL|ERROR|%Error" $BUILD/$name/run.log
  if ! grep -q "^PASS" $BUILD/$name/run.log; then
    grep -q "^FAIL" $BUILD/$name/run.log || echo "FAIL $name: stopped, see $BUILD/$name/run.log"
    status=1
  fi
}

run round_units_1 -GROUND_UNITS=1
run round_units_2 -GROUND_UNITS=2
run mbist_stuck   -GROUND_UNITS=1 -DFAKEREGFILE_32X46_STUCK_BIT=5

exit $status
