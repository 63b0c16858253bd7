#!/usr/bin/env bash
# Register block unit testbench, in Verilator and in the simulator named by $SIMULATOR
#
# usage: tests/unit/run_regs.sh [verilator] [simulator]
# The simulator takes "-f FILES --top TOP" (tools/README.rst gives the command); the
# ICG cell model is read from the platform at run time.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/smu/regs}
engines=${*:-verilator simulator}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cat > "$build/regs_tb.f" <<LIST
$root/rtl/smu_rst_sync.sv
$root/rtl/smu_clock_gate.sv
$root/rtl/smu_sram_256x128.sv
$root/rtl/smu_sram_64x256.sv
$root/rtl/models/fakeram_256x128.sv
$root/rtl/models/fakeram7_64x256.sv
$root/rtl/smu_regs.sv
$root/rtl/smu_cfg_bridge.sv
$cell_model
$root/tests/unit/regs_tb.sv
LIST

status=0
for engine in $engines; do
  case $engine in
    verilator)
      # The cell library only warns, on its timing checks
      verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module regs_tb -Mdir "$build/verilator" -f "$build/regs_tb.f" > "$build/verilator_build.log" 2>&1
      "$build/verilator/Vregs_tb" | tee "$build/verilator.log"
      ;;
    simulator)
      if [ -z "${SIMULATOR:-}" ]; then
        echo "SIMULATOR is not set"
        exit 2
      fi
      (cd "$build" && $SIMULATOR -f "$build/regs_tb.f" --top regs_tb) | tee "$build/simulator.log"
      ;;
    *)
      echo "unknown engine $engine"
      exit 2
      ;;
  esac
  log=$build/$engine.log
  if ! grep -q '^REGS TB PASS' "$log"; then
    echo "$engine: FAILED"
    status=1
  fi
done
exit $status
