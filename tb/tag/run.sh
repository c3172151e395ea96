#!/bin/bash
# ============================================================================
# run.sh  build and run the tag combiner testbench under Verilator
# ============================================================================

# Runs the mixed plan on several seeds, the sustained plan of 48-flit epochs
# with even and with skewed routing, and the storm of short epochs. Closes
# may be lost where short bad epochs follow each other, so only the sustained
# plans count a lost close as an error. Exits non-zero if any run fails.

set -u
cd "$(dirname "$0")/../.."

BUILD=build/tag
SOURCES="rtl/common/ide_check_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/common/ide_clock_gate.sv rtl/common/ide_reset_sync.sv
         rtl/top/ide_register_gate.sv rtl/top/ide_column_register.sv rtl/top/ide_gf_mult.sv
         rtl/top/ide_gf_square.sv rtl/top/ide_tag_aad.sv
         rtl/top/ide_tag_engine.sv rtl/top/ide_tag_unit_ingress.sv
         rtl/top/ide_tag_unit_egress.sv rtl/top/ide_tag_combiner.sv
         tb/tag/ide_tag_combiner_tb.sv"

status=0
mkdir -p $BUILD

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module ide_tag_combiner_tb -Mdir $BUILD/obj -o tag_tb $SOURCES > $BUILD/build.log 2>&1; then
  echo "FAIL build, see $BUILD/build.log"
  exit 1
fi

run() {
  name=$1
  plan=$2
  seed=$3
  shift 3
  if ! python3 tb/tag/tag_vectors.py --plan $plan --seed $seed --out $BUILD/$name > $BUILD/$name.vectors.log; then
    echo "FAIL $name: vectors, see $BUILD/$name.vectors.log"
    status=1
    return
  fi
  $BUILD/obj/tag_tb +vectors=$BUILD/$name "$@" > $BUILD/$name.log 2>&1
  if grep -q "^PASS" $BUILD/$name.log; then
    echo "PASS $name: $(grep longest $BUILD/$name.log)"
  else
    echo "FAIL $name, see $BUILD/$name.log"
    status=1
  fi
}

for seed in 1 2 3 4 5 6 7 8; do
  run mixed_$seed mixed $seed +allow_drops
done
run sustained sustained 1
run skewed skewed 1
run storm storm 1 +allow_drops

exit $status
