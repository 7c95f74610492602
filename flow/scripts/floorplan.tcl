# ============================================================================
# floorplan.tcl : outline, keep-out, macros and pins of berea_cpe
# ============================================================================

source [file dirname [info script]]/platform.tcl

set netlist     [env_default NETLIST        $build_dir/synth.v]
set floorplan_db [env_default FLOORPLAN_ODB $build_dir/floorplan.odb]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_libraries
read_verilog $netlist
link_design berea_cpe
read_sdc $sdc_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
source [file dirname [info script]]/outline.tcl

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Southwest keep-out
# ============================================================================
# A fifth of the die width by a quarter of its height, reserved for the
# process and thermal monitor: no rows, cells or taps, and no wires on M1-M4.

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

odb::dbBlockage_create $block 0 0 [to_dbu $keepout_ux] [to_dbu $keepout_uy]

foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    0 0 [to_dbu $keepout_ux] [to_dbu $keepout_uy]
}

# Rows that reach into the keep-out restart at the first site east of it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < [to_dbu $keepout_uy]} {
    set row_start [expr {[$row_box xMin] + $site_width \
      * int(ceil(double([to_dbu $keepout_ux] - [$row_box xMin]) / $site_width))}]
    set site_count [expr {([$row_box xMax] - $row_start) / $site_width}]
    set row_name   [$row getName]
    set row_site   [$row getSite]
    set row_orient [$row getOrient]
    set row_y      [$row_box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $row_site $row_start $row_y \
      $row_orient HORIZONTAL $site_count $site_width
  }
}

# ============================================================================
# Macros
# ============================================================================
# Each store is flush with the north core edge and turned so that its pin
# edge faces the unit that uses it: MY faces east, R0 faces west.
proc find_macro {wrapper master} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [string match "*${wrapper}*u_macro" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 1 "$wrapper: [llength $matches] instances of $master"
  }
  return [lindex $matches 0]
}

proc place_store {wrapper master x orient {y_top ""}} {
  set inst   [find_macro $wrapper $master]
  set height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
  if {$y_top eq ""} {
    set y_top $::core_uy
  }
  set site_x [expr {$::core_lx + 0.054 * round(($x - $::core_lx) / 0.054)}]
  place_inst -name [$inst getName] -location [list $site_x [expr {$y_top - $height}]] \
    -orientation $orient -status FIRM
  return $inst
}

set mac_height 33.6
set mac_lower_top [expr {$core_uy - $mac_height}]

place_store u_record           fakeram_256x128      $record_x MY
place_store u_ucode            fakeram_256x64       $ucode_x  MY
place_store u_keys             fakeram_256x128      $keys_x   MY
set state [place_store u_state fakeram_256x128      $state_x  R0]

# The left MAC column abuts u_state back to back, since a channel narrower
# than the tap spacing would hold rows without taps.
set mac_left_x [expr {double([[$state getBBox] xMax]) / $dbu}]
place_inst -name [[find_macro u_mac_operand fakeregfile_128x64] getName] \
  -location [list $mac_left_x [expr {$core_uy - $mac_height}]] -orientation MY -status FIRM
place_inst -name [[find_macro u_mac_modulus fakeregfile_128x64] getName] \
  -location [list $mac_left_x [expr {$mac_lower_top - $mac_height}]] -orientation MY -status FIRM

place_inst -name [[find_macro u_mac_multiplicand fakeregfile_128x64] getName] \
  -location [list $mac_right_x [expr {$core_uy - $mac_height}]] -orientation R0 -status FIRM
place_inst -name [[find_macro u_mac_result fakeregfile_128x64] getName] \
  -location [list $mac_right_x [expr {$mac_lower_top - $mac_height}]] -orientation R0 -status FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows keep 2 um from every macro, which leaves room for hold buffers at the
# pin edges and keeps the M1/M2 rails off the macro boundary.
cut_rows -halo_width_x 2 -halo_width_y 2

# ============================================================================
# Pins
# ============================================================================
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly from low to high along one die edge, each centred on a
# track of its layer. Pins above split_at, if given, go on upper_layer.
proc place_edge_pins {names edge low high layer {upper_layer ""} {split_at ""}} {
  set count [llength $names]
  set step  [expr {($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set position [expr {$low + $step * $index}]
    set pin_layer $layer
    if {$split_at ne "" && $position > $split_at} {
      set pin_layer $upper_layer
    }
    set layer_db [$::tech findLayer $pin_layer]
    set width    [expr {double([$layer_db getWidth]) / $::dbu}]
    set grid     [$::block findTrackGrid $layer_db]
    if {$edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin   [expr {double([lindex $tracks 0]) / $::dbu}]
    set pitch    [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $::dbu}]
    set position [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
    switch $edge {
      west  { set location [list 0.12 $position];                          set size [list 0.24 $width] }
      east  { set location [list [expr {$::die_width - 0.12}] $position]; set size [list 0.24 $width] }
      south { set location [list $position 0.12];                          set size [list $width 0.24] }
    }
    place_pin -pin_name $name -layer $pin_layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Ingress on the west edge above the keep-out. Pins level with u_record use
# M6, which crosses the macro, and the rest use M4 straight into the rows.
set record_bottom [expr {$core_uy - 84.0}]
set ingress_pins [concat \
  [port_names ingress_ready] [port_names ingress_valid] [port_names ingress_start] \
  [port_names ingress_end] [port_names ingress_config] [port_names ingress_thread*] \
  [port_names ingress_data*]]
place_edge_pins $ingress_pins west [expr {$keepout_uy + 1.0}] [expr {$core_uy - 0.5}] \
  M4 M6 [expr {$record_bottom - 1.0}]

# Egress and completion on the east edge below the MAC stores.
set mac_bottom [expr {$mac_lower_top - $mac_height}]
set egress_pins [concat \
  [port_names completion_valid] [port_names completion_data*] \
  [port_names egress_ready] [port_names egress_valid] [port_names egress_start] \
  [port_names egress_end] [port_names egress_config] [port_names egress_thread*] \
  [port_names egress_data*]]
place_edge_pins $egress_pins east [expr {$core_ly + 0.5}] [expr {$mac_bottom - 1.0}] M4

# Clock, reset and scan on the south edge east of the keep-out, the clock at
# the middle of the die where the tree starts.
set die_middle [expr {$die_width / 2.0}]
place_edge_pins [port_names scan_in*] south [expr {$keepout_ux + 4.0}] [expr {$die_middle - 12.0}] M5
place_edge_pins [concat [port_names rst_n] [port_names clk] [port_names scan_enable]] \
  south [expr {$die_middle - 2.0}] [expr {$die_middle + 2.0}] M5
place_edge_pins [port_names scan_out*] south [expr {$die_middle + 10.0}] [expr {$die_middle + 50.0}] M5

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
      && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 2 "port [$bterm getName] has no place on the floorplan"
  }
}

write_db $floorplan_db
