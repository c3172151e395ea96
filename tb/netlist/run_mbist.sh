#!/bin/bash
# ============================================================================
# run_mbist.sh  memory BIST simulation of the lane netlist
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
source tb/netlist/common.sh

FAULT=${1:-}
LANE_NETLIST=${LANE_NETLIST:-build/ide_lane/1_synth.v}
STUCK_MACRO=${STUCK_MACRO:-u_pair_b.g_macro[1].u_macro}
STUCK_BIT=${STUCK_BIT:-37}

BUILD=build/sim/mbist${FAULT:+_$FAULT}
rm -rf "$BUILD"
mkdir -p "$BUILD"

need_file "$LANE_NETLIST" MBIST
map_flavours "$LANE_NETLIST" "$BUILD/lane.v"

# Planted fault. One bit of one macro reads as 0, and the run must then fail.
plusargs=()
if [ "$FAULT" = stuck ]; then
  memories=(tb/netlist/fakeregfile_128x64_stuck.v tb/netlist/fakeregfile_32x46_stuck.v)
  plusargs=(+stuck_macro="$STUCK_MACRO" +stuck_bit=$STUCK_BIT +stuck_value=0)
else
  memories=(tb/models/ide_bank_census_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v)
fi

start=$SECONDS
mapfile -t models < <(kit_models)
icarus_build mbist_lane_tb "$BUILD" tb/netlist/mbist_lane_tb.sv "$BUILD/lane.v" "${memories[@]}" "${models[@]}" \
  || { echo "MBIST FAIL"; exit 1; }
built=$SECONDS
vvp -n "$BUILD/sim.vvp" "${plusargs[@]}" > "$BUILD/run.log" 2>&1

# A planted fault that lands in no macro, or in more than one, proves nothing
if [ "$FAULT" = stuck ] && [ "$(grep -c "^NOTE bit" "$BUILD/run.log")" != 1 ]; then
  echo "stuck bit planted in $(grep -c "^NOTE bit" "$BUILD/run.log") macros, expected 1"
  echo "mbist: FAIL"
  exit 1
fi

grep -E "^(ERROR|NOTE)|mbist_done after|bank_ready" "$BUILD/run.log" | head -n 20
echo "icarus: build $((built - start)) s, run $((SECONDS - built)) s"
grep "^MBIST" "$BUILD/run.log" | tail -n 1
if bench_passed "$BUILD/run.log" MBIST; then
  echo "mbist: PASS"
else
  echo "mbist: FAIL, see $BUILD/run.log"
  exit 1
fi
