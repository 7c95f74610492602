# ============================================================================
# eco.tcl : incremental timing and load repair of the routed database
# ============================================================================

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl

set eco_script [file normalize [info script]]
set routed_db  [env_default ROUTED_ODB $build_dir/routed.odb]
set eco_db     [env_default ECO_ODB    $build_dir/eco.odb]
set eco_spef   $build_dir/eco_routed.spef
set eco_step   [env_default ECO_STEP   run]

# ============================================================================
# Steps
# ============================================================================
# Extraction drops the router's patches from the database in memory, so the
# routed database is extracted by a session of its own, and the repair
# session reads that SPEF on a clean copy. A detailed route that stops on a
# pin without an access point (DRT-1231) is run again with the nets that it
# names routed afresh as well.
proc run_step {step log} {
  set ::env(ECO_STEP) $step
  set status [catch {exec openroad -exit -no_splash $::eco_script |& tee $log >@ stdout}]
  set ::env(ECO_STEP) run
  return $status
}

if {$eco_step eq "run"} {
  file delete -force $eco_db
  if {[run_step extract $build_dir/eco_extract.log]} {
    utl::error FLW 80 "extraction of $routed_db failed"
  }

  set ::env(ECO_OPEN_NETS) ""
  for {set attempt 1} {1} {incr attempt} {
    if {![run_step repair $build_dir/eco_repair_$attempt.log]} {
      break
    }
    set channel [open $build_dir/eco_repair_$attempt.log r]
    set open_nets {}
    foreach line [split [read $channel] "\n"] {
      if {[string match {*DRT-1231*} $line]} {
        lappend open_nets {*}[regexp -all -inline {[^\s,;:()'"]+} $line]
      }
    }
    close $channel
    if {[llength $open_nets] == 0 || $attempt == 3} {
      utl::error FLW 81 "repair step failed, see $build_dir/eco_repair_$attempt.log"
    }
    set ::env(ECO_OPEN_NETS) [lsort -unique [concat $::env(ECO_OPEN_NETS) $open_nets]]
    utl::warn FLW 82 "detailed route stopped on pins without access, routing again"
  }
  exit
}

# ============================================================================
# Design and timing
# ============================================================================
read_db $routed_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_flow_parasitics

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Slack and name of each failing endpoint. The paths are read at once,
# since the next search frees them.
proc failing_endpoints {delay scene {margin 0}} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return $endpoints
}

proc worst_slack {delay scene} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Nets with a pin over a slew or capacitance limit, as the timer lists them
proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [get_nets -of_objects [get_pins $name]]
    } else {
      set net [get_nets -of_objects [get_ports $name]]
    }
    dict set nets [get_full_name $net] 1
  }
  return [lsort [dict keys $nets]]
}

proc report_figures {label} {
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::info FLW 83 [format "%s: setup %.1f ps at SS (%d endpoints failing), hold %.1f ps at FF (%d failing), %d slew, %d capacitance and %d fanout misses" \
    $label \
    [worst_slack max slow] [llength [failing_endpoints max slow]] \
    [worst_slack min fast] [llength [failing_endpoints min fast]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# ============================================================================
# Extraction of the routed database
# ============================================================================
if {$eco_step eq "extract"} {
  extract_corners $eco_spef
  report_figures "routed database, extracted"
  exit
}

read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef

# ============================================================================
# Targets
# ============================================================================
# An endpoint is a target when its slack is under the margin, so that the
# stage can also raise a thin margin on a passing database.
set eco_setup_margin [env_default ECO_SETUP_MARGIN 0]
set eco_hold_margin  [env_default ECO_HOLD_MARGIN  0]

set setup_targets [failing_endpoints max slow $eco_setup_margin]
set hold_targets  [failing_endpoints min fast $eco_hold_margin]
set net_targets   [violating_nets]
utl::info FLW 84 "[llength $setup_targets] setup endpoints under $eco_setup_margin ps and [llength $hold_targets] hold endpoints under $eco_hold_margin ps, [llength $net_targets] nets over a slew or capacitance limit"
foreach endpoint $setup_targets {
  puts [format "  setup %8.1f ps  %s" {*}$endpoint]
}
foreach endpoint $hold_targets {
  puts [format "  hold  %8.1f ps  %s" {*}$endpoint]
}
foreach name $net_targets {
  puts "  net   $name"
}

if {[llength $setup_targets] + [llength $hold_targets] + [llength $net_targets] == 0} {
  file copy -force $routed_db $eco_db
  utl::info FLW 85 "nothing to repair, $routed_db written through unchanged as $eco_db"
  exit
}

# ============================================================================
# Repair
# ============================================================================
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Signal nets whose pins differ from the routed database
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && (![dict exists $::connections [$net getName]]
                              || [dict get $::connections [$net getName]] ne [net_pins $net])} {
      lappend nets $net
    }
  }
  return $nets
}

