#!/bin/bash
# ============================================================================
# run_scan.sh  scan shift simulation of the lane or the block
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
source tb/netlist/common.sh

LEVEL=${1:-lane}
VARIANT=${2:-}

LANE_STITCHED=${LANE_STITCHED:-build/ide_lane/5_1_stitch.v}
LANE_CHAINS=${LANE_CHAINS:-build/ide_lane/chains.tsv}
TOP_NETLIST=${TOP_NETLIST:-build/surigao_ide/1_synth.v}
TOP_CHAINS=${TOP_CHAINS:-build/surigao_ide/chains.tsv}

BUILD=build/sim/scan_$LEVEL${VARIANT:+_$VARIANT}
rm -rf "$BUILD"
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Netlists and chain table
# ----------------------------------------------------------------------------

need_file "$LANE_STITCHED" SCAN
need_file "$LANE_CHAINS" SCAN
map_flavours "$LANE_STITCHED" "$BUILD/lane.v"

if [ "$LEVEL" = top ]; then
  need_file "$TOP_NETLIST" SCAN
  map_flavours "$TOP_NETLIST" "$BUILD/top.v"
  top_chains=()
  if [ -e "$TOP_CHAINS" ]; then
    top_chains=(--top-chains "$TOP_CHAINS")
  fi
  python3 tb/netlist/chains.py --lane-netlist "$LANE_STITCHED" --lane-chains "$LANE_CHAINS" \
    --top-netlist "$TOP_NETLIST" "${top_chains[@]}" --table "$BUILD/chains.hex" || { echo "SCAN FAIL"; exit 1; }
  sources=("$BUILD/top.v" "$BUILD/lane.v" tb/models/ide_bank_census_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v)
  bench=scan_top_tb
else
  python3 tb/netlist/chains.py --lane-netlist "$LANE_STITCHED" --lane-chains "$LANE_CHAINS" \
    --table "$BUILD/chains.hex" --positions "$BUILD/positions.svh" || { echo "SCAN FAIL"; exit 1; }
  sources=("$BUILD/lane.v" tb/models/ide_bank_census_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v)
  bench=scan_lane_tb
fi

# Planted fault. The flop in the middle of the lane's chain 5 (cut) or of
# the top's chain 140 (cut_top) loses its scan input, and the run must then
# fail.
case "$VARIANT" in
  cut)     cut_chain=5;   cut_table=$LANE_CHAINS; cut_netlist=$BUILD/lane.v ;;
  cut_top) cut_chain=140; cut_table=$TOP_CHAINS;  cut_netlist=$BUILD/top.v ;;
  *)       cut_chain= ;;
esac
if [ -n "$cut_chain" ]; then
  victim=$(awk -v chain="$cut_chain" '
    /^#/ || NF == 0 { next }
    $1 !~ /^[0-9]/ { for (i = 1; i <= NF; i++) column[tolower($i)] = i; next }
    !("chain" in column) { column["chain"] = 1; column["position"] = 2; column["instance"] = 3 }
    $column["chain"] == chain { rows[$column["position"]] = $column["instance"]; count++ }
    END { print rows[int(count / 2)] }' "$cut_table" | tr -d '\\')
  echo "cut: chain $cut_chain at $victim"
  VICTIM=$victim awk '
    $1 ~ /^SDFH/ { name = $2; gsub(/\\/, "", name); if (name == ENVIRON["VICTIM"]) cut = 1 }
    cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 0; done = 1 }
    { print }
    END { if (!done) exit 1 }' "$cut_netlist" > "$cut_netlist.cut" || { echo "cut: flop not found"; echo "SCAN FAIL"; exit 1; }
  mv "$cut_netlist.cut" "$cut_netlist"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# A capture pulse in shift cycle 100 must restart the flush count. The top's
# release checks must reject a bench that compares groups 0 to 2 from the
# release edge on (single_cycle) and a release one flush cycle ahead of the
# tester's count (early_release).
plusargs=(+chains="$BUILD/chains.hex")
case "$VARIANT" in
  capture)       plusargs+=(+capture=100) ;;
  single_cycle)  plusargs+=(+single_cycle) ;;
  early_release) plusargs+=(+flush=401) ;;
esac

start=$SECONDS
mapfile -t models < <(kit_models)

# Icarus, because Verilator's build of the kit's UDP flops lets every flop
# of a chain take its neighbour's new value in the same edge.
icarus_build $bench "$BUILD" -I "$BUILD" tb/netlist/$bench.sv "${sources[@]}" "${models[@]}" \
  || { echo "SCAN FAIL"; exit 1; }
built=$SECONDS
vvp -n "$BUILD/sim.vvp" "${plusargs[@]}" > "$BUILD/run.log" 2>&1

grep -E "^(ERROR|NOTE)" "$BUILD/run.log" | head -n 20
echo "icarus: build $((built - start)) s, run $((SECONDS - built)) s"
grep "^SCAN" "$BUILD/run.log" | tail -n 1
if bench_passed "$BUILD/run.log" SCAN; then
  echo "scan $LEVEL: PASS"
else
  echo "scan $LEVEL: FAIL, see $BUILD/run.log"
  exit 1
fi
