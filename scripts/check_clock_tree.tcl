# ============================================================================
# check_clock_tree.tcl : insertion delay, port-register skew and clock slew
# ============================================================================

source [file dirname [info script]]/../flow/scripts/platform.tcl

set database [env_default CLOCK_DB $build_dir/cts.odb]
if {![file exists $database]} {
  puts "FAIL clock_tree: $database does not exist"
  exit 1
}

# ============================================================================
# One session per mode and corner
# ============================================================================
# The SDC's port delays carry a reference pin that a second read can't
# replace, and its mean arrival is for one corner, so each mode and corner
# is timed in an openroad session of its own.
if {![info exists ::env(CLOCK_MODE)]} {
  set failures 0
  foreach corner {SS FF} {
    foreach mode {func shift} {
      set ::env(CLOCK_MODE)   $mode
      set ::env(CLOCK_CORNER) $corner
      set status [catch {exec openroad -exit -no_splash [info script] 2>@1} output]
      set lines [lsearch -all -inline -regexp [split $output \n] {^(clock_tree|FAIL)}]
      if {$lines eq ""} {
        set lines [lrange [split $output \n] end-5 end]
      }
      puts [join $lines \n]
      if {$status != 0} {
        incr failures
      }
    }
  }
  if {$failures > 0} {
    puts "FAIL clock_tree: $failures of 4 mode and corner sessions missed or could not run"
    exit 1
  }
  puts "PASS clock_tree: insertion delay and port-register skew within the plan"
  exit 0
}

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# ============================================================================
# Design, corner and parasitics
# ============================================================================
read_db $database

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

set spef [env_default CLOCK_SPEF_$corner ""]
if {$spef ne "" && ![file exists $spef]} {
  puts "FAIL clock_tree $mode $corner: no parasitics ($spef)"
  exit 1
}
set routed [grt::have_routes]

# The SDC's loads are timed wrongly until the parasitics are read again, so
# they are read both before the SDC, for its mean arrival, and after it.
proc load_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
    return "extracted"
  }
  set_flow_parasitics
  if {$::routed} {
    estimate_parasitics -global_routing
    return "global-route estimate"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate"
}

load_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# With SE held at 1 the timer passes no clock edge through a clock gate, yet
# the gate's clock arc is the same cell in both modes. In shift mode the case
# value therefore moves from the port to the flops' own SE pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
  set scan_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_pins] == 0} {
    puts "FAIL clock_tree $mode $corner: no scan flop SE pins to hold at 1"
    exit 1
  }
  set_case_analysis 1 $scan_pins
}
set parasitics [load_parasitics]

set prefix [format "clock_tree %-5s %s" $mode $corner]
if {[llength [get_clocks -quiet clk]] == 0} {
  puts "FAIL $prefix: the SDC defines no clock clk"
  exit 1
}

# ============================================================================
# Clock tree pins
# ============================================================================
# Clock arrival midway between the early and late derated figures, or
# nothing where the clock does not arrive
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) == Inf || abs($late) == Inf} {
    incr ::unclocked
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

set unclocked    0
set tree_pins    {}
set tree_buffers 0
set sram_arrival {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend tree_pins $pin
    if {[[$inst getMaster] isBlock]} {
      lappend sram_arrival {*}[arrival $pin]
    } elseif {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      incr tree_buffers
    }
  }
}

set flop_arrival {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set flop_arrival [get_full_name $cell] [arrival $pin]
  }
}

if {$unclocked > 0} {
  puts "FAIL $prefix: $unclocked register or SRAM clock pins get no clock arrival"
  exit 1
}
if {$tree_buffers == 0 || [dict size $flop_arrival] == 0 || [llength $sram_arrival] == 0} {
  puts "FAIL $prefix: no clock tree ($tree_buffers buffers, [dict size $flop_arrival] flops,\
    [llength $sram_arrival] SRAM clock pins)"
  exit 1
}

# ============================================================================
# Registers on port paths
# ============================================================================
# Inputs are captured and outputs driven by one flop each, so the first
# register on a path from or to a port is the port register. Each search
# frees the paths of the one before, so their pins are taken at once.
set port_pins {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 5 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path startpoint]
}

set port_registers {}
foreach pin $port_pins {
  set name [get_full_name [get_cells -quiet -of_objects $pin]]
  if {[dict exists $flop_arrival $name]} {
    dict set port_registers $name [dict get $flop_arrival $name]
  }
}
if {[dict size $port_registers] == 0} {
  puts "FAIL $prefix: no register on a port path"
  exit 1
}

# ============================================================================
# Figures
# ============================================================================
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# The plan's limits bind at SS only. The environment can tighten them.
set latency_limit [expr {min(300, [env_default CLOCK_LATENCY_LIMIT 300])}]
set skew_limit    [expr {min(30,  [env_default CLOCK_SKEW_LIMIT    30])}]
set misses 0
proc judge {value limit} {
  if {$::corner ne "SS"} {
    return "reported"
  }
  if {$value > $limit} {
    incr ::misses
    return "FAIL, over $limit ps"
  }
  return "PASS, at most $limit ps"
}

puts "$prefix parasitics: $parasitics, [llength $tree_pins] tree pins, $tree_buffers tree buffers"

lassign [spread [dict values $flop_arrival]] low mean high
puts [format "%s register latency  %5d flops  min %6.1f  mean %6.1f  max %6.1f ps  %s" \
  $prefix [dict size $flop_arrival] $low $mean $high [judge $high $latency_limit]]

lassign [spread $sram_arrival] sram_low sram_mean sram_high
puts [format "%s SRAM latency      %5d pins   min %6.1f  mean %6.1f  max %6.1f ps  reported" \
  $prefix [llength $sram_arrival] $sram_low $sram_mean $sram_high]

# Port budgets count from the mean arrival of all registers, so the port
# registers are measured from that mean.
lassign [spread [dict values $port_registers]] port_low port_mean port_high
set skew [expr {max($mean - $port_low, $port_high - $mean)}]
puts [format "%s port skew         %5d flops  %+6.1f to %+6.1f ps from the mean (range %.1f)  %s" \
  $prefix [dict size $port_registers] [expr {$port_low - $mean}] [expr {$port_high - $mean}] \
  [expr {$port_high - $port_low}] [judge $skew $skew_limit]]

set worst_slew 0.0
set worst_pin  ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
puts [format "%s clock slew        worst %6.1f ps at %s  reported" $prefix $worst_slew $worst_pin]

exit [expr {$misses > 0}]
