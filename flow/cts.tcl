source [file join [file dirname [info script]] settings.tcl]
open_stage $flow_build/stitch.odb
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set block [ord::get_db_block]

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks. The builder spaces its buffers
# by Metal4 wire, and timing repair goes back to the platform's clock wire, which is slower.
repair_clock_inverters
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_8 -macro_clustering_size 8 -distance_between_buffers 400 \
  -apply_ndr none -repair_clock_nets
report_cts

# The tree is legalized before it is balanced. Legalizing it afterwards moved buffers in the register file by up
# to 120 um and made its gated registers 0.3 ns later than measured.
detailed_placement
estimate_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK NET HELPERS
proc net_driver {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return ""
}

proc pin_arrival {term} {
  return [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] { if {![$term isOutputSignal]} { incr count } }
  return $count
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc free_register_arrivals {skip} {
  global sram_master
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    if {[dict exists $skip [get_full_name $pin]]} continue
    if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] name] eq $sram_master} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }
  return $arrivals
}

proc driver_distance {net term} {
  set driver [net_driver $net]
  if {$driver eq ""} { return 1e9 }
  lassign [[$driver getInst] getLocation] x1 y1
  lassign [$term getAvgXY] found x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Moves a clock pin up its chain of buffers to the net whose arrival is nearest the wanted one. A net is taken
# only if it keeps within the fanout limit, its driver stands within the given reach of the pin and, when given,
# it passes the filter.
proc climb {term wanted reach {filter ""}} {
  set best [$term getNet]
  set best_error [expr {abs([pin_arrival $term] - $wanted)}]
  set net $best
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$filter ne "" && ![{*}$filter $net]} break
    set error [expr {abs([pin_arrival $input] - $wanted)}]
    if {$error < $best_error && [load_count $net] < 8 && [driver_distance $net $term] <= $reach} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [$term getNet]} {
    $term disconnect
    $term connect $best
    return 1
  }
  return 0
}

# FANOUT SPLIT
# The builder leaves a few root nets with 16 or 32 loads (ctrl_clk and two lane stage clocks). Their loads are
# cut into groups of eight by position, each behind a buffer of its own.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [load_count $net] <= 8} continue
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $term $x $y]
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  if {$groups > 8} { error "clock net [$net getName] has [llength $loads] loads, too many to split once" }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lsort -integer -index 2 [lrange $loads $first [expr {$first + $size - 1}]]]
    set x [expr {round([mean [lmap load $group {lindex $load 1}]])}]
    set y [expr {round([mean [lmap load $group {lindex $load 2}]])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_split_$split_count]
    set output [odb::dbNet_create $block clock_split_net_$split_count]
    incr split_count
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set term [lindex $load 0]
      $term disconnect
      $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  }
}
puts "inserted $split_count buffers to split clock nets over the fanout limit"
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Latency balancing hangs each SRAM at the end of a chain of delay buffers that serve SRAMs alone. Each SRAM clock
# pin moves up that chain to the tap nearest sram_lead ahead of the register mean, because the SRAM inputs need
# about 0.9 ns of hold at the slow corner.
proc sram_only {net} {
  global sram_master sram_only_nets
  if {[dict exists $sram_only_nets $net]} { return [dict get $sram_only_nets $net] }
  set only 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master getName] eq $sram_master} continue
    if {![string match sg13g2_buf_* [$master getName]]} { set only 0; break }
    set output [[$term getInst] findITerm X]
    if {[$output getNet] eq "NULL" || ![sram_only [$output getNet]]} { set only 0; break }
  }
  dict set sram_only_nets $net $only
  return $only
}

set register_mean [mean [free_register_arrivals {}]]
set sram_target [expr {$register_mean - $sram_lead}]
puts [format "register clock mean %.3f ns, SRAM target %.3f ns" $register_mean $sram_target]
set sram_only_nets [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lappend srams $inst
  set clock_pin [$inst findITerm A_CLK]
  set before [pin_arrival $clock_pin]
  climb $clock_pin $sram_target 1e9 sram_only
  puts [format "%s clock %.3f ns, moved to %s" [$inst getName] $before [[$clock_pin getNet] getName]]
}

