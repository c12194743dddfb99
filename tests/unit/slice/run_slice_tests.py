#!/usr/bin/env python3
# Slice unit tests

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(Path(__file__).resolve().parent))

import slice_vectors  # noqa: E402

SOURCES = ["tests/unit/slice/mla_slice_tb.sv"] + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/slice").glob("*.sv")) \
    + ["rtl/common/clock_gate.sv", "rtl/common/sram_256x128.sv", "rtl/common/sram_256x64.sv",
       "rtl/common/fp32_add.sv", "rtl/common/fp32_mul.sv",
       "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx2_ASAP7_75t_R.sv"]


def build(folder, threads):
    """Compile the testbench with Verilator, assertions on."""
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "--top-module", "mla_slice_tb", "-Mdir", str(folder / "obj"),
               "-o", "mla_slice_tb"] + SOURCES
    print(f"building the slice testbench in {folder}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("the testbench does not build")
    return folder / "obj" / "mla_slice_tb"


def run_case(binary, name, seed, folder):
    """Generate one test's vectors, simulate and judge it."""
    case = folder / f"{name}_seed{seed}"
    scenario = slice_vectors.build(name, seed)
    cycles, beats = scenario.write(case)
    result = subprocess.run([str(binary), f"+case={case}"], cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    (case / "sim.log").write_text(output)
    passed = result.returncode == 0 and "CASE PASS" in output and "Assertion failed" not in output
    status = "PASS" if passed else "FAIL"
    print(f"{status} {name} seed {seed}: slice {scenario.slice_id}, B = {scenario.batch}, "
          f"{cycles} cycles, {beats} output beats", flush=True)
    if not passed:
        for line in output.splitlines():
            if "FAIL" in line or "Assertion" in line or "Error" in line:
                print(f"    {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the slice unit tests.")
    parser.add_argument("--build", default="build/slice_rtl/unit", help="build folder")
    parser.add_argument("--seeds", type=int, default=3, help="seeds for each test")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build threads")
    parser.add_argument("tests", nargs="*", default=slice_vectors.TESTS, help="tests to run")
    arguments = parser.parse_args()

    folder = ROOT / arguments.build
    folder.mkdir(parents=True, exist_ok=True)
    os.environ.setdefault("TMPDIR", "/tmp")
    binary = build(folder, arguments.threads)

    passed = 0
    failed = 0
    for name in arguments.tests:
        for seed in range(1, arguments.seeds + 1):
            if run_case(binary, name, seed, folder):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