set masters     [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# A clock net over the slew limit gets a sibling of its driver, fed from
# the same net, which takes the half of the sinks farther from the driver,
# so both halves keep the tree's depth.
proc split_clock_net {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 86 "clock net [$net getName] has no buffer driver to copy"
    return
  }
  set driver_box [$driver getBBox]
  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - [$driver_box xMin]) + abs($y - [$driver_box yMin])}]
      lappend ranked [list $distance $iterm $x $y]
    }
  }
  set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]

  set sibling [odb::dbInst_create $::block [$driver getMaster] [$driver getName]_eco]
  set output  [odb::dbNet_create $::block [$net getName]_eco]
  $output setSigType CLOCK
  [$sibling findITerm A] connect [[$driver findITerm A] getNet]
  [$sibling findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance iterm x y
    $iterm disconnect
    $iterm connect $output
    incr sum_x $x
    incr sum_y $y
  }
  $sibling setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $sibling setPlacementStatus PLACED
  utl::info FLW 87 "clock net [$net getName]: [llength $far] of [llength $ranked] sinks moved to [$sibling getName]"
}

# Next stronger cell of the same family and flavour, or "" at the top
proc stronger_master {master} {
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> family whole fraction flavour]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0.0 : 0.5)}]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x(\\d+)(p\\d+)?f?_ASAP7_75t_${flavour}\$" $name -> other_whole other_fraction]} {
        continue
      }
      set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0.0 : 0.5)}]
      set usable [expr {$other_drive > $drive && $other_drive < $best_drive}]
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# A signal net over a limit gets a stronger driver, or, where the family has
# none, a buffer a third of the way from the driver to its loads.
set eco_buffers 0

