#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

build=${RESET_X_BUILD:-build/checks/reset_x}
top=""
files=""
outputs=""
clock=clk
reset=rst_n
quiet=""

# Read options
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --outputs) outputs=$2; shift 2 ;;
    --clock) clock=$2; shift 2 ;;
    --reset) reset=$2; shift 2 ;;
    --quiet) quiet=$2; shift 2 ;;
    *) echo "reset_x: FAIL unknown option $1"; exit 1 ;;
  esac
done

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

# Check the tools
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
for lib in asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeram_256x128.lib fakeram_256x64.lib; do
  [ -f "$libs/$lib" ] || fail "$libs/$lib not found"
done
export TMPDIR=/tmp
mkdir -p "$build"

# Elaborate one top into plain Verilog
# Icarus can't parse several of the RTL's SystemVerilog constructs, so Yosys's
# slang frontend elaborates the RTL and writes it out after proc and pmuxtree.
# No optimization and no setundef run, so unknown values stay unknown. Every
# if and case comes out as ?:, which merges an unknown select the way gates
# would, where a case statement would take its default.
elaborate() {
  local name=$1
  local sources=$2
  local folder=$build/$name
  mkdir -p "$folder"
  cat > "$folder/elaborate.ys" <<EOF
read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $libs/fakeram_256x128.lib
read_liberty -lib $libs/fakeram_256x64.lib
read_slang --top $name --ignore-assertions --keep-hierarchy $sources
hierarchy -check -top $name
proc
pmuxtree
write_verilog -noattr $folder/$name.v
EOF
  echo "reset_x: elaborating $name"
  if ! yosys -q -l "$folder/elaborate.log" "$folder/elaborate.ys" > /dev/null 2>&1; then
    grep -m 5 -i error "$folder/elaborate.log"
    fail "$name does not elaborate, see $folder/elaborate.log"
  fi
  [ -s "$folder/$name.v" ] || fail "$folder/$name.v not written"

  # Keep the start unknown
  if grep -q -w initial "$folder/$name.v"; then
    fail "$name has an initial block or initial value, which would hide unknown state"
  fi
}

# Compile and run one bench, and judge its log
simulate() {
  local name=$1
  local bench_top=$2
  shift 2
  local folder=$build/$name
  local start
  start=$(date +%s)
  echo "reset_x: compiling $name"
  if ! iverilog -g2012 -o "$folder/bench.vvp" -s "$bench_top" "$@" > "$folder/compile.log" 2>&1; then
    tail -5 "$folder/compile.log"
    fail "$name bench does not compile, see $folder/compile.log"
  fi
  echo "reset_x: simulating $name"
  timeout 600 vvp -n "$folder/bench.vvp" > "$folder/sim.log" 2>&1
  local status=$?
  sed 's/^/  /' "$folder/sim.log"
  local last
  last=$(grep '^reset_x:' "$folder/sim.log" | tail -1)
  echo "reset_x: $name took $(( $(date +%s) - start )) s in Icarus"
  if [ $status -ne 0 ] || [ "$last" != "reset_x: PASS" ]; then
    [ $status -eq 124 ] && fail "$name simulation timed out"
    fail "$name: ${last#reset_x: } (exit $status)"
  fi
}

models=(tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)

# Run one single-clock top with the written bench
run_single() {
  local name=$1
  local sources=$2
  local checked=$3
  local held=$4
  elaborate "$name" "$sources"
  python3 tb/reset_x/make_bench.py --netlist "$build/$name/$name.v" --top "$name" \
    --clock "$clock" --reset "$reset" --outputs "$checked" --quiet "$held" \
    --output "$build/$name/reset_x_single_tb.sv" || fail "$name bench not written"
  simulate "$name" reset_x_single_tb "$build/$name/$name.v" "${models[@]}" "$build/$name/reset_x_single_tb.sv"
}

# Run a named top alone
if [ -n "$top" ]; then
  [ -n "$files" ] || fail "--top needs --files"
  [ -n "$outputs" ] || fail "--top needs --outputs"
  for file in $files; do
    [ -f "$file" ] || fail "$file not found"
  done
  run_single "$top" "$files" "$outputs" "$quiet"
  echo "reset_x: PASS"
  exit 0
fi

# Collect the RTL
common_files=$(ls rtl/common/*.sv 2>/dev/null | tr '\n' ' ')
slice_files=$(ls rtl/slice/*.sv 2>/dev/null | tr '\n' ' ')
top_files=$(ls rtl/top/*.sv 2>/dev/null | tr '\n' ' ')
[ -n "$common_files" ] && [ -n "$slice_files" ] && [ -n "$top_files" ] || fail "RTL files missing under $root/rtl"
[ -f tb/reset_x/reset_x_tb.sv ] || fail "tb/reset_x/reset_x_tb.sv not found"
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "$model not found"
done

# Run the tile with both domains
elaborate mla_tile "$common_files $slice_files $top_files"
simulate mla_tile reset_x_tb "$build/mla_tile/mla_tile.v" "${models[@]}" tb/reset_x/reset_x_tb.sv

# Run the slice alone
slice_outputs="res_exp_valid res_ss_valid res_norm_valid res_data_valid res_rdb_valid res_rdb_scale_valid scan_out"
slice_quiet="scan_en"
run_single mla_slice "$common_files $slice_files" "$slice_outputs" "$slice_quiet"

echo "reset_x: PASS"
