#!/usr/bin/env bash
# ALU unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${ALU_BUILD_DIR:-$root/build/alu/unit}
failures=0
mkdir -p "$work"
cd "$root" || exit 1

fail() {
  echo "FAIL: $1"
  failures=$((failures + 1))
}

# lint both modules
# Constants of the package that these modules do not read are not warned about.
echo "lint: lds_int_alu"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lds_int_alu \
  rtl/lds_pkg.sv rtl/lds_int_alu.sv || fail "lint of lds_int_alu"
echo "lint: lds_fp32_add"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lds_fp32_add \
  tb/models/ICGx1_ASAP7_75t_R.sv rtl/lds_clock_gate.sv rtl/lds_fp32_add.sv || fail "lint of lds_fp32_add"

# check that the committed vectors match their generator
echo "vectors: regenerating into $work/cases"
if python3 tests/unit/alu/gen_fp32_vectors.py --out "$work/cases"; then
  for file in tests/cases/fp32_add_*.hex; do
    cmp -s "$file" "$work/cases/$(basename "$file")" || fail "$file differs from its generator's output"
  done
else
  fail "vector generator"
fi

# run one testbench, which must end in PASS
run_bench() {
  local top=$1
  shift
  echo "build: $top"
  if ! verilator --binary --timing -Wno-fatal -j 2 --top-module "$top" -Mdir "$work/$top" "$@" \
      > "$work/$top.build.log" 2>&1; then
    tail -20 "$work/$top.build.log"
    fail "build of $top"
    return
  fi
  echo "run: $top"
  "$work/$top/V$top" +cases=tests/cases | tee "$work/$top.log" | grep -v '^- '
  grep -q ': PASS' "$work/$top.log" || fail "$top"
}

run_bench tb_lds_int_alu rtl/lds_pkg.sv rtl/lds_int_alu.sv tests/unit/alu/tb_lds_int_alu.sv
run_bench tb_lds_fp32_add tb/models/ICGx1_ASAP7_75t_R.sv rtl/lds_clock_gate.sv rtl/lds_fp32_add.sv \
  tests/unit/alu/tb_lds_fp32_add.sv

if [ "$failures" -eq 0 ]; then
  echo "UNIT PASS"
  exit 0
fi
echo "UNIT FAIL"
exit 1
