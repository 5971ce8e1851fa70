source [file join [file dirname [info script]] settings.tcl]
# CLOCK TRIM
# One round of skew repair on a routed database, read off its extraction. The tree step builds the tree on
# placement estimates, and the branches come out up to 0.2 ns off them once routed and extracted (run trim-1), so the
# early branches are delayed here, by buffers in front of the highest clock pins whose sinks all want the delay, to
# bring every sink within trim_aim of the latest. The latest is never moved, so insertion does not grow.
#   TRIM_IN    stage read: TRIM_IN.odb and TRIM_IN.slow.spef, TRIM_IN.fast.spef under the build folder
#   TRIM_OUT   stage written: TRIM_OUT.odb, and reports/TRIM_OUT.txt
set trim_in $flow_build/$::env(TRIM_IN)
set trim_out $flow_build/$::env(TRIM_OUT)
# Every sink within trim_aim of the latest, by sg13g2_buf_2 stages of about 0.13 ns at the slow corner (0.12 to
# 0.14 ns measured in trim-1); a register is delayed only while the paths it launches keep trim_setup_margin.
set trim_aim 0.45
set trim_step 0.13
set trim_cell sg13g2_buf_2
set trim_setup_margin 0.05
open_stage $trim_in.odb
file mkdir $flow_build/reports
set trim_report [open $flow_build/reports/[file tail $trim_out].txt w]
proc note {text} {
  global trim_report
  puts $text
  puts $trim_report $text
  flush $trim_report
}
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner [dict keys $corner_libs] { read_spef -corner $corner $trim_in.$corner.spef }


# SINKS
# Late arrival at the slow corner (the latest of the two corners loaded) and, for each register, the worst setup
# slack of the paths it launches.
set arrival [dict create]
set room_setup [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[$db_pin getMTerm] getName] ni {CLK A_CLK}} continue
  set slack 9.0
  foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
    set value [get_property $out slack_max]
    if {[string is double -strict $value] && $value < $slack} { set slack $value }
  }
  dict set arrival $db_pin $late
  dict set room_setup $db_pin $slack
}
set latest [tcl::mathfunc::max {*}[dict values $arrival]]
set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
set floor [expr {$latest - $trim_aim}]
note [format "trim: %d sinks, %.3f to %.3f ns, floor %.3f ns" [dict size $arrival] $earliest $latest $floor]

# Each sink's need (delay to reach the floor) and room (delay before it passes the latest or its launch paths'
# setup margin).
set need [dict create]
set room [dict create]
dict for {pin late} $arrival {
  dict set need $pin [expr {max(0.0, $floor - $late)}]
  dict set room $pin [expr {max(0.0, min($latest - $late, [dict get $room_setup $pin] - $trim_setup_margin))}]
}

# TREE
# Clock nodes are buffers, inverters and clock gates, by the instance; each lists its sinks below.
proc is_node {term} {
  set master [[[$term getInst] getMaster] getName]
  return [expr {[[$term getMTerm] getName] in {A CLK} && [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dly)} $master]}]
}
proc out_net {inst} {
  foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return [$term getNet] } }
  return NULL
}
set subtree [dict create]
proc sinks_below {inst} {
  global subtree arrival
  set key [$inst getName]
  if {[dict exists $subtree $key]} { return [dict get $subtree $key] }
  set found {}
  set net [out_net $inst]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[dict exists $arrival $term]} { lappend found $term } elseif {[is_node $term]} {
        lappend found {*}[sinks_below [$term getInst]]
      }
    }
  }
  dict set subtree $key $found
  return $found
}

# PLAN
# From the root down, each node takes as many whole stages as every sink below it still needs (rounded to the
# nearest) and has room for; the rest is left to the nodes below, and last to the sink pins themselves.
set plan {}
set given [dict create]
proc plan_net {net offset} {
  global arrival need room trim_step plan given
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[dict exists $arrival $term]} {
      dict set given $term $offset
      continue
    }
    if {![is_node $term]} continue
    set sinks [sinks_below [$term getInst]]
    if {![llength $sinks]} continue
    set wanted [tcl::mathfunc::min {*}[lmap pin $sinks {expr {[dict get $need $pin] - $offset}}]]
    set space [tcl::mathfunc::min {*}[lmap pin $sinks {expr {[dict get $room $pin] - $offset}}]]
    set stages [expr {$wanted > 0 ? int($wanted / $trim_step + 0.5) : 0}]
    set stages [expr {min($stages, int($space / $trim_step + 1e-9))}]
    if {$stages > 0} { lappend plan [list $term $stages [llength $sinks]] }
    set child [out_net [$term getInst]]
    if {$child ne "NULL"} { plan_net $child [expr {$offset + $stages * $trim_step}] }
  }
}
plan_net [[$block findBTerm core_clk] getNet] 0.0
set pin_plan {}
set predicted {}
dict for {pin late} $arrival {
  set offset [expr {[dict exists $given $pin] ? [dict get $given $pin] : 0.0}]
  set left [expr {[dict get $need $pin] - $offset}]
  set stages [expr {$left > 0 ? int($left / $trim_step + 0.5) : 0}]
  set stages [expr {min($stages, int(([dict get $room $pin] - $offset) / $trim_step + 1e-9))}]
  if {$stages > 0} { lappend pin_plan [list $pin $stages 1] }
  lappend predicted [expr {$late + $offset + $stages * $trim_step}]
}
set node_stages [tcl::mathop::+ 0 {*}[lmap item $plan {lindex $item 1}]]
set pin_stages [tcl::mathop::+ 0 {*}[lmap item $pin_plan {lindex $item 1}]]
note [format "trim: %d node inputs (%d stages), %d sink pins (%d stages); predicted %.3f to %.3f ns, skew %.3f ns" \
  [llength $plan] $node_stages [llength $pin_plan] $pin_stages [tcl::mathfunc::min {*}$predicted] \
  [tcl::mathfunc::max {*}$predicted] [expr {[tcl::mathfunc::max {*}$predicted] - [tcl::mathfunc::min {*}$predicted]}]]

# CELLS BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# EDITS
# A chain of delay buffers in front of the pin, standing at the pin.
set count 0
foreach item [concat $plan $pin_plan] {
  lassign $item term stages
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set box [$term getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $name] -location $location \
      -buffer_name clock_trim_$count -net_name clock_trim_net_$count
    set net [$term getNet]
    set driver NULL
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $trim_cell} {
      error "no $trim_cell in front of $name after insert_buffer"
    }
    $net setSigType CLOCK
    incr count
  }
}
note "trim: $count delay buffers inserted"

# LEGALIZATION: only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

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
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr torn }
  }
}
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
note "trim: [llength $changed] cells changed, $torn wires removed"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set route_args [list -output_drc $flow_build/reports/[file tail $trim_out]_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas_released sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas
if {![design_is_routed]} { error "nets remain unrouted after the trim" }
write_db $trim_out.odb
note "trim: written $trim_out.odb"
close $trim_report
