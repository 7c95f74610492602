# ============================================================================
# route.tcl : global and detailed routing, fill and final views
# ============================================================================

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl

set cts_db        [env_default CTS_ODB       $build_dir/cts.odb]
set routed_db     [env_default ROUTED_ODB    $build_dir/routed.odb]
set final_db      [env_default FINAL_ODB     $build_dir/final.odb]
set final_def     [env_default FINAL_DEF     $build_dir/final.def]
set final_netlist [env_default FINAL_NETLIST $build_dir/final.v]

read_db $cts_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_flow_parasitics

set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================
# M2 holds the cell pins' access and the M2 rails, so it is reserved more
# than the upper layers, which keeps the detailed router out of crowded M2.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route \
  -congestion_iterations  100 \
  -congestion_report_file $build_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
utl::info FLW 50 "timing at global route, before repair"
report_corner_slack

# ============================================================================
# Repair with global-route parasitics
# ============================================================================
# Rerouting the tree's nets after legalisation moves them shifts clock
# arrivals by tens of picoseconds, so the tree's cells are held in place and
# only the repair's own cells move.
proc repair_routed {round} {
  set tree {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend tree $inst
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build_dir/congestion_repair_$round.rpt

  foreach inst $tree {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -global_routing
  utl::info FLW 51 "timing at global route, after repair round $round"
  report_corner_slack
}

repair_routed 1
repair_routed 2
write_guides $build_dir/route.guide

# ============================================================================
# Detailed route
# ============================================================================
# The kit's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to act on, and check_antennas below is the record.
detailed_route \
  -output_drc           $build_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

check_antennas -report_file $build_dir/antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 52 "detailed route left nets open"
}
write_db $routed_db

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
# Extraction drops the router's patches, so it follows the saved views. Each
# corner reads the SPEF for itself, as one read serves only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

utl::info FLW 53 "timing of the routed design, extracted"
report_corner_slack
utl::info FLW 54 [format "mean register clock arrival %.1f ps at SS and %.1f ps at FF" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
report_clock_skew -setup -scenes slow -digits 1
report_design_area
