# ============================================================================
# views.tcl : flavour swaps, fill, final database, netlist, DEF and SPEF
# ============================================================================

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl

set base_db       [env_default BASE_ODB      $build_dir/routed.odb]
set swap_file     [env_default SWAP_FILE     $build_dir/flavour_swaps.tcl]
set final_db      [env_default FINAL_ODB     $build_dir/final.odb]
set final_def     [env_default FINAL_DEF     $build_dir/final.def]
set final_netlist [env_default FINAL_NETLIST $build_dir/final.v]

read_db $base_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Flavour swaps
# ============================================================================
set channel [open $swap_file r]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 70 "swap $name to $master_name matches no cell"
  }
  $inst swapMaster $master
  incr count
}
close $channel
utl::info FLW 71 "$count flavour swaps applied"

check_antennas -report_file $build_dir/antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 63 "the routed database has open nets"
}

# ============================================================================
# Fill
# ============================================================================
# Plain filler only, since decap cells added after routing can break wire
# spacing. The placer matches each gap's threshold implant, so every flavour
# is offered.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $final_db

# ============================================================================
# Final views
# ============================================================================
# The DEF feeds only the GDS, which must carry no blockage shapes, so the
# keep-out's routing obstructions stay in the database alone.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $final_def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_netlist

# ============================================================================
# Reports
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

utl::info FLW 53 "timing of the routed design, extracted"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::info FLW 54 [format "mean register clock arrival %.1f ps at SS and %.1f ps at FF" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
report_clock_skew -setup -scenes slow -digits 1
report_design_area
