source [file join [file dirname [info script]] settings.tcl]
open_stage $flow_build/route_global.odb
set ::clock_tree_built 1
read_sdc $func_sdc
file mkdir $flow_build/reports
if {![grt::have_routes]} {
  if {![file exists $flow_build/route_global.guide]} { error "route_global.odb holds no global route and no guide file exists" }
  puts "route_global.odb holds no guides: reading $flow_build/route_global.guide"
  read_guides $flow_build/route_global.guide
}

# FILL
# Fill goes in ahead of detailed routing, so the router sees every cell. Decap cells break M1.b on IHP.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
# A report every five rounds shows whether the router converges while it runs.
set route_args [list -output_drc $flow_build/reports/route_drc.rpt -drc_report_iter_step 5 \
  -save_guide_updates -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Detailed wires can differ from the global route's, so each round of diodes is routed again, twice at most.
# The fill makes way for the diodes and goes back in after them.
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas_released sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $flow_build/reports/antenna.rpt
if {![design_is_routed]} { error "nets remain unrouted" }

write_db $flow_build/route.odb
write_def $flow_build/route.def
