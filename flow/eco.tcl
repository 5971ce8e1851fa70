source [file join [file dirname [info script]] settings.tcl]
open_stage $flow_build/route.odb
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $flow_build/reports

# EXTRACTED PARASITICS
# The route stage's SPEF comes from a session of its own, because extract_parasitics drops the router's patches.
foreach corner [dict keys $corner_libs] { read_spef -corner $corner $flow_build/route.$corner.spef }
set report $flow_build/reports/eco_timing.txt
set file [open $report w]
puts $file "before the round"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report

# CELLS BEFORE THE ROUND
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# The clock tree is held while the round repairs. repair_design counts an antenna diode as fanout, so it buffered
# clock nets with eight sinks and a diode.
# Repair works to the Liberty limits alone. Buffering every net above half the slew limit changed 1,287 cells in
# the register file, and detailed routing was still at 1,416 violations after five rounds.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isOutputSignal] && ![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} $master]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "eco: [llength $held] clock nets and clock buffers held"
remove_fillers
global_route -start_incremental
# Moves are judged on the extraction that was read above: a net that a move changes gets its parasitics from the
# incremental global route, every other net keeps the extracted ones. The fitted estimate, used in its place on
# signoff-4, read +0.13 ns where the extraction kept -0.11 ns (u_regfile/write_select[8]) and missed the -0.07 ns
# hold path, so the round changed 14 cells and mended neither. With overflow left, every such move had run the
# router's overflow rounds again (place-t8); global route now ends without overflow.
# Setup repair only sizes cells and swaps pins: its buffering moves build their trees from the incremental global
# route, and on signoff-3 that stopped the round with RSZ-0074 (a route that reached one of a net's two pins). The
# setup margin covers the change of the rerouted nets between this estimate and their final extraction.
set eco_setup_margin 0.05
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -max_passes 10 -sequence sizeup,swap
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move. The rest are locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach object $held { $object setDoNotTouch 0 }
check_placement

# WIRES OF CHANGED CELLS
# Every net on a new, resized or moved cell loses its wire, so the router takes it up again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
}
set torn 0
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr torn
    }
  }
}
# The router reroutes neighbours of the changed nets too, and it left seven clock trunk nets open where it took up
# their wires without a guide to route them again. The trunk nets therefore lose their wires with the changed ones
# and come back whole, from new guides.
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
puts "eco: [llength $changed] cells changed, $torn wires removed"
global_route -end_incremental

# ANTENNAS, FILL AND DETAILED ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
if {[llength $changed]} {
  set route_args [list -output_drc $flow_build/reports/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $flow_build/reports/eco_antenna.rpt
if {![design_is_routed]} { error "nets remain unrouted after the round" }

write_db $flow_build/final.odb
write_def $flow_build/final.def

# TIMING AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_build/final.slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_build/final.fast.spef
foreach corner [dict keys $corner_libs] { read_spef -corner $corner $flow_build/final.$corner.spef }
set file [open $report a]
puts $file "after the round, [llength $changed] cells changed"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
puts [exec cat $report]
