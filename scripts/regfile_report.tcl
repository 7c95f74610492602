# ============================================================================
# regfile_report.tcl : register file area and read and writeback slack
# ============================================================================

source [file dirname [info script]]/../flow/scripts/platform.tcl

set database [env_default REGFILE_DB      $build_dir/placed.odb]
set pattern  [env_default REGFILE_PATTERN u_regfile/*]
if {![file exists $database]} {
  puts "FAIL regfile: $database does not exist"
  exit 1
}

# ============================================================================
# Design, corners and parasitics
# ============================================================================
read_db $database

# The macros have one typical view, which serves both corners. Some fast
# views arc their XOR gates differently from the slow ones (STA-1111).
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}

set spef_ss [env_default REGFILE_SPEF_SS ""]
set spef_ff [env_default REGFILE_SPEF_FF ""]
if {$spef_ss ne "" || $spef_ff ne ""} {
  foreach corner {ss ff} spef [list $spef_ss $spef_ff] {
    if {![file exists $spef]} {
      puts "FAIL regfile: no parasitics for corner $corner ($spef)"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} elseif {[llength [[ord::get_db_block] getRows]] > 0} {
  set_flow_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "no wires, unplaced"
}

# The SDC propagates the clock once the tree is built, and the functional
# mode holds scan_enable low.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# ============================================================================
# Area and registers
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells [get_cells -quiet $pattern]

set area      0.0
set flops     {}
set registers {}
foreach cell $cells {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^(SDFH|DFF)} [$master getName]]} {
    lappend flops $cell
    lappend registers $cell
  } elseif {[string match ICG* [$master getName]]} {
    lappend registers $cell
  }
}
puts [format "regfile %s: %d cells, %d flops, %.1f um2 (%s)" \
  $pattern [llength $cells] [llength $flops] $area $parasitics]

# ============================================================================
# Read and writeback slack
# ============================================================================
# Read paths start at the register flops and end at the operand registers.
# Writeback paths end at the flops and at the clock gates' enables.
set failures 0
puts [format "%-10s %-6s %-6s %10s  %s" group corner check slack_ps endpoint]
foreach group {read writeback} {
  if {$group eq "read"} {
    set objects $flops
    set ends    [list -from $flops]
  } else {
    set objects $registers
    set ends    [list -to $registers]
  }
  foreach corner {ss ff} {
    foreach check {max min} {
      set paths {}
      if {[llength $objects] > 0} {
        set paths [find_timing_paths {*}$ends -path_delay $check -corner $corner \
                     -group_path_count 1 -endpoint_path_count 1]
      }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      if {[llength $paths] == 0} {
        puts [format "%-10s %-6s %-6s %10s  %s" $group $corner $name none "FAIL no path"]
        incr failures
        continue
      }
      set path  [lindex $paths 0]
      set slack [sta::time_sta_ui [$path slack]]
      set verdict [expr {$slack < 0 ? "FAIL " : ""}]
      if {$slack < 0} {
        incr failures
      }
      puts [format "%-10s %-6s %-6s %10.1f  %s%s" $group $corner $name $slack \
              $verdict [get_full_name [$path pin]]]
    }
  }
}

if {$failures > 0} {
  puts "FAIL regfile: $failures of 8 figures missing or negative"
  exit 1
}
puts "PASS regfile: no negative slack on read or writeback paths"
