#!/usr/bin/env bash
# Numeric unit benches
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
build=$root/build/model/numerics
threads=${THREADS:-2}
count=${COUNT:-300000}
cd "$root"

# Check the tools
for tool in python3 verilator timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Generate the vectors from the model
echo "generating vectors in $build/vectors"
python3 tests/unit/numerics/gen_vectors.py "$build/vectors" --count "$count"

# Build the bench
echo "building the bench with Verilator"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module numerics_bench -Mdir "$build/obj" \
  rtl/common/fp32_add.sv rtl/common/fp32_mul.sv rtl/top/rsqrt_seed_table.sv rtl/top/rsqrt.sv \
  tests/unit/numerics/numerics_bench.sv >"$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  echo "FAIL: the bench did not build"
  exit 1
}

# Run it and read its last line
echo "running the bench"
status=0
timeout 600 "$build/obj/Vnumerics_bench" +vectors="$build/vectors" | tee "$build/bench.log" || status=$?
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/bench.log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  echo "FAIL: the bench stopped early (exit status $status)"
  exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
if [ "$failed" -ne 0 ]; then
  exit 1
fi
