#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus check for unknown control outputs after reset
# ============================================================================
# Usage: scripts/four_state.sh [SOURCE_DIR]
# SOURCE_DIR holds design.json and the RTL it lists (default: this checkout).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(cd "${1:-$root}" && pwd)

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "FAIL four_state: $tool not found"; exit 1; }
done

# RTL file list
rtl_files=$(python3 - "$source_dir/design.json" <<'PYTHON'
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
PYTHON
) || { echo "FAIL four_state: cannot read $source_dir/design.json"; exit 1; }

sources=()
for name in $rtl_files; do
  [[ -f $source_dir/$name ]] || { echo "FAIL four_state: $source_dir/$name missing"; exit 1; }
  sources+=("$source_dir/$name")
done
models=("$root"/sim/models/*.sv "$root"/sim/cells/ICGx1_ASAP7_75t_R.sv "$root"/tests/four_state_tb.sv)
for model in "${models[@]}"; do
  [[ -f $model ]] || { echo "FAIL four_state: $model missing"; exit 1; }
done

# Build and run
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Icarus reports each always_comb part-select as a "sorry" note; those are
# sensitivity notes, not errors, so only the rest is shown.
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
       "${sources[@]}" "${models[@]}" >"$work/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$work/compile.log" || true
  echo "FAIL four_state: compilation"
  exit 1
fi

vvp -n "$work/four_state.vvp" >"$work/run.log" 2>&1 || true
grep -E "^FAIL cycle" "$work/run.log" | sed -n 1,8p || true
grep -E "^(PASS|FAIL) four_state" "$work/run.log" || echo "FAIL four_state: no verdict from the testbench"
grep -q "^PASS four_state" "$work/run.log" && ! grep -q "^FAIL" "$work/run.log"
