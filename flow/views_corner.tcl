# One corner's timing session on the routed database, shared by the Liberty views (flow/views_liberty.tcl) and the
# views check (checks/views_sta.tcl). Sourced after flow/settings.tcl.

# The kit's corners and the Liberty files of each. The SRAM's fast view is named for -55 C.
proc views_corner_libs {corner} {
  global platform_dir sram_dir sram_master
  set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
  return [list $platform_dir/lib/sg13g2_stdcell_$corner.lib $sram_dir/lib/${sram_master}_$sram_corner.lib]
}

# Libraries of the one corner, the database, its parasitics, then the SDC with the tree taken as built, so that the
# port budgets count from the mean clock arrival as in the flow and in sign-off.
proc views_open {corner odb spef sdc} {
  foreach path [list $odb $spef $sdc] {
    if {![file isfile $path]} { error "views: missing $path" }
  }
  foreach lib [views_corner_libs $corner] {
    if {![file isfile $lib]} { error "views: missing $lib" }
    read_liberty $lib
  }
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
