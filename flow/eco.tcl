source [file join [file dirname [info script]] settings.tcl]
# ECO_IN   stage read: ECO_IN.odb and its extraction ECO_IN.slow.spef, ECO_IN.fast.spef (default route)
# ECO_OUT  stage written: ECO_OUT.odb, .def, .slow.spef, .fast.spef and reports/ECO_OUT_timing.txt (default final)
# The flow runs the round twice: on the routed database (route to eco), and again after the clock trim (trim to
# final), whose later clocks take hold slack from the paths they capture (trial trim-r14).
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "final"}]
# ECO_TRUNK reroute (default): the clock trunk's nets lose their wires with the changed nets (see below); keep: only
# the nets on changed cells are routed again, so that a trimmed clock keeps its route.
set eco_trunk [expr {[info exists ::env(ECO_TRUNK)] ? $::env(ECO_TRUNK) : "reroute"}]
if {$eco_trunk ni {reroute keep}} { error "ECO_TRUNK must be reroute or keep, not $eco_trunk" }
open_stage $flow_build/$eco_in.odb
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $flow_build/reports

# EXTRACTED PARASITICS
# The route stage's SPEF comes from a session of its own, because extract_parasitics drops the router's patches.
foreach corner [dict keys $corner_libs] { read_spef -corner $corner $flow_build/$eco_in.$corner.spef }
set report $flow_build/reports/${eco_out}_timing.txt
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

# CLOCK TREE HELD
# The clock tree is held while the round edits. repair_design counts an antenna diode as fanout, so it buffered
# clock nets with eight sinks and a diode.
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

# EDITS READ OFF THE EXTRACTION
# Once the extraction is loaded, the repair commands judge each net they change on a wire load model (EST-0027),
# and the fitted estimate cannot stand in for the extraction: on signoff-4 it read +0.13 ns where the extraction kept
# -0.11 ns. On signoff-5, setup repair read +0.154 ns after one resize and two pin swaps, and hold repair -0.269 ns
# after its one buffer; the extraction after the round read +0.08 ns and -0.01 ns. The round therefore reads every
# edit off the extracted timing first and then makes them all, without judging them again; the extraction after
# the round shows the outcome.
# Targets: hold slack of 0.12 ns at every corner, setup slack of 0.05 ns, and a slew of 1.5 ns at slow at every load
# of a net (the Liberty limit is 2.507 ns). A hold endpoint gets its delay cell only with 1.5 ns of setup slack.
# The round's own routing moves hold slack: with a target of 0.05 ns, two scan inputs that had read 0.05 ns or more
# ended at -0.025 ns in sign-off (release-1.1). With 0.12 ns the round mended 500 endpoints (the most it reads) and
# sign-off's slack check read +0.101 ns hold and +0.092 ns setup on the same routed database (eco-12).
set eco_hold_target 0.12
set eco_setup_target 0.05
set eco_slew_target 1.5
set eco_hold_setup_room 1.5
proc eco_inst_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
# The centre of a load pin's shapes. A delay cell goes there, not at the load instance's corner: in run release-1.2
# the corner of bank 0's SRAM put the delay cells 500 to 630 um from its data pins, and each one drove that wire
# at 1.29 ns of slew against the pin's 0.595 ns limit.
proc eco_pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / double($dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / double($dbu)}]]
}