# GATED BRANCHES
# The builder balances the clock gates against the free registers only coarsely: gated registers came out from
# 0.34 ns ahead of to 0.39 ns behind the free ones. Each gate whose registers are late moves up its feed chain,
# and each gate whose registers are early gets buffers ahead of its clock pin, until the middle of its registers
# sits on the free register mean at the slow corner.
set gate_tolerance 0.03
set gate_reach 500.0
set delay_cell sg13g2_buf_2
set delay_step 0.10

proc branch_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[is_clock_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[branch_sinks $output] }
    } else {
      lappend sinks $term
    }
  }
  return $sinks
}

proc clock_source {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[is_clock_buffer $inst] ? "A" : "CLK"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  set port [lindex [$net getBTerms] 0]
  return [expr {$port eq "" ? "" : [$port getName]}]
}

set gate_branches [dict create]
set gated_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
  set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
  dict set gate_branches $inst $sinks
  foreach term $sinks {
    dict set gated_pins [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"] 1
  }
}
puts "[dict size $gate_branches] clock gates on core_clk"

# Delay chain ahead of clock pins that share one net
proc delay_clock_pins {terms count} {
  global block delay_cell delay_buffers
  lassign [[[lindex $terms 0] getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set index [llength $delay_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clock_delay_$index]
    set output [odb::dbNet_create $block clock_delay_net_$index]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[lindex $terms 0] getNet]
    foreach term $terms {
      $term disconnect
      $term connect $output
    }
    [$buffer findITerm X] connect $output
    lappend delay_buffers $buffer
  }
}

# Gates below a net through buffers, or nothing when a register hangs there too. Dummy loads have no output.
proc gates_below {net} {
  set gates {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    } elseif {[is_clock_buffer $inst]} {
      set below [gates_below [$output getNet]]
      if {![llength $below]} { return {} }
      lappend gates {*}$below
    } else {
      return {}
    }
  }
  return $gates
}

