#!/usr/bin/env bash
# Tile testbench runner

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
period_ns=0.8333
runs=(
  "+test=workload"
  "+test=b1"
  "+test=b12"
  "+test=numerics"
  "+test=backpressure +seed=1"
  "+test=pauses +seed=1"
  "+test=pauses +case=q_groups_33_b1 +seed=2"
  "+test=pauses +case=b12 +seed=3"
  "+test=core_reset"
  "+test=management_reset"
  "+test=registers"
  "+test=two_jobs"
)

# Keep the runs named on the command line
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in
        "+test=$name"|"+test=$name "*) chosen+=("$run") ;;
      esac
    done
  done
  runs=("${chosen[@]}")
fi

# Collect the sources: the design description if there is one, else the RTL folders
if [ -n "${TB_SOURCES:-}" ]; then
  read -r -a sources <<< "$TB_SOURCES"
else
  listed=$(python3 - <<'EOF'
import glob, json
for path in ["design.json"] + sorted(glob.glob("designs/*.json")):
    try:
        design = json.load(open(path))
    except OSError:
        continue
    if design.get("top") == "mla_tile":
        print(" ".join(name for pattern in design.get("files", []) for name in sorted(glob.glob(pattern))))
        break
EOF
)
  if [ -n "$listed" ]; then
    read -r -a sources <<< "$listed"
  else
    sources=($(ls rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv 2>/dev/null))
  fi
  sources+=($(ls tb/models/*.v tb/models/*.sv 2>/dev/null))
fi
sources+=(tb/mla_tile_tb.sv)

# Build
mkdir -p "$build"
echo "building ${#sources[@]} files into $build/obj"
if ! verilator --binary --timing -j "${TB_THREADS:-2}" -Wno-fatal --timescale 1ns/1ps \
    --top-module mla_tile_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each entry and judge its log
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  echo "running $run"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vmla_tile_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '  PASS %-34s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '  FAIL %-34s %6.1f s  %s\n' "$name" "$seconds" "$log"
    grep -m 5 -e '^FAIL' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
printf '%d passed, %d failed, %.1f s of runs\n' "$passed" "$failed" "$total"
[ $failed -eq 0 ]
