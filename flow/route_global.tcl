source [file join [file dirname [info script]] settings.tcl]
open_stage $flow_build/cts.odb
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]
file mkdir $flow_build/reports

# GLOBAL ROUTE
set congestion $flow_build/reports/congestion.rpt
file delete $congestion
# Overflow left after 60 rounds is reported and passed to detailed routing, whose own repair can remove a little of
# it. The routing and DRC checks of sign-off judge the result. After 30 rounds run rel15-11 kept one edge over by
# one track.
global_route -congestion_iterations 60 -allow_congestion -congestion_report_file $congestion -verbose
set overflow 0
if {[file exists $congestion] && [file size $congestion] > 0} {
  set file [open $congestion]
  set overflow [regexp -all {violation type} [read $file]]
  close $file
  puts "GLOBAL ROUTE OVERFLOW: $overflow congested edges remain, see $congestion"
  write_db $flow_build/route_congested.odb
}

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Repair runs on the global route whether or not overflow is left. Skipping it with overflow left, as the flow
# once did because repair over tens of congested edges made no progress in 20 minutes, left run rel15-11 at
# -0.46 ns over one congested edge; trial t4 repaired over that one edge in about five minutes. The incremental
# route after the repair may leave congestion too, which detailed routing takes up.
# Setup repair here aims past the sign-off target. In run rel15-10 the extraction of the routed database read the
# write select paths 0.66 ns slower than this estimate (-0.79 ns against -0.13 ns), where the routed wires detour in
# the crowded centre, and the ECO round, which only resizes buffers for setup, could not recover that. With a
# margin of 0.5 ns the repair of trial t3 raised 708 endpoints from -0.48 ns to +0.21 ns on the estimate, with 273
# cells sized up and 43 buffers (+0.1% area).
set route_setup_margin 0.5
hold_class_words $block 1
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_passes 10 -sequence sizeup,swap,buffer -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
pull_select_buffers [ord::get_db_block]
detailed_placement
hold_class_words $block 0
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow_after 0
if {[file exists $congestion] && [file size $congestion] > 0} {
  set file [open $congestion]
  set overflow_after [regexp -all {violation type} [read $file]]
  close $file
  puts "GLOBAL ROUTE OVERFLOW AFTER REPAIR: $overflow_after congested edges remain"
}
if {![grt::have_routes]} { error "global route left no routes after the repair" }

# SECOND SETUP REPAIR
# The legalisation of the hold buffers and the incremental route undo part of the first repair: in trial t6 the
# repair ended at +0.013 ns and the route after it read -0.561 ns on the read select paths. Sizing alone on the new
# route's parasitics brought trial t7 to +0.02 ns.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -setup -skip_last_gasp -max_passes 10 -sequence sizeup,swap -setup_margin 0.2
detailed_placement
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow_after 0
if {[file exists $congestion] && [file size $congestion] > 0} {
  set file [open $congestion]
  set overflow_after [regexp -all {violation type} [read $file]]
  close $file
  puts "GLOBAL ROUTE OVERFLOW AFTER SECOND REPAIR: $overflow_after congested edges remain"
}
if {![grt::have_routes]} { error "global route left no routes after the second repair" }
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}

# ANTENNAS
# Antenna repair reroutes the nets that it gives diodes. Over congestion left after the repair it left no routes at
# all (run rel15-11), so it then waits for the detailed route stage, whose antenna rounds follow the routing.
# An incremental route that ends with congestion also leaves no guides in the database (rel15-11: detailed routing
# found none, and routing the whole design again after the repair left 13 congested edges and -0.72 ns), so the
# guides are written to a file as well, which detailed routing reads when the database holds none.
if {$overflow_after == 0} {
  repair_antennas_released sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_antennas
} else {
  puts "antenna repair left to detailed routing: $overflow_after congested edges"
}
if {![grt::have_routes]} { error "global route left no routes" }
write_guides $flow_build/route_global.guide
write_db $flow_build/route_global.odb