set delay_buffers {}
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set target [mean [free_register_arrivals $gated_pins]]
  if {[llength $delay_buffers]} {
    set delay_step [mean [lmap buffer $delay_buffers {
      expr {[pin_arrival [$buffer findITerm X]] - [pin_arrival [$buffer findITerm A]]}
    }]]
  }
  set moved 0
  set delayed 0
  set worst 0.0
  set shifts [dict create]
  dict for {gate sinks} $gate_branches {
    set arrivals [lmap term $sinks {pin_arrival $term}]
    dict set shifts $gate [expr {$target - ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  }
  set stuck [dict create]
  dict for {gate shift} $shifts {
    if {abs($shift) > abs($worst)} { set worst $shift }
    if {abs($shift) <= $gate_tolerance} continue
    set clock_pin [$gate findITerm CLK]
    if {$shift < 0} {
      if {[climb $clock_pin [expr {[pin_arrival $clock_pin] + $shift}] $gate_reach]} {
        incr moved
      } else {
        set driver [net_driver [$clock_pin getNet]]
        if {$driver ne "" && [is_clock_buffer [$driver getInst]]} { dict set stuck [$driver getInst] 1 }
      }
      continue
    }
    set count [expr {int(round($shift / $delay_step))}]
    if {$count < 1} continue
    delay_clock_pins [list $clock_pin] $count
    incr delayed
  }

  # A late gate that cannot climb alone takes its feed buffer up with it, when every gate on that buffer is late.
  foreach buffer [dict keys $stuck] {
    set gates [gates_below [[$buffer findITerm X] getNet]]
    if {![llength $gates]} continue
    set shift [tcl::mathfunc::max {*}[lmap gate $gates {dict get $shifts $gate}]]
    if {$shift >= -$gate_tolerance} continue
    set input [$buffer findITerm A]
    incr moved [climb $input [expr {[pin_arrival $input] + $shift}] $gate_reach]
  }
  puts [format "gate round %d: free register mean %.3f ns, worst gate offset %+.3f ns, %d moved up, %d delayed, delay step %.3f ns" \
    $round $target $worst $moved $delayed $delay_step]
  if {!$moved && !$delayed} break
}

# LATE GATES WITHOUT A TAP
# A gate still more than tap_limit late after the rounds hangs on a chain whose nets are full or out of reach: in
# release-1.2, g_lane[0].u_lane/g_gate[5] hung 0.61 ns late on a leaf buffer 315 um away, fed from the register
# file's delay chain 640 um away, while a trunk net with three loads passed 250 um from it. Such a gate takes a
# buffer of its own, midway between it and the nearest ungated clock net that has room and arrives early enough,
# and then delay buffers at its clock pin to its wanted arrival. Each tap adds one buffer input to that net.
set tap_limit 0.2
set tap_cell sg13g2_buf_8
# The tap buffer and its wires take 0.15 to 0.3 ns; delay buffers at the pin make up the rest.
set tap_lead 0.3
set dbu [$block getDbUnitsPerMicron]
# A net on core_clk's own tree: buffers only, up to the core_clk port (not behind a gate, not on ctrl_clk).
proc ungated_net {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} { return [expr {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] core_clk] >= 0}] }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}
set tapped 0
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set target [mean [free_register_arrivals $gated_pins]]
  set late_gates {}
  dict for {gate sinks} $gate_branches {
    set arrivals [lmap term $sinks {pin_arrival $term}]
    set shift [expr {$target - ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    if {$shift < -$tap_limit} { lappend late_gates [list $gate $shift] }
  }
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [load_count $net] >= 8} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]] || ![ungated_net $net]} continue
    lappend candidates [list $net [pin_arrival $driver] {*}[[$driver getInst] getLocation]]
  }
  set pass_taps {}
  foreach item [lsort -real -index 1 $late_gates] {
    lassign $item gate shift
    set clock_pin [$gate findITerm CLK]
    set wanted [expr {[pin_arrival $clock_pin] + $shift}]
    lassign [$gate getLocation] gx gy
    set best ""
    set best_arrival -1.0
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if {[load_count $net] >= 8 || $arrival > $wanted - $tap_lead} continue
      if {(abs($x - $gx) + abs($y - $gy)) / double($dbu) > $gate_reach} continue
      if {$arrival > $best_arrival} { set best $candidate; set best_arrival $arrival }
    }
    if {$best eq ""} {
      puts [format "%s %.3f ns late: no clock net with room within %.0f um" [$gate getName] [expr {-$shift}] $gate_reach]
      continue
    }
    lassign $best net arrival x y
    set index $tapped
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] clock_tap_$index]
    set output [odb::dbNet_create $block clock_tap_net_$index]
    $output setSigType CLOCK
    $buffer setLocation [expr {($x + $gx) / 2}] [expr {($y + $gy) / 2}]
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $clock_pin connect $output
    incr tapped
    lappend pass_taps [list $gate $clock_pin $wanted $shift [$net getName] $arrival]
  }
  # Delay buffers at each tapped pin, read off one estimate for all taps of the pass.
  estimate_parasitics -placement
  set pass_delays {}
  foreach tap $pass_taps {
    lassign $tap gate clock_pin wanted
    lappend pass_delays [expr {max(0, int(round(($wanted - [pin_arrival $clock_pin]) / $delay_step)))}]
  }
  foreach tap $pass_taps count $pass_delays {
    if {$count} { delay_clock_pins [list [lindex $tap 1]] $count }
  }
  estimate_parasitics -placement
  foreach tap $pass_taps count $pass_delays {
    lassign $tap gate clock_pin wanted shift net_name arrival
    set arrivals [lmap term [dict get $gate_branches $gate] {pin_arrival $term}]
    puts [format "%s %.3f ns late: tapped %s (%.3f ns) with %d delay buffers, now %+.3f ns" [$gate getName] \
      [expr {-$shift}] $net_name $arrival $count \
      [expr {$target - ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]]
  }
  puts "tap pass $pass: [llength $late_gates] gates more than $tap_limit ns late, $tapped taps so far"
}

# BYPASSED BUFFERS
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [$output getITermCount] == 1 && [$output getBTermCount] == 0} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "removed $removed bypassed clock buffers"

# TRUNK RULE
# The trunk from the core_clk pin to the two tree roots near the centre of the band, and every branch below them
# that carries at least an eighth of the clock pins, takes double width and spacing.
proc clock_pin_count {net} {
  global pin_counts
  if {[dict exists $pin_counts $net]} { return [dict get $pin_counts $net] }
  set count 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
    set master [[$inst getMaster] getName]
    if {$output ne "" && [$output getNet] ne "NULL" && ([is_clock_buffer $inst] || $master eq "sg13g2_slgcp_1")} {
      incr count [clock_pin_count [$output getNet]]
    } elseif {![is_clock_buffer $inst] && ![string match sg13g2_inv_* $master]} {
      incr count
    }
  }
  dict set pin_counts $net $count
  return $count
}