proc repair_signal_net {name} {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 88 "net $name has no single driver to repair"
    return
  }
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [stronger_master [$inst getMaster]]
  if {$master ne ""} {
    replace_cell [get_cells [$inst getName]] $master
    utl::info FLW 89 "net $name: driver [$inst getName] upsized to $master"
    return
  }

  set dbu  [$::block getDbUnitsPerMicron]
  set box  [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
  foreach load $loads {
    set load_box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set sum_x [expr {$sum_x + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
  }
  set x [expr {([$box xMin] * 2.0 + $sum_x / [llength $loads]) / 3.0 / $dbu}]
  set y [expr {([$box yMin] * 2.0 + $sum_y / [llength $loads]) / 3.0 / $dbu}]
  incr ::eco_buffers
  insert_buffer \
    -net         $name \
    -buffer_cell BUFx4f_ASAP7_75t_L \
    -location    [list $x $y] \
    -buffer_name eco_buffer_$::eco_buffers \
    -net_name    eco_net_$::eco_buffers
  utl::info FLW 90 [format "net %s: [$inst getName] has no stronger cell, buffer placed at (%.1f, %.1f)" $name $x $y]
}

# Clock nets over the slew limit
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
}
set signal_targets {}
foreach name $net_targets {
  if {[dict exists $clock_nets $name]} {
    split_clock_net [dict get $clock_nets $name]
  } else {
    lappend signal_targets $name
  }
}

# Signal nets over a slew or capacitance limit
foreach name $signal_targets {
  repair_signal_net $name
}

# Parasitics of the changed nets
# Changed nets are estimated from placement, and every other net keeps its
# extracted parasitics. The clock splits and the driver repairs come before
# the estimator watches the database, since the resizer refuses to run after
# edits that it has seen (EST-0104), and one estimate of the whole design
# must precede an estimate of a single net, which crashes otherwise.
estimate_parasitics -placement
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
foreach net [changed_nets] {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
sta::delays_invalid

report_figures "slew and load repaired, changed nets estimated"

# Setup and hold
# Only sizing is allowed for setup, and buffers are left in place, so that
# no hold buffer is taken out. Pin swaps are skipped as well, since they
# change the wiring of cells that are otherwise left alone.
repair_timing -setup \
  -setup_margin       $eco_setup_margin \
  -skip_pin_swap \
  -skip_buffering \
  -skip_buffer_removal \
  -skip_gate_cloning
repair_timing -hold \
  -hold_margin        $eco_hold_margin
global_connect

# ============================================================================
# Legalisation of new and resized cells
# ============================================================================
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 91 "[llength $changed] cells new or resized"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

# ============================================================================
# Detailed route of the touched nets
# ============================================================================
# The router rips up and routes again every regular net in its first pass,
# however few nets have changed: a trial that kept the untouched wires and
# dropped their guides spent 32 minutes and 26 GB on that pass and left
# 1,582 violations. So every untouched net is made special for the route,
# with its wires copied as special wires, which the router keeps as fixed
# shapes. Only the touched nets are routed, along their new guides. The
# copies are removed and the nets made regular again afterwards.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [changed_nets] {
  dict set touched [$net getName] $net
}
foreach name [env_default ECO_OPEN_NETS ""] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
utl::info FLW 92 "[dict size $touched] nets to route again"

# Wires of one net as special wires, patches included, and the net special
proc hold_net {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
  set iterator [odb::new_dbWirePathItr]
  set path     [odb::new_dbWirePath]
  set entry    [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $entry]} {
      set shape [odb::dbWirePathShape_shape_get $entry]
      if {[odb::dbShape_isVia $shape]} {
        set point [odb::dbWirePathShape_point_get $entry]
        set via   [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        hold_rect $swire [odb::dbShape_getTechLayer $shape] \
          [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
          [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $entry

  # Patches, which the path iterator skips. Their offsets are read from the
  # wire's operands, and their origin and layer from the decoder.
  set offsets {}
  set length  [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $offsets] == 0} {
    $net setSpecial
    return
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set layer NULL
  set x     0
  set y     0
  set patch 0
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [odb::dbWireDecoder_getLayer $decoder]
      }
      4 - 5 {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
      }
      6 - 7 {
        if {$opcode == 6} {
          set via [odb::dbWireDecoder_getVia $decoder]
        } else {
          set via [odb::dbWireDecoder_getTechVia $decoder]
        }
        if {[$via getTopLayer] eq $layer} {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
      }
      8 {
        lassign [lindex $offsets $patch] dx1 dy1 dx2 dy2
        incr patch
        hold_rect $swire $layer \
          [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$patch != [llength $offsets]} {
    utl::error FLW 96 "net [$net getName]: [llength $offsets] patches in the wire, $patch decoded"
  }
  $net setSpecial
}

# A rectangle as a special wire along its longer side, with square ends
proc hold_rect {swire layer x1 y1 x2 y2} {
  if {$x2 - $x1 >= $y2 - $y1} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 1 [expr {$y2 - $y1}]
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 2 [expr {$x2 - $x1}]
  }
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0 && [$net getTermCount] > 1} {
      utl::error FLW 93 "net [$net getName] has no guides to route along"
    }
    continue
  }
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    hold_net $net
    lappend held [list $net [$net getWire]]
  }
}

# The router writes back every net it read, special ones included, and so
# destroys the held nets' wires (run 07: all 75,552 lost in a trial). Each
# wire is therefore detached while the router runs and attached again after.
foreach entry $held {
  [lindex $entry 1] detach
}
utl::info FLW 97 "[llength $held] nets held as fixed shapes during the route"

# Pin access
# New and resized cells have no pin access entry, and the router crashes
# when it writes back a mix of old and new entries, so every entry is
# cleared and the router computes pin access for every cell again.
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPinAccessIdx] >= 16} {
    utl::error FLW 99 "[$inst getName] has pin access entry [$inst getPinAccessIdx], beyond the 16 that are cleared"
  }
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < 16} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

detailed_route \
  -output_drc           $build_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

set lost 0
foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  if {[$net getWire] ne $wire} {
    incr lost
  }
}
if {$lost > 0} {
  utl::error FLW 100 "$lost held nets lost their wires in the route"
}

set violations 0
set channel [open $build_dir/eco_drc.rpt r]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
utl::info FLW 94 "$violations router violations after the repair"
if {$violations > 0} {
  utl::error FLW 98 "the repair's route left $violations violations, see $build_dir/eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 95 "detailed route left nets open"
}
write_db $eco_db

# ============================================================================
# Extraction of the repaired database
# ============================================================================
extract_corners $build_dir/eco.spef
report_figures "repaired database, extracted"
