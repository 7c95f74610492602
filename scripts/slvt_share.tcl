# ============================================================================
# slvt_share.tcl : share of SLVT cells among the standard cells
# ============================================================================

source [file dirname [info script]]/../flow/scripts/platform.tcl

set database [env_default SLVT_DB $build_dir/placed.odb]
set limit    25.0
if {![file exists $database]} {
  puts "FAIL slvt_share: $database does not exist"
  exit 1
}
read_db $database

# Taps, fill and decap have no signal pin and are not counted.
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL slvt_share: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
puts [format "%s slvt_share: %d of %d standard cells are SLVT, %.1f%% (limit %.0f%%)" \
  $verdict $slvt $cells $share $limit]
exit [expr {$verdict eq "FAIL"}]
