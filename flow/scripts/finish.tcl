# ============================================================================
# finish.tcl : extracted repair of slew and load, fill and views
# ============================================================================

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl

set routed_db     [env_default ROUTED_ODB    $build_dir/routed.odb]
set final_db      [env_default FINAL_ODB     $build_dir/final.odb]
set final_def     [env_default FINAL_DEF     $build_dir/final.def]
set final_netlist [env_default FINAL_NETLIST $build_dir/final.v]
set guide_file    [env_default ROUTE_GUIDE   $build_dir/route.guide]
set eco_rounds    [env_default ECO_ROUNDS    2]

read_db $routed_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# ============================================================================
# Extraction
# ============================================================================
# One SPEF read annotates one corner only, so each corner reads it.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc design_rule_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

# ============================================================================
# Slew and load repair on extracted parasitics
# ============================================================================
# The global-route estimate reads some long nets lighter than extraction
# does, so their slew and load are repaired here on the extracted values.
# Every placed cell is locked while the new buffers are legalised, and only
# the nets of new or resized cells are routed again.
proc eco_round {round} {
  set block $::block
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 60 "repair round $round: $changed cells new or resized, [dict size $nets] nets to route again"

  global_route -end_incremental -congestion_report_file $::build_dir/congestion_eco_$round.rpt
  detailed_route \
    -output_drc $::build_dir/eco_drc_$round.rpt \
    -verbose    1
}

read_guides $guide_file
extract_corners $build_dir/eco_0.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
set misses [design_rule_misses]
utl::info FLW 61 "extracted design rule misses before repair: $misses"

set round 0
while {$misses > 0 && $round < $eco_rounds} {
  incr round
  eco_round $round
  extract_corners $build_dir/eco_$round.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set misses [design_rule_misses]
  utl::info FLW 62 "extracted design rule misses after round $round: $misses"
}

check_antennas -report_file $build_dir/antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 63 "repair left nets open"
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
extract_corners $build_dir/final.spef

utl::info FLW 53 "timing of the routed design, extracted"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::info FLW 54 [format "mean register clock arrival %.1f ps at SS and %.1f ps at FF" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
report_clock_skew -setup -scenes slow -digits 1
report_design_area
