# ============================================================================
# handoff.tcl : abstract, netlist, parasitics and constraints for integration
# ============================================================================

source [file dirname [info script]]/platform.tcl

set final_db    [env_default FINAL_ODB   $build_dir/final.odb]
set handoff_dir [env_default HANDOFF_DIR build/handoff]
set corner      [env_default HANDOFF_CORNER SS]
file mkdir $handoff_dir

read_db $final_db

# ============================================================================
# Views that do not depend on the corner
# ============================================================================
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/berea_cpe.lef
  write_verilog -remove_cells [get_lib_cells -quiet {TAPCELL* FILLER* DECAP*}] $handoff_dir/berea_cpe.v
}

# ============================================================================
# Timing view of one corner
# ============================================================================
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output. The SDC is read with
# the driving cells left out, so the view's arcs do not carry the port
# driver's delay.
set lib_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
      if {![string match *FAKE* $file]} {
        read_liberty $file
      }
    }
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_tile
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_of_tile set_driving_cell

source $platform_dir/setRC.tcl
if {[file exists $platform_dir/rcx_patterns.rules]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/berea_cpe_$corner.spef
  read_spef $handoff_dir/berea_cpe_$corner.spef
}

write_timing_model -library_name berea_cpe_$corner $handoff_dir/berea_cpe_$corner.lib
if {$corner eq "SS"} {
  write_sdc -no_timestamp $handoff_dir/berea_cpe_func.sdc
}
