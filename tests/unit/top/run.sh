#!/bin/bash
# Top unit tests

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/top}
mkdir -p "$work"

models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram7_256x32.sv"
common="$root/rtl/lds_pkg.sv $models $root/rtl/lds_clock_gate.sv"

declare -A sources
sources[tb_lds_input_stage]="$root/rtl/lds_reset_pipe.sv $root/rtl/lds_slot_table.sv $root/rtl/lds_input_stage.sv"
sources[tb_lds_barrier]="$root/rtl/lds_barrier.sv"
sources[tb_lds_credit_counter]="$root/rtl/lds_credit_counter.sv"

failed=0

# lint each unit on its own
for unit in lds_reset_pipe lds_input_stage lds_slot_table lds_barrier lds_credit_counter lds_return_merge; do
  echo "== $unit: lint"
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$unit" \
      $common "$root/rtl/$unit.sv" > "$work/$unit.lint.log" 2>&1; then
    cat "$work/$unit.lint.log"
    echo "== $unit: lint failed"
    failed=1
  fi
done

for bench in tb_lds_input_stage tb_lds_barrier tb_lds_credit_counter; do
  echo "== $bench: building"
  if ! verilator --binary --timing --top-module "$bench" --Mdir "$work/$bench" -o sim \
      $common ${sources[$bench]} "$root/tests/unit/top/$bench.sv" > "$work/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $work/$bench.build.log"
    failed=1
    continue
  fi

  echo "== $bench: running"
  "$work/$bench/sim" > "$work/$bench.log" 2>&1
  grep -v '^- ' "$work/$bench.log"
  if [ "$(grep -c '^UNIT PASS$' "$work/$bench.log")" != 1 ] || grep -q '^UNIT FAIL$' "$work/$bench.log"; then
    echo "== $bench: failed"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
