#!/bin/sh
# Scan unit testbench

cd "$(dirname "$0")/../../.." || exit 1
build=build/scan/unit
mkdir -p "$build"
sources="rtl/lds_pkg.sv rtl/lds_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/lds_request_decode.sv rtl/lds_conflict_scan.sv rtl/lds_scan_unit.sv"

# lint the unit
echo "scan unit: lint"
if ! verilator --lint-only -Wall tests/unit/scan/lint.vlt $sources --top-module lds_scan_unit; then
  echo "UNIT FAIL"
  exit 1
fi

# build the testbench
echo "scan unit: build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Mdir "$build" --top-module tb_lds_scan_unit \
    tests/unit/scan/lint.vlt $sources tests/unit/scan/tb_lds_scan_unit.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

# run it, without the simulator's own closing line
"$build/Vtb_lds_scan_unit" +verilator+quiet 2>&1 | grep -v 'Verilog \$finish$' | tee "$build/run.log"
tail -n 1 "$build/run.log" | grep -q "^UNIT PASS$"
