# ============================================================================
# common.sh  kit models and simulator steps of the netlist benches
# ============================================================================

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit's own models, read in place. dff.v is left out, because it
# replaces the flops' UDP models with two-state ones.
kit_models() {
  ls "$KIT_MODELS"/asap7sc7p5t_*_RVT_TT_*.v "$KIT_MODELS"/empty.v
}

# The kit models only the RVT cells. LVT and SLVT cells have the same
# function, so a scratch copy of each netlist names them as RVT cells.
map_flavours() {
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$1" > "$2"
}

need_file() {
  if [ ! -s "$1" ]; then
    echo "missing $1"
    echo "$2 FAIL"
    exit 1
  fi
}

# Icarus build: top module, scratch folder, then sources and flags
icarus_build() {
  local top=$1
  local folder=$2
  shift 2
  if ! iverilog -g2012 -o "$folder/sim.vvp" -s "$top" "$@" > "$folder/build.log" 2>&1; then
    grep -i "error" "$folder/build.log" | head -n 20
    return 1
  fi
}

# The verdict is the bench's last line that starts with its word. A run
# that ends without one fails.
bench_passed() {
  grep "^$2 " "$1" | tail -n 1 | grep -q "^$2 PASS"
}
