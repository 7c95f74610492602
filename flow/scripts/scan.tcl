# ============================================================================
# scan.tcl : replace every flip-flop of berea_cpe by its scan twin
# ============================================================================

source [file dirname [info script]]/platform.tcl

set pdn_db  [env_default PDN_ODB  $build_dir/pdn.odb]
set scan_db [env_default SCAN_ODB $build_dir/scan.odb]

read_db $pdn_db

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable and the temporary scan input
# ============================================================================
set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL"} {
  utl::error FLW 10 "berea_cpe has no scan_enable port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable_net
}

# Every SI is held low until placement orders the chains.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_inst   [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm [lindex $tie_low 1]] connect $tie_net

# ============================================================================
# Swap
# ============================================================================
# DFFHQNx1..x3 and SDFHx1..x3 both drive QN only, and SDFH gives QN = !D
# while SE is low, so the functional netlist is unchanged. In shift mode
# QN = !SI, so every chain inverts at each stage. The two masters differ in
# pins, so each flop is rebuilt under its own name rather than swapped in
# place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "no scan twin loaded for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

# A flop of any other kind would stay off the chains.
set others {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend others "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $others] > 0} {
  utl::error FLW 12 "[llength $others] flops without a scan twin: [lrange $others 0 9]"
}
if {$swapped == 0} {
  utl::error FLW 13 "no flops found to replace"
}
utl::info FLW 14 "$swapped flops replaced by SDFH scan flops"

global_connect

write_db $scan_db
