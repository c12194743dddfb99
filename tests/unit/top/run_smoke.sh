#!/bin/sh
# Tile smoke tests
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SMOKE_BUILD:-"$root/build/tile_smoke"}
threads=${THREADS:-3}
# The slice and top sources may be taken from elsewhere, for example a checked-in copy
slice_files=${SLICE_FILES:-"tb/models/*.sv rtl/slice/*.sv"}
top_files=${TOP_FILES:-"rtl/common/*.sv rtl/top/*.sv"}
mkdir -p "$build"
cd "$root" || exit 1

echo "building the smoke bench in $build"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --assert --top-module tile_smoke_tb -Mdir "$build" -o tile_smoke \
    $slice_files $top_files tests/unit/top/tile_smoke_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
# Each run is CASE:STALL_PERCENT[:CHECK[:START]], CASE a name in tests/cases or a path
# START sets every flop at time 0, to ones or to random values from a seed.
default_runs="small_b8:0 small_b8:30 b1:0 b1:40 b12:0 b12:30 lower_exponent:0 lower_exponent:50 workload_b8:0
  small_b8:0:errors small_b8:0:core_reset small_b8:10:manage_reset
  smallest_job:0:alternate_weights smallest_job:0:alternate_activations
  q_groups_33_b1:0 q_groups_33_b4:0 q_groups_33_b4:30 small_b8:0:core_reset_wait"

# Pulse both resets at power-up from 13 starting states
for start in ones 1 2 3 4 5 6 7 8 9 10 11 12; do
  default_runs="$default_runs small_b8:0:power_up_late:$start small_b8:0:power_up_stopped:$start"
done

for run in ${@:-$default_runs}; do
  case_path=${run%%:*}
  rest=${run#*:}
  stalls=${rest%%:*}
  check=
  [ "$rest" != "$stalls" ] && check=${rest#*:}
  start=
  case "$check" in
    *:*) start=${check#*:}; check=${check%%:*} ;;
  esac
  case "$case_path" in
    */*) ;;
    *) case_path="tests/cases/$case_path" ;;
  esac
  case_name=$(basename "$case_path")
  log="$build/$case_name-$stalls${check:+-$check}${start:+-$start}.log"
  echo "running $case_name with $stalls% stalls${check:+ and the $check check}${start:+, flops starting at $start}"

  # Choose the flops' state at time 0
  seed=1
  case "$start" in
    "") power_up= ;;
    ones) power_up="+verilator+rand+reset+1" ;;
    *) power_up="+verilator+rand+reset+2 +verilator+seed+$start"; seed=$start ;;
  esac
  "$build/tile_smoke" +case="$case_path" +stall="$stalls" +seed="$seed" ${check:++$check} $power_up > "$log" 2>&1
  if tail -5 "$log" | grep -q "SMOKE PASS"; then
    passed=$((passed + 1))
    echo "  pass"
  else
    failed=$((failed + 1))
    echo "  fail, see $log"
    grep -v "latent beats at cycle" "$log" | head -20
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
