#!/usr/bin/env bash
# Engine unit benches in Verilator: run_engine.sh nodeport | engine [plusargs] | all
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-all}
shift || true
build_root=${ENGINE_BUILD:-$root/build/checks/engine}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

build() {
  local top=$1
  shift
  mkdir -p "$build_root/$top"
  timeout 900 verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build_root/$top" -o "$top" \
    "$@" "$root"/rtl/models/*.sv "$stdcell" "$root/tests/unit/$top.sv" \
    > "$build_root/$top/build.log" 2>&1 || { tail -40 "$build_root/$top/build.log"; exit 1; }
}

build_engine() {
  local sources=("$root/rtl/smu_consts_pkg.sv" "$root/rtl/smu_perm_pkg.sv")
  for file in "$root"/rtl/smu*.sv; do
    case $file in
      */smu_consts_pkg.sv|*/smu_perm_pkg.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
  build engine_tb "${sources[@]}"
}

run() {
  (cd "$root" && timeout "${SIM_TIMEOUT:-600}" "$build_root/$1/$1" "${@:2}")
}

case $mode in
  nodeport)
    build engine_nodeport_tb "$root/rtl/smu_nodeport.sv" "$root/rtl/smu_sram_256x128.sv" "$root/rtl/smu_clock_gate.sv"
    run engine_nodeport_tb "$@"
    ;;
  engine)
    build_engine
    run engine_tb "$@"
    ;;
  all)
    build engine_nodeport_tb "$root/rtl/smu_nodeport.sv" "$root/rtl/smu_sram_256x128.sv" "$root/rtl/smu_clock_gate.sv"
    build_engine
    failed=0
    run engine_nodeport_tb | grep -E '^(PASS|FAIL)' || failed=1
    for seed in 1 2 3; do
      line=$(run engine_nodeport_tb +verilator+rand+reset+2 "+verilator+seed+$seed" | grep -E '^(PASS|FAIL)' \
        || echo "FAIL engine_nodeport_tb: no verdict")
      echo "$line (random start, seed $seed)"
      case $line in PASS*) ;; *) failed=1 ;; esac
    done
    for dir in "$root"/tests/cases/*/; do
      name=$(basename "$dir")
      [ -f "$dir/meta.hex" ] || continue
      line=$(run engine_tb "+case=$name" | grep -E '^(PASS|FAIL)' || echo "FAIL engine_tb $name: no verdict")
      echo "$line"
      case $line in PASS*) ;; *) failed=1 ;; esac
    done
    for extra in +backpressure +reset_mid_fill +reset_mid_run; do
      for name in workload random fill_drain; do
        line=$(run engine_tb "+case=$name" "$extra" | grep -E '^(PASS|FAIL)' || echo "FAIL engine_tb $name: no verdict")
        echo "$line ($extra)"
        case $line in PASS*) ;; *) failed=1 ;; esac
      done
    done
    for name in alloc_holes deep_path dr1 dr2 dr3_fuse dr3_leaf dr3_split dr4 dr5 errors fill_drain offsets random same_key workload; do
      line=$(run engine_tb "+case=$name" +clear_walk | grep -E '^(PASS|FAIL)' || echo "FAIL engine_tb $name: no verdict")
      echo "$line (+clear_walk)"
      case $line in PASS*) ;; *) failed=1 ;; esac
    done
    run engine_tb +case=workload | grep FIGURE
    exit $failed
    ;;
  *)
    echo "usage: run_engine.sh nodeport | engine [plusargs] | all" >&2
    exit 2
    ;;
esac