# Read first, change nothing. A query of slack_max between path ends invalidates them, so names come first.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_target -group_path_count 500 \
    -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [get_property $path_end endpoint]]
}
set setup_pins {}
foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_target -group_path_count 100 \
    -endpoint_path_count 1] {
  foreach point [get_property $path_end points] { lappend setup_pins [get_full_name [get_property $point pin]] }
}
set slow_drivers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set slew [get_property [get_pins [$load getName]] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $eco_slew_target} continue
    if {[$net isDoNotTouch]} {
      puts "eco: [$net getName] is held, so its slew of $worst ns stays"
      continue
    }
    lappend slow_drivers [list [$inst getName] [$net getName] $worst]
  }
}
# Gates of the smallest size on the failing setup paths whose output slew shows a long wire. In run rel15-11 the
# worst path at global route had a nor2_1 taking 0.49 ns to drive 0.04 pF, and in rel15-10 the write select paths
# had 0.6 to 0.8 ns stages behind nand3_1, nand2_1 and xor2_1, which resizing buffers alone could not recover.
set eco_gate_slew 0.3
set weak_gates {}
foreach name [lsort -unique $setup_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![regexp {^(sg13g2_\w+)_1$} $master -> base] || [regexp {^sg13g2_(buf|dly|s?df|s?dl|s?lgcp|tie|antenna)} $master]} continue
  if {[get_lib_cells -quiet */${base}_2] eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_gate_slew} continue
  # A stronger gate is about 0.23 ns faster at slow, and the round judges no edit for hold.
  if {[get_property $pin slack_min] < $eco_hold_target + 0.15} {
    puts "eco: $name keeps its size, hold slack [get_property $pin slack_min] ns"
    continue
  }
  lappend weak_gates [list [get_full_name $inst] $master ${base}_2 $slew]
}
set hold_pins {}
foreach name [lsort -unique $hold_ends] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set setup [get_property $pin slack_max]
  if {$setup > $eco_hold_setup_room} { lappend hold_pins $name } else { puts "eco: $name keeps its hold miss, setup slack $setup ns" }
}
set unbuffered_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffered 1
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { set buffered 0 }
    foreach load $loads {
      if {![regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} { set buffered 0 }
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && ![regexp {^sg13g2_buf} [[[$term getInst] getMaster] getName]]} { set buffered 0 }
    }
  } else continue
  if {!$buffered} { lappend unbuffered_ports [list [$bterm getName] [$net getName]] }
}
puts "eco: read [llength $hold_pins] hold endpoints, [llength [lsort -unique $setup_pins]] setup path pins,\
  [llength $weak_gates] weak gates on them,\
  [llength $slow_drivers] slow drivers, [llength $unbuffered_ports] unbuffered ports"

# Then change. Each slow driver gets a strong buffer at its output, which takes over the long wire.
set count 0
foreach item $slow_drivers {
  lassign $item inst_name net_name slew
  set inst [$block findInst $inst_name]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -location [eco_inst_location $inst] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  puts "eco: buffered $net_name after $inst_name (slew $slew ns)"
  incr count
}
# Weak buffers on the failing setup paths become buf_4.
foreach name [lsort -unique $setup_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[regexp {^sg13g2_buf_[12]$} $master]} {
    replace_cell $inst sg13g2_buf_4
    puts "eco: [get_full_name $inst] $master to sg13g2_buf_4"
  }
}
foreach item $weak_gates {
  lassign $item inst_name master stronger slew
  replace_cell [get_cells $inst_name] $stronger
  puts "eco: $inst_name $master to $stronger (slew $slew ns)"
}
# A hold endpoint with room for it gets a delay cell in front of its pin.
set count 0
foreach name $hold_pins {
  set pin [get_pins $name]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [eco_pin_location [sta::sta_to_db_pin $pin]] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  puts "eco: delay cell in front of $name"
  incr count
}
# Every input port but the clocks drives one buffer of its own, and every output port is driven by one.
set count 0
foreach item $unbuffered_ports {
  lassign $item port_name net_name
  set bterm [$block findBTerm $port_name]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name eco_port_$count -net_name eco_port_net_$count
  puts "eco: buffer at port $port_name"
  incr count
}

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
if {[llength $changed] && $eco_trunk eq "reroute"} {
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
  set route_args [list -output_drc $flow_build/reports/${eco_out}_drc.rpt -verbose 1]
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
}
check_antennas -report_file $flow_build/reports/${eco_out}_antenna.rpt
if {![design_is_routed]} { error "nets remain unrouted after the round" }

write_db $flow_build/$eco_out.odb
write_def $flow_build/$eco_out.def

# TIMING AFTER THE ROUND
net_instance_name_clash $block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_build/$eco_out.slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_build/$eco_out.fast.spef
foreach corner [dict keys $corner_libs] { read_spef -corner $corner $flow_build/$eco_out.$corner.spef }
set file [open $report a]
puts $file "after the round, [llength $changed] cells changed"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
# Slew and capacitance behind the round's cells, at every corner, on the round's own extraction. The round itself
# judges none of its edits, so this report is the first place a weak new cell on a long wire shows.
set file [open $report a]
puts $file "slew and capacitance after the round"
close $file
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]
