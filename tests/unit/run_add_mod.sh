#!/usr/bin/env bash
# Formal proof of add_mod against the reference adder, in SymbiYosys with ABC's PDR and with Z3.
# Yices is left out on purpose, because it was seen to pass a false property on wide sums.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/add_mod}
tasks=${TASKS:-"pdr z3"}

cd "$root"
mkdir -p "$build"
failed=0

for task in $tasks; do
  log=$build/$task.log
  sby -f -d "$build/$task" tests/unit/add_mod_equiv.sby "$task" > "$log" 2>&1 || true
  if grep -q 'DONE (PASS' "$log"; then
    echo "add_mod, $task: pass"
  else
    echo "add_mod, $task: FAIL, see $log"
    grep -E 'Assert failed|DONE' "$log" | sed 's/^/  /' || true
    failed=1
  fi
done

exit "$failed"
