#!/usr/bin/env bash
# Permutation unit bench, Verilator and optionally the simulator, for SBOX_UNITS 1 to 3.
# SIMULATOR holds the simulator command that takes a file list (-f), --top and -G.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/perm}
units=${UNITS:-"1 2 3"}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

cd "$root"
mkdir -p "$build"
{
  echo "$cell_models"
  echo rtl/smu_consts_pkg.sv
  echo rtl/smu_perm_pkg.sv
  echo rtl/smu_clock_gate.sv
  echo rtl/smu_mulmod.sv
  echo rtl/smu_sbox.sv
  echo rtl/smu_rc_rom.sv
  echo rtl/smu_lanes.sv
  echo rtl/smu_perm_context.sv
  echo rtl/smu_perm.sv
  echo tests/unit/perm_tb.sv
} > "$build/files.f"

failed=0

check() {
  if tail -n 5 "$1" | grep -q '^BENCH PASS'; then
    echo "$2: pass"
  else
    echo "$2: FAIL, see $1"
    failed=1
  fi
}

for n in $units; do
  verilator --binary --timing --assert -Wno-fatal --top perm_tb -GSBOX_UNITS="$n" \
    --Mdir "$build/verilator_$n" -o perm_tb -f "$build/files.f" > "$build/verilator_$n.build.log" 2>&1
  "$build/verilator_$n/perm_tb" > "$build/verilator_$n.log" 2>&1 || true
  grep -E '^(latency|cycles|max_partial)' "$build/verilator_$n.log" | sed "s/^/  N=$n /" || true
  check "$build/verilator_$n.log" "Verilator, SBOX_UNITS=$n"

  if [ -n "${SIMULATOR:-}" ]; then
    $SIMULATOR -f "$build/files.f" --top perm_tb -GSBOX_UNITS="$n" > "$build/simulator_$n.log" 2>&1 || true
    check "$build/simulator_$n.log" "simulator, SBOX_UNITS=$n"
  fi
done

exit "$failed"
