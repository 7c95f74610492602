# ============================================================================
# synth_timing.tcl : setup slack of the synthesized netlist at SS
# ============================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $library/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $library/$macro.lib
}
read_db $::env(SYNTH_ODB)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# Whole design
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Worst endpoint of each unit
set worst [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack    [get_property $path slack]
  set levels   [split $endpoint /]
  set unit     [lindex {ports berea_cpe} [llength $levels]-1]
  if {[llength $levels] > 2} {
    set unit [lindex $levels 0]
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
    dict set failing $unit 0
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
puts [format "\n%-18s %9s %9s  %s" unit "slack ps" failing "endpoint from startpoint"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack endpoint startpoint
  puts [format "%-18s %9.1f %9d  %s from %s" $unit $slack [dict get $failing $unit] $endpoint $startpoint]
}
