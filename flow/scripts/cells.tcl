# ============================================================================
# cells.tcl : synthesized cells by unit and threshold flavour
# ============================================================================

read_db $::env(SYNTH_ODB)

# Count by top-level instance
set units    [dict create]
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set path   [split [$inst getName] /]
  set unit   [expr {[llength $path] > 1 ? [lindex $path 0] : "berea_cpe"}]
  if {[[$inst getMaster] isBlock]} {
    dict incr units $unit,macros
    continue
  }
  if {[regexp {^(BUF|HB)} $master]} {
    dict incr units $unit,buffers
  } else {
    dict incr units $unit,cells
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr units $unit,flops
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  dict incr flavours $flavour
}

# Table
set names [lsort -unique [lmap key [dict keys $units] {lindex [split $key ,] 0}]]
puts [format "%-20s %8s %8s %8s %8s" unit cells flops buffers macros]
foreach column {cells flops buffers macros} {
  set total($column) 0
}
foreach unit $names {
  set row [list $unit]
  foreach column {cells flops buffers macros} {
    set count [expr {[dict exists $units $unit,$column] ? [dict get $units $unit,$column] : 0}]
    incr total($column) $count
    lappend row $count
  }
  puts [format "%-20s %8d %8d %8d %8d" {*}$row]
}
puts [format "%-20s %8d %8d %8d %8d" total $total(cells) $total(flops) $total(buffers) $total(macros)]

# Threshold flavours
set standard [expr {$total(cells) + $total(buffers)}]
foreach flavour {L R SL} {
  puts [format "%-20s %8d %7.1f%%" ${flavour}VT [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $standard}]]
}

# SLVT is held to a quarter of the cells for leakage
set share [expr {100.0 * [dict get $flavours SL] / $standard}]
if {$share > 25.0} {
  puts "FAIL: SLVT is [format %.1f $share]% of the cells, above 25%"
  exit 1
}