create_ndr -name clock_trunk -width {Metal2:Metal5 0.4} -spacing {Metal2:Metal5 0.42}
set pin_counts [dict create]
set trunk_nets {}
set level [list [[$block findBTerm core_clk] getNet]]
set trunk_floor [expr {[clock_pin_count [lindex $level 0]] / 8}]
while {[llength $level]} {
  set next {}
  foreach net $level {
    lappend trunk_nets $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || ![is_clock_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [clock_pin_count $output] >= $trunk_floor} { lappend next $output }
    }
  }
  set level $next
}
puts "clock_trunk rule on [llength $trunk_nets] nets: [join [lmap net $trunk_nets {$net getName}] {, }]"

detailed_placement
global_connect
estimate_parasitics -placement

# TREE SUMMARY
set register_arrivals [free_register_arrivals {}]
set register_mean [mean $register_arrivals]
puts [format "core_clk registers %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$register_arrivals] \
  [tcl::mathfunc::max {*}$register_arrivals] $register_mean]
foreach inst $srams {
  set arrival [pin_arrival [$inst findITerm A_CLK]]
  puts [format "%s clock %.3f ns, lead %.3f ns" [$inst getName] $arrival [expr {$register_mean - $arrival}]]
}
write_db $flow_build/cts_tree.odb

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# TIMING REPAIR
hold_class_words [ord::get_db_block] 1
repair_timing -setup -skip_last_gasp -max_passes 40 -sequence sizeup,swap,clone,split
repair_timing -hold -hold_margin $hold_margin

# Hold is repaired again under the shift constraints, which time the chains with every clock gate open.
read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_sdc $func_sdc
pull_select_buffers [ord::get_db_block]
detailed_placement

# RESET RECOVERY
# Timing repair leaves recovery checks alone, and the reset release of the register file's write_select and
# class_writers registers arrives through a long chain of fanout buffers that hold repair loads further. Each
# such register whose own paths have the room gets its clock delayed by the missing recovery time plus
# recovery_margin, to no later than recovery_window after the earliest core_clk pin (SRAMs included), which
# keeps 0.1 ns of the 0.6 ns skew limit. Hold is then repaired again in both modes.
set recovery_margin 0.02
set recovery_window 0.5
estimate_parasitics -placement
set earliest_pin [tcl::mathfunc::min {*}[free_register_arrivals {}] {*}[lmap inst $srams {pin_arrival [$inst findITerm A_CLK]}]]
set latest_allowed [expr {$earliest_pin + $recovery_window}]
set balance_buffers [llength $delay_buffers]
set late_registers [dict create]
foreach cell [all_registers -clock core_clk] {
  set reset [get_pins -quiet [get_full_name $cell]/RESET_B]
  if {![llength $reset]} continue
  set slack [get_property $reset slack_max]
  if {![string is double -strict $slack] || $slack >= 0} continue
  set need [expr {$recovery_margin - $slack}]
  set clock [get_pins [get_full_name $cell]/CLK]
  set room [tcl::mathfunc::min [get_property [get_pins [get_full_name $cell]/Q] slack_max] \
    [expr {$latest_allowed - [get_property $clock arrival_max_rise]}]]
  set term [sta::sta_to_db_pin $clock]
  dict lappend late_registers [$term getNet] [list $term $need $room [get_full_name $cell]]
}
dict for {net entries} $late_registers {
  set count [expr {int(ceil([tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] / $delay_step))}]
  set fits {}
  foreach entry $entries {
    lassign $entry term need room name
    if {$room >= $count * $delay_step} {
      lappend fits $term
    } else {
      puts [format "%s: recovery short by %.3f ns, no room to delay its clock" $name [expr {$need - $recovery_margin}]]
    }
  }
  if {![llength $fits]} continue
  delay_clock_pins $fits $count
  puts [format "delayed %d register clocks on %s by %d buffers for recovery" [llength $fits] [$net getName] $count]
}

if {[llength $delay_buffers] > $balance_buffers} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  read_sdc $shift_sdc
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  read_sdc $func_sdc
  detailed_placement
}

hold_class_words [ord::get_db_block] 0
check_placement
estimate_parasitics -placement

# REPORTS
file mkdir $flow_build/reports
set report $flow_build/reports/cts_timing.txt
report_checks -path_delay max -group_path_count 3 -format end > $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
puts [exec cat $report]

write_db $flow_build/cts.odb
