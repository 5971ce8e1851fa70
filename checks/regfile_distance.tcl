# Usage: openroad -exit checks/regfile_distance.tcl with DISTANCE_ODB set to the database and SYNTH_NETLIST to its
# synthesized netlist.
set limit 600.0
set storage_count 2048
set operand_count 128
set path_limit 1000000

proc fail {message} {
  puts "DISTANCE FAIL $message"
  exit 1
}

# INPUTS
foreach name {DISTANCE_ODB SYNTH_NETLIST FLOW_HOME PDK_ROOT FLOW_THREADS FLOW_BUILD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DISTANCE_ODB SYNTH_NETLIST} {
  if {![file isfile $::env($name)]} { fail "no file at $name=$::env($name)" }
}
# A lower limit shows the truncation guard at work. A higher one is refused.
if {[info exists ::env(DISTANCE_PATH_LIMIT)] && $::env(DISTANCE_PATH_LIMIT) ne ""} {
  set asked $::env(DISTANCE_PATH_LIMIT)
  if {![string is integer -strict $asked] || $asked < 1 || $asked > $path_limit} {
    fail "DISTANCE_PATH_LIMIT $asked is not a count from 1 to $path_limit"
  }
  set path_limit $asked
}
set started [clock milliseconds]
set check_dir [file dirname [file normalize [info script]]]
if {[catch {source [file join [file dirname $check_dir] flow settings.tcl]} message]} {
  fail "cannot read the flow settings: $message"
}

proc kind_of {inst_name} {
  set leaf [lindex [split [regsub {\$.*} $inst_name {}] /.] end]
  return [regsub -all {\\?\[\d+\\?\]} $leaf {}]
}

proc pin_position {pin} {
  global position dbu
  if {[info exists position($pin)]} { return $position($pin) }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "[get_full_name $pin] is not a cell pin in the database" }
  set inst [$iterm getInst]
  if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
  set box [$iterm getBBox]
  set position($pin) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  return $position($pin)
}

# Paths from a register file flop output to a vertex, one for each sequence of pins. Only wire and combinational
# edges are followed, and only those that the SDC's constants, disabled timing and loop breaking leave on, so the
# count sees what path enumeration should see.
proc paths_to {vertex} {
  global path_count source_insts
  if {[info exists path_count($vertex)]} { return $path_count($vertex) }
  set path_count($vertex) 0
  set drivers [dict create]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]
        || [$edge is_disabled_cond_default]} continue
    set role [$edge role]
    if {$role in {wire combinational "tristate enable" "tristate disable"}} {
      dict set drivers [$edge from] 1
    } elseif {$role eq "Reg Clk to Q" && [dict exists $source_insts [[$vertex pin] instance]]} {
      dict set drivers source 1
    }
  }
  $edges finish
  set total 0
  foreach driver [dict keys $drivers] {
    incr total [expr {$driver eq "source" ? 1 : [paths_to $driver]}]
  }
  set path_count($vertex) $total
  return $total
}

