#!/usr/bin/env bash
# Clock gate check: the top-level bench with tests/unit/gate_check.sv bound into every ICG cell.
# SIMULATOR holds the simulator command that takes a file list (-f) and --top; without it Verilator runs.
# RTL_DIR swaps in another copy of the RTL, such as one with a gate held open.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gates}
rtl=${RTL_DIR:-$root/rtl}
tests=${TESTS:-"regs workload fill_drain core_reset"}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

cd "$root"
mkdir -p "$build"
{
  echo "$cell_models"
  ls rtl/models/*.sv
  for file in $(python3 -c 'import json; print(*json.load(open("design.json"))["files"])'); do
    echo "$rtl/$(basename "$file")"
  done
  echo tb/smu_tb_axi.sv
  echo tb/smu_tb_monitor.sv
  echo tb/smu_tb.sv
  echo tests/unit/gate_check.sv
} > "$build/files.f"

# A gate error ends the run without BENCH PASS, or shows only in the exit status
check() {
  if [ "$3" -eq 0 ] && tail -n 5 "$1" | grep -q '^BENCH PASS' && ! grep -q 'clock gate .* passed' "$1"; then
    echo "$2: pass"
  else
    grep -m 1 'clock gate .* passed' "$1" || true
    echo "$2: FAIL, see $1"
    failed=1
  fi
}

failed=0
if [ -z "${SIMULATOR:-}" ]; then
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top smu_tb -DFUNCTIONAL -DUNIT_DELAY= \
    --build-jobs "${THREADS:-8}" \
    --Mdir "$build/verilator" -o smu_tb -f "$build/files.f" > "$build/verilator.build.log" 2>&1
fi
for test in $tests; do
  status=0
  if [ -n "${SIMULATOR:-}" ]; then
    $SIMULATOR -f "$build/files.f" --top smu_tb +test="$test" +seed=4 > "$build/$test.log" 2>&1 || status=$?
  else
    "$build/verilator/smu_tb" +test="$test" +seed=4 > "$build/$test.log" 2>&1 || status=$?
  fi
  check "$build/$test.log" "gates, test $test" "$status"
done

exit "$failed"
