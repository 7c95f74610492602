#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================
# Usage: scripts/scan_shift.sh DATABASE

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

export SCAN_DATABASE=${1:-}
[[ -n $SCAN_DATABASE ]] || fail "no database given"
[[ -f $SCAN_DATABASE ]] || fail "$SCAN_DATABASE does not exist"
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/lib/NLDM
[[ -d $lib_dir ]] || fail "no ASAP7 Liberty folder at $lib_dir"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export SCAN_WORK=$work

# ============================================================================
# Netlist of the database
# ============================================================================
# Taps, fill and decap carry no function, so they are left out of the netlist.
cat >"$work/netlist.tcl" <<'TCL'
read_db $env(SCAN_DATABASE)
set physical {}
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $env(SCAN_WORK)/netlist.v
set out [open $env(SCAN_WORK)/flops.txt w]
puts $out $flops
close $out
TCL
openroad -exit -no_splash -threads 3 "$work/netlist.tcl" >"$work/netlist.log" 2>&1 \
  || { tail -5 "$work/netlist.log"; fail "netlist not written"; }
flops=$(cat "$work/flops.txt")
[[ $flops -gt 0 ]] || fail "no SDFH scan flops in $SCAN_DATABASE"

# ============================================================================
# Cell models from Liberty
# ============================================================================
# read_liberty skips the clock gate, whose model is the project's own.
{
  for flavour in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_*.lib*; do
        [[ $lib == *FAKE* ]] || echo "read_liberty -ignore_miss_func $lib"
      done
    done
  done
  echo "write_verilog -noattr $work/cells.v"
} >"$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" >/dev/null 2>&1 || fail "cell models not written"

# ============================================================================
# Port connections
# ============================================================================
{
  echo "    .clk         (clk),"
  echo "    .scan_enable (scan_enable),"
  if grep -q '^ *input \\scan_in\[0\] ' "$work/netlist.v"; then
    for chain in 0 1 2 3 4 5 6 7; do
      echo "    .\\scan_in[$chain]  (scan_in[$chain]),"
      echo "    .\\scan_out[$chain] (scan_out[$chain]),"
    done | sed '$ s/,$//'
  else
    echo "    .scan_in     (scan_in),"
    echo "    .scan_out    (scan_out)"
  fi
} >"$work/scan_ports.svh"

# ============================================================================
# Shift simulation
# ============================================================================
iverilog -g2012 -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$root/tests/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" \
  "$root"/sim/models/*.sv "$root"/sim/cells/*.sv >"$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; fail "compilation"; }
vvp -n "$work/scan_shift.vvp" "+flops=$flops" >"$work/run.log" 2>&1 || true
grep -E "^(chain|PASS|FAIL)" "$work/run.log" || true
grep -q "^PASS scan_shift" "$work/run.log" && ! grep -q "^FAIL" "$work/run.log"
