# STA of sample ports at one corner, for checks/views_check.py. The session loads that corner alone, as the Liberty
# view was written (flow/views_corner.tcl), and reads VIEWS_SDC: the views' SDC with each port budget against its
# clock alone. Clock uncertainty and derates are taken out, as the model leaves them out, and the outputs get the
# functional SDC's load. Each sampled port then gets a delay of 0 against its clock, so that
#   setup = period - setup slack,  hold = - hold slack,  clock to output = period - slack,
# which is what write_timing_model puts in the Liberty arcs. VIEWS_PORTS lists "port kind clock" triples
# (kind in, out, or test for a port that the functional case analysis holds). Results go to VIEWS_OUT, one line
# "port clock check transition value_ns endpoint", and the database's pin boxes to VIEWS_PINS when it is set.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corner.tcl]
views_open $::env(VIEWS_CORNER) $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)
# write_timing_model leaves the clock uncertainty and the on-chip variation derates out of its arcs (the chip adds
# its own to the model's arcs), so both are taken out here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach side {early late} { foreach kind {cell_delay net_delay} { set_timing_derate -$side -$kind 1.0 } }
# The views' SDC has no set_load, which the model would count twice; VIEWS_LOAD is the functional SDC's.
set_load $::env(VIEWS_LOAD) [all_outputs]

set out [open $::env(VIEWS_OUT) w]
proc measure {port kind clock} {
  global out
  set period [get_property [get_clocks $clock] period]
  set object [get_ports $port]
  if {$kind eq "test"} {
    unset_case_analysis $object
  }
  if {$kind in {in test}} {
    set_input_delay 0 -clock $clock $object
    foreach {check side} {setup max hold min} {
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $object -to [get_clocks $clock] -path_delay $side -group_path_count 1]
        if {![llength $ends]} { puts $out "$port $clock $check $rf none -"; continue }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        puts $out [format "%s %s %s %s %.5f %s" $port $clock $check $rf $value [get_full_name [get_property $end endpoint]]]
      }
    }
  } else {
    set_output_delay 0 -clock $clock $object
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to $object -path_delay max -group_path_count 1]
      if {![llength $ends]} { puts $out "$port $clock output $rf none -"; continue }
      set end [lindex $ends 0]
      set value [expr {$period - [get_property $end slack]}]
      puts $out [format "%s %s output %s %.5f %s" $port $clock $rf $value [get_full_name [get_property $end startpoint]]]
    }
  }
}
foreach {port kind clock} $::env(VIEWS_PORTS) { measure $port $kind $clock }
close $out

if {[info exists ::env(VIEWS_PINS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(VIEWS_PINS) w]
  set die [$block getDieArea]
  puts $file [format "die %.3f %.3f %.3f %.3f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$v / double($dbu)}}]]
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $file [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getIoType] \
          [[$box getTechLayer] getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]]
      }
    }
  }
  close $file
}
puts "views_sta: $::env(VIEWS_OUT)"