proc measure {} {
  global limit storage_count operand_count path_limit dbu corner_libs func_sdc source_insts started

  # DESIGN AND CONSTRAINTS
  # The slow corner alone, as the pins of a path do not depend on the corner.
  set_thread_count $::env(FLOW_THREADS)
  foreach lib [dict get $corner_libs slow] {
    if {![file isfile $lib]} { fail "no Liberty file $lib" }
    read_liberty $lib
  }
  read_db $::env(DISTANCE_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { fail "no block in $::env(DISTANCE_ODB)" }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  read_sdc $func_sdc
  # A cell without a timing model has no arcs, so paths through it would go unseen.
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] ne ""} continue
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isSignal] && [$iterm getNet] ne "NULL"} { fail "[get_full_name $cell] has no Liberty cell" }
    }
  }

  # END REGISTERS
  set roles [dict create]
  foreach inst [regfile_flops $block] { dict set roles [$inst getName] source }
  foreach inst [operand_flops $block] { dict set roles [$inst getName] operand }
  set sources {}
  set operands {}
  set source_insts [dict create]
  set kind_of_inst [dict create]
  foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $roles $name]} continue
    if {[dict get $roles $name] eq "source"} {
      lappend sources $cell
      dict set source_insts $cell 1
      dict set kind_of_inst $cell [kind_of $name]
    } else {
      lappend operands $cell
    }
  }
  set storage [llength [lsearch -all [dict values $kind_of_inst] entry_q]]
  puts "register file flops: [llength $sources], $storage of them storage; operand registers: [llength $operands]"
  if {$storage != $storage_count || [llength $operands] != $operand_count} {
    fail "expected $storage_count storage flops and $operand_count operand registers"
  }
  # The functional mode holds scan enable low, so an operand register's scan data pin ends no path.
  set data_pins {}
  foreach cell $operands {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $pin] != 1} { fail "[get_full_name $cell] has no single D pin" }
    lappend data_pins $pin
    dict set is_data_pin $pin 1
  }

  # PATH ENUMERATION
  # Enumeration repeats a sequence of pins for the transitions along it, so paths are counted by their pins.
  set ends [find_timing_paths -from $sources -to $data_pins -path_delay max -unconstrained -unique_paths_to_endpoint \
    -group_path_count $path_limit -endpoint_path_count $path_limit]
  set enumerated [llength $ends]
  if {$enumerated >= $path_limit} { fail "enumeration stopped at its limit of $path_limit paths" }
  set seen [dict create]
  set per_endpoint [dict create]
  set start_kinds [dict create]
  set worst_extent -1.0
  set kind_worst [dict create]
  set kind_over [dict create]
  set over_starts [dict create]
  foreach end $ends {
    set pins [lmap point [get_property $end points] {get_property $point pin}]
    if {[dict exists $seen $pins]} continue
    dict set seen $pins 1
    set endpoint [lindex $pins end]
    dict incr per_endpoint $endpoint
    set start [[lindex $pins 0] instance]
    if {![dict exists $source_insts $start]} { fail "path from [get_full_name [lindex $pins 0]], not a register file flop" }
    if {![dict exists $is_data_pin $endpoint]} { fail "path to [get_full_name $endpoint], not an operand D pin" }
    dict set start_kinds [dict get $kind_of_inst $start] $start 1
    set clock_pin [get_pins -quiet -of_objects $start -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} { fail "[get_full_name $start] has no single clock pin" }
    set pins [linsert $pins 0 $clock_pin]

    # MANHATTAN EXTENT
    lassign [pin_position $clock_pin] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach pin $pins {
      lassign [pin_position $pin] x y
      if {$x < $x_min} { set x_min $x }
      if {$x > $x_max} { set x_max $x }
      if {$y < $y_min} { set y_min $y }
      if {$y > $y_max} { set y_max $y }
    }
    set extent [expr {$x_max - $x_min + $y_max - $y_min}]
    set kind [dict get $kind_of_inst $start]
    if {![dict exists $kind_worst $kind] || $extent > [dict get $kind_worst $kind]} { dict set kind_worst $kind $extent }
    if {$extent > $limit} {
      dict incr kind_over $kind
      dict set over_starts $kind $start 1
    }
    if {$extent > $worst_extent} {
      set worst_extent $extent
      set worst_pins $pins
    }
  }
  set measured [dict size $seen]

  # COMPLETENESS
  # Each D pin must have as many enumerated paths as the timing graph has sequences of pins leading to it.
  set short 0
  foreach pin $data_pins {
    set expected 0
    foreach vertex [$pin vertices] { incr expected [paths_to $vertex] }
    set found [expr {[dict exists $per_endpoint $pin] ? [dict get $per_endpoint $pin] : 0}]
    if {$found != $expected} {
      puts "[get_full_name $pin]: $found paths enumerated, $expected in the timing graph"
      incr short
    }
  }
  set storage_starts [expr {[dict exists $start_kinds entry_q] ? [dict size [dict get $start_kinds entry_q]] : 0}]
  set other_starts {}
  set reached 0
  dict for {kind insts} $start_kinds {
    incr reached [dict size $insts]
    if {$kind ne "entry_q"} { lappend other_starts "$kind [dict size $insts]" }
  }
  puts "paths measured: $measured, from $enumerated enumerated"
  puts "startpoints: $storage_starts storage flops and [expr {$reached - $storage_starts}] other register file flops\
    ([join $other_starts {, }]); [expr {[llength $sources] - $reached}] register file flops reach no operand register"
  puts "endpoints: [dict size $per_endpoint] operand registers"
  if {$short} { fail "$short operand registers whose enumerated paths differ from the timing graph's count" }
  if {$storage_starts != $storage_count} { fail "$storage_starts storage flops reach an operand register, not $storage_count" }
  if {[dict size $per_endpoint] != $operand_count} { fail "[dict size $per_endpoint] operand registers reached, not $operand_count" }

  # WORST PATH
  foreach kind [lsort [dict keys $kind_worst]] {
    set extent [dict get $kind_worst $kind]
    set over 0
    set flops 0
    if {[dict exists $kind_over $kind]} {
      set over [dict get $kind_over $kind]
      set flops [dict size [dict get $over_starts $kind]]
    }
    puts [format "from %-12s worst %6.1f um, %5d paths from %4d flops over %.0f um" $kind $extent $over $flops $limit]
  }
  puts [format "worst path, %d pins:" [llength $worst_pins]]
  foreach pin $worst_pins {
    lassign [pin_position $pin] x y
    puts [format "  %-64s (%8.2f, %8.2f)" [get_full_name $pin] $x $y]
  }
  puts [format "worst register file to operand extent: %.1f um (limit %.0f um), %.0f s" \
    $worst_extent $limit [expr {([clock milliseconds] - $started) / 1000.0}]]
  if {$worst_extent > $limit} { fail [format "%.1f um over %.0f um" $worst_extent $limit] }
  puts "DISTANCE PASS"
}

if {[catch measure message]} { fail "check could not run: $message" }
exit 0
