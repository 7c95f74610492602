# ============================================================================
# corners.tcl : slow and fast corners for repair after the tree
# ============================================================================

# The macros have one typical view, which serves both corners under the
# SDC's 10% derate. Reading it for the second corner warns that the library
# already exists (STA-1140), and the one view is then used at both.
set fast_libs {}
foreach flavour {RVT LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}
foreach master $macro_masters {
  lappend fast_libs $lib_dir/$master.lib
}

proc read_corner_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Worst setup and hold endpoint at each corner, and the TNS over both
proc report_corner_slack {} {
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -format end -group_path_count 1 -digits 1
    report_checks -scenes $corner -path_delay min -format end -group_path_count 1 -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}
