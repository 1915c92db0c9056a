#!/bin/sh
# Bank group unit test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/group/unit}
seed=${SEED:-1}
mkdir -p "$work"

# build the testbench
echo "building in $work"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tb_lds_bank_group -Mdir "$work" \
  "$root/rtl/lds_pkg.sv" \
  "$root/tb/models/fakeram7_256x32.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/lds_clock_gate.sv" \
  "$root/rtl/lds_sram.sv" \
  "$root/rtl/lds_int_alu.sv" \
  "$root/rtl/lds_fp32_add.sv" \
  "$root/rtl/lds_comparand.sv" \
  "$root/rtl/lds_lane_to_bank.sv" \
  "$root/rtl/lds_bank_to_lane.sv" \
  "$root/rtl/lds_bank.sv" \
  "$root/rtl/lds_bank_group.sv" \
  "$root/tests/unit/group/tb_lds_bank_group.sv" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "UNIT FAIL"
    exit 1
  }

# run from a random start state
# Drop the simulator's closing report so that the verdict is the last line.
echo "running with seed $seed"
"$work/Vtb_lds_bank_group" +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+quiet > "$work/run.log" 2>&1 || true
grep -v '^- ' "$work/run.log"
if ! grep -qx "UNIT PASS" "$work/run.log"; then
  grep -qx "UNIT FAIL" "$work/run.log" || echo "UNIT FAIL"
  exit 1
fi
