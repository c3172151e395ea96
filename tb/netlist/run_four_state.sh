#!/bin/bash
# ============================================================================
# run_four_state.sh  four-state simulation of the whole block's netlists
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
source tb/netlist/common.sh

FAULT=${1:-}
TOP_NETLIST=${TOP_NETLIST:-build/surigao_ide/1_synth.v}
LANE_NETLIST=${LANE_NETLIST:-build/ide_lane/1_synth.v}

BUILD=build/sim/four_state${FAULT:+_$FAULT}
rm -rf "$BUILD"
mkdir -p "$BUILD"

need_file "$TOP_NETLIST" FOUR-STATE
need_file "$LANE_NETLIST" FOUR-STATE
map_flavours "$TOP_NETLIST" "$BUILD/top.v"
map_flavours "$LANE_NETLIST" "$BUILD/lane.v"

# Planted fault. mgmt_rst_n is never asserted, and the run must then fail.
plusargs=()
if [ "$FAULT" = no_mgmt_reset ]; then
  plusargs=(+skip_mgmt_reset)
fi

start=$SECONDS
mapfile -t models < <(kit_models)
icarus_build four_state_tb "$BUILD" tb/netlist/four_state_tb.sv "$BUILD/top.v" "$BUILD/lane.v" \
  tb/models/ide_bank_census_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v "${models[@]}" \
  || { echo "FOUR-STATE FAIL"; exit 1; }
built=$SECONDS
vvp -n "$BUILD/sim.vvp" "${plusargs[@]}" > "$BUILD/run.log" 2>&1

grep -E "^(ERROR|NOTE)" "$BUILD/run.log" | head -n 20
echo "icarus: build $((built - start)) s, run $((SECONDS - built)) s"
grep "^FOUR-STATE" "$BUILD/run.log" | tail -n 1
if bench_passed "$BUILD/run.log" FOUR-STATE; then
  echo "four-state: PASS"
else
  echo "four-state: FAIL, see $BUILD/run.log"
  exit 1
fi
