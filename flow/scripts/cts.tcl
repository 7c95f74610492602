# ============================================================================
# cts.tcl : clock tree and two-corner timing repair of berea_cpe
# ============================================================================

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl

set placed_db [env_default PLACED_ODB $build_dir/placed.odb]
set cts_db    [env_default CTS_ODB    $build_dir/cts.odb]

read_db $placed_db
read_corner_libraries
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_flow_parasitics

# The platform estimates clock wires at 51 ohm/um, where the M5 that carries
# the trunks has 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the registers, which costs hold buffers on every SRAM input. Their
# clock pins leave the net here and join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 40 "[dict size $macro_clock_pins] SRAMs taken off the clock net"

# ============================================================================
# Clock gates
# ============================================================================
# The wrappers instantiate the RVT ICGx1, and every gated branch then sets
# the latency that the rest of the tree is padded to. The SLVT ICGx2 has the
# same pins and function and takes about 20 ps off the whole tree.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ============================================================================
# Clock tree
# ============================================================================
# The tree starts from the middle of its sinks, near the die centre. SLVT
# buffers keep the insertion delay under 300 ps at SS for about 600 cells.
# With two corners loaded the builder picks a fast-corner cell for its dummy
# loads and stops (CTS-0118), so it balances without them.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# The port's BUFx2 cannot drive the trunks to both roots (90 ps), so one
# buffer beside the pin on the south edge drives them instead.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer \
  -net         clk \
  -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location    [list [expr {double([$clock_pin xMin]) / $dbu}] 1.5] \
  -buffer_name clkbuf_pin \
  -net_name    clknet_pin

# ============================================================================
# SRAMs on the register tree
# ============================================================================
# Driving cell of a net, or NULL at a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A clock net is ungated when only tree buffers lie between it and clk.
proc ungated {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every flop that a tree buffer clocks, with its place
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver    [net_driver $clock_net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaf_flops [list $inst {*}[centre [$inst getBBox]]]
  }
}

# Each SRAM gets a buffer of its own, a sibling of the leaf buffer of the
# nearest ungated flop, so it is clocked at the depth of the registers
# around it.
set index 0
dict for {inst iterms} $macro_clock_pins {
  lassign [centre [[lindex $iterms 0] getBBox]] pin_x pin_y
  set ranked {}
  foreach flop $leaf_flops {
    lassign $flop flop_inst x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop_inst]
  }
  set leaf_net NULL
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    if {[ungated $net]} {
      set leaf_net $net
      break
    }
  }
  if {$leaf_net eq "NULL"} {
    utl::error FLW 41 "no ungated register clock near [$inst getName]"
  }
  set leaf_buffer [net_driver $leaf_net]
  set parent_net  [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 42 "[$inst getName] clocked beside [$leaf_buffer getName]"
  incr index
}

global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# Constraints with the built tree
# ============================================================================
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree gives that arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

utl::info FLW 43 "timing after the tree, before repair"
report_corner_slack

# ============================================================================
# Repair at both corners
# ============================================================================
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
utl::info FLW 44 "timing after repair"
report_corner_slack
utl::info FLW 45 [format "mean register clock arrival %.1f ps at SS and %.1f ps at FF" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

sta::redirect_file_begin $build_dir/cts_timing.rpt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

write_db $cts_db
