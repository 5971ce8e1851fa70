# Usage: openroad -exit checks/clock_tree.tcl with CLOCK_ODB set to the routed database.
#
# core_clk insertion and skew at each of sign-off's corners, on the parasitics that sign-off uses: the platform's
# extraction rules, which are nominal, with capacitance (coupling and ground) times 1.12 at slow, 1.0 at typical
# and 0.88 at fast. Each corner is timed in an openroad session of its own with only that corner's Liberty loaded.
#
#   CLOCK_ODB              the database (required)
#   CLOCK_WORK             folder for the corner SPEF files and clock_tree.txt (build/checks/clock_tree)
#   CLOCK_SPEF_DIR         read CORNER.spef from this folder instead of extracting, for example sign-off's own
#                          parasitics in build/signoff_eco3/parasitics; each must belong to CLOCK_ODB
#   CLOCK_INSERTION_LIMIT  a tighter insertion limit in ns for a trial; a looser one than the specification's is refused
#   CLOCK_SKEW_LIMIT       the same for skew
#
# A database without wires is timed on placement estimates, unscaled. The check fails on a missing database or
# SPEF file, a corner without a result, a line of a session's output that it cannot parse, a SPEF line that the
# reader rejects, SPEF files whose capacitance is not scaled as above, no clock sinks, or a clock net that the SPEF
# leaves without parasitics or with part of them (an open net), as well as on the limits.
set insertion_limit 2.7
set skew_limit 0.6
# corner, the SRAM's view, capacitance factor on the nominal rules
set corner_table {
  slow_1p08V_125C slow_1p08V_125C 1.12
  typ_1p20V_25C   typ_1p20V_25C   1.0
  fast_1p32V_m40C fast_1p32V_m55C 0.88
}
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set min_registers 8000

set check_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $check_dir]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc fail {message} {
  puts "CLOCK TREE FAIL $message"
  exit 1
}

# CORNER SESSION
# Each corner is timed in a session of its own, because with several corners loaded the arrival properties give the
# worst of them.
proc measure_corner {corner sram_corner spef} {
  global platform_dir sram_dir sram_master project_root min_registers
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
  read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
  read_db $::env(CLOCK_ODB)
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/fescue_rdp_func.sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    # Sign-off writes its SPEF with the divider | and names as its layout export gives them, without the escaped
    # slashes that the tree builder puts in clock buffer names under a kept module. Read such a file as sign-off
    # does.
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ni {/ | . :}} { error "no *DIVIDER in $spef" }
    if {$divider ne "/"} {
      set block [ord::get_db_block]
      foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
      }
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  if {$spef ne ""} { report_annotation $corner }

  set registers {}
  set srams {}
  set missing 0
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late in {inf -inf}} {
      incr missing
      continue
    }
    set cell [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {$cell eq $sram_master} {
      if {[get_property $pin lib_pin_name] eq "A_CLK"} { lappend srams [list [get_full_name $pin] $late] }
    } else {
      lappend registers $late
    }
  }
  if {![llength $registers]} { fail "$corner: no core_clk register clock pins found" }
  if {$missing > 0 || [llength $registers] < $min_registers} {
    fail "$corner: [llength $registers] register clock pins with an arrival, $missing without"
  }
  if {[llength $srams] != 8} { fail "$corner: [llength $srams] SRAM clock pins with an arrival, expected 8" }

  set all [concat $registers [lmap entry $srams {lindex $entry 1}]]
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set register_skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  puts [format "RESULT %s %d %.3f %.3f %.3f %.3f %.3f" $corner [llength $registers] $latest \
    [expr {$latest - $earliest}] $mean $earliest $register_skew]
  foreach entry [lsort -index 0 $srams] {
    lassign $entry name late
    puts [format "SRAM %s %s %.3f %.3f" $corner $name $late [expr {$mean - $late}]]
  }
}

# Nets of the clock network, by name: from every register clock pin up through the A or CLK pin of each driver
# (buffers, inverters, clock gates) to the port.
proc clock_nets {} {
  set nets {}
  set todo {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    lappend todo [[sta::sta_to_db_pin $pin] getNet]
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lreplace $todo end end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { lappend todo [$input getNet] }
      }
    }
  }
  return $nets
}

# Drivers whose nets the SPEF file leaves without parasitics or with part of them, and which of those are clock nets.
proc report_annotation {corner} {
  set block [ord::get_db_block]
  set clock [clock_nets]
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts {none 0 partly 0}
  set clock_counts {none 0 partly 0}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> found]} {
      set kind [expr {$found eq "unannotated" ? "none" : "partly"}]
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      dict incr counts $kind
      set pin [get_pins -quiet $driver]
      set net [expr {[llength $pin] ? [[sta::sta_to_db_pin $pin] getNet] : [[$block findBTerm $driver] getNet]}]
      if {$net ne "NULL" && [dict exists $clock [$net getName]]} {
        dict incr clock_counts $kind
        puts "UNANNOTATED $corner $kind [$net getName]"
      }
    }
  }
  puts "ANNOTATION $corner [dict size $clock] [dict get $counts none] [dict get $counts partly]\
    [dict get $clock_counts none] [dict get $clock_counts partly]"
}

if {[info exists ::env(CLOCK_CORNER)]} {
  if {[catch {measure_corner $::env(CLOCK_CORNER) $::env(CLOCK_SRAM_CORNER) $::env(CLOCK_SPEF)} message]} {
    fail "$::env(CLOCK_CORNER): $message"
  }
  exit 0
}

# LIMITS
# A trial may tighten a limit from the command line, never loosen it.
foreach {variable name} {CLOCK_INSERTION_LIMIT insertion_limit CLOCK_SKEW_LIMIT skew_limit} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set value $::env($variable)
    if {![string is double -strict $value] || $value <= 0 || $value > [set $name]} {
      fail "$variable $value is not a limit above 0 and at most the specification's [set $name] ns"
    }
    set $name $value
    lappend tightened "$variable=$value"
  }
}

# SPEF SCALE
# Total capacitance of the first nets of a SPEF file, in pF, with the file's C_UNIT applied, by net name.
proc spef_totals {spef count} {
  set file [open $spef]
  set unit ""
  set totals {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
      set unit [expr {$scale * [dict get {PF 1.0 FF 1e-3 NF 1e3} [string toupper $name]]}]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total] && $total > 0} {
      dict set totals $net $total
      if {[dict size $totals] >= $count} break
    }
  }
  close $file
  if {$unit eq "" || [dict size $totals] < $count} { fail "$spef: no C_UNIT or fewer than $count nets" }
  return [dict map {net total} $totals {expr {$total * $unit}}]
}

# The capacitance of each corner's file against the typical one's must be its factor, within 0.1%.
proc check_scale {spefs} {
  global corner_table
  set reference [spef_totals [dict get $spefs typ_1p20V_25C] 200]
  foreach {corner sram_corner factor} $corner_table {
    set totals [spef_totals [dict get $spefs $corner] 200]
    if {[dict keys $totals] ne [dict keys $reference]} { fail "$corner: the SPEF files are not of one extraction" }
    set ratio [expr {[tcl::mathop::+ {*}[dict values $totals]] / [tcl::mathop::+ {*}[dict values $reference]]}]
    if {abs($ratio / $factor - 1.0) > 0.001} {
      fail [format "%s: capacitance %.4f times the typical file's, expected %.2f" $corner $ratio $factor]
    }
  }
}

# PARASITICS
if {![info exists ::env(CLOCK_ODB)] || ![file isfile $::env(CLOCK_ODB)]} { fail "no database in CLOCK_ODB" }
set work [file normalize [expr {[info exists ::env(CLOCK_WORK)] && $::env(CLOCK_WORK) ne "" ? \
  $::env(CLOCK_WORK) : "build/checks/clock_tree"}]]
file mkdir $work
set spefs {}
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set spef_dir [file normalize $::env(CLOCK_SPEF_DIR)]
  foreach {corner sram_corner factor} $corner_table {
    if {![file isfile $spef_dir/$corner.spef]} { fail "$corner: no $spef_dir/$corner.spef" }
    dict set spefs $corner $spef_dir/$corner.spef
  }
  check_scale $spefs
  set source "read from $spef_dir"
} else {
  read_db $::env(CLOCK_ODB)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$routed} {
    # adjust_rc scales the extracted values, not those of the last call, so each corner gives its own factor.
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
      fail "extraction: $message"
    }
    foreach {corner sram_corner factor} $corner_table {
      if {$factor != 1.0} { adjust_rc -cc_factor $factor -gndc_factor $factor }
      write_spef $work/$corner.spef
      dict set spefs $corner $work/$corner.spef
      if {$factor != 1.0} { adjust_rc -cc_factor 1.0 -gndc_factor 1.0 }
    }
    check_scale $spefs
    set source "extracted with the platform's rules"
  } else {
    foreach {corner sram_corner factor} $corner_table { dict set spefs $corner "" }
    set source "estimated from placement"
  }
}

# CORNERS
set failures {}
set report {}
set sram_report {}
lappend report "core_clk insertion and skew over every register and SRAM clock pin of $::env(CLOCK_ODB)"
if {$source eq "estimated from placement"} {
  lappend report "parasitics estimated from placement, not scaled"
} else {
  lappend report "parasitics $source, capacitance [join [lmap {c s f} $corner_table {set f}] { / }] of nominal"
}
lappend report [format "%-16s %6s %10s %8s %10s %8s  %s" corner pins insertion skew "mean reg" "reg skew" \
  "drivers without parasitics"]
foreach {corner sram_corner factor} $corner_table {
  set status [catch {exec env CLOCK_CORNER=$corner CLOCK_SRAM_CORNER=$sram_corner \
      CLOCK_SPEF=[dict get $spefs $corner] openroad -no_init -no_splash -exit [info script] 2>@1} output]
  set lines [split $output \n]
  set session_failures [lsearch -all -inline $lines "CLOCK TREE FAIL *"]
  if {$status || [llength $session_failures]} {
    set message [expr {[llength $session_failures] ? [string range [lindex $session_failures 0] 16 end] : \
      "$corner: [lindex $lines end]"}]
    set errors [lsearch -all -inline -regexp $lines {^\[ERROR }]
    fail "$message[expr {[llength $errors] ? " ([lindex $errors 0])" : ""}]"
  }
  # Every line that the reader wrote about the SPEF file is a line of it that was not read, or a name that the
  # database does not have.
  set rejected [lsearch -all -inline -regexp $lines {\.spef line \d+}]
  if {[llength $rejected]} { fail "$corner: [llength $rejected] SPEF lines not read, first: [lindex $rejected 0]" }
  set result {}
  set leads {}
  set annotation {}
  set unannotated {}
  foreach line $lines {
    if {[regexp {^(RESULT|SRAM|ANNOTATION|UNANNOTATED) } $line]} {
      if {[regexp "^RESULT $corner (\\d+) (\\d+\\.\\d+) (\\d+\\.\\d+) (\\d+\\.\\d+) (-?\\d+\\.\\d+) (\\d+\\.\\d+)$" \
          $line -> pins latest skew mean earliest register_skew] && ![llength $result]} {
        set result [list $pins $latest $skew $mean $register_skew]
      } elseif {[regexp "^SRAM $corner (\\S+) (-?\\d+\\.\\d+) (-?\\d+\\.\\d+)$" $line -> name late lead]} {
        lappend leads $lead
      } elseif {[regexp "^ANNOTATION $corner (\\d+) (\\d+) (\\d+) (\\d+) (\\d+)$" $line -> nets none partly \
          clock_none clock_partly] && ![llength $annotation]} {
        set annotation [list $nets $none $partly [expr {$clock_none + $clock_partly}]]
      } elseif {[regexp "^UNANNOTATED $corner (none|partly) (\\S+)$" $line -> kind net]} {
        lappend unannotated $net
      } else {
        fail "$corner: line not understood: $line"
      }
    }
  }
  if {![llength $result]} { fail "$corner: no result in the session's output" }
  if {[dict get $spefs $corner] ne ""} {
    if {![llength $annotation]} { fail "$corner: no parasitic annotation in the session's output" }
    lassign $annotation clock_net_count none partly clock_missing
    if {$clock_missing != [llength $unannotated]} { fail "$corner: clock nets without parasitics not all named" }
    set annotated "$none none, $partly partly; clock nets $clock_missing of $clock_net_count"
    # Insertion and skew on a clock net with part of its parasitics or none are not those of the tree.
    if {$clock_missing} {
      set names [join [lrange $unannotated 0 7] ", "]
      lappend failures "$corner: $clock_missing clock nets without full parasitics: $names"
    }
  } else {
    set annotated "estimated"
  }
  if {[llength $leads] != 8} { fail "$corner: [llength $leads] SRAM lines, expected 8" }
  lassign $result pins latest skew mean register_skew
  lappend report [format "%-16s %6d %8.3f ns %5.3f ns %7.3f ns %5.3f ns  %s" $corner $pins $latest $skew $mean \
    $register_skew $annotated]
  if {$latest > $insertion_limit} { lappend failures "$corner insertion $latest ns over $insertion_limit" }
  if {$skew > $skew_limit} { lappend failures "$corner skew $skew ns over $skew_limit" }
  lappend sram_report [format "%-16s SRAM lead on the register mean %.3f to %.3f ns" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
set report [concat $report $sram_report]
set limits "limits: insertion $insertion_limit ns, skew $skew_limit ns over registers and SRAMs\
  (late arrivals, SDC derates); reg skew over the registers alone is not judged"
if {[info exists tightened]} { append limits ", tightened by [join $tightened {, }]" }
lappend report $limits

foreach line $report { puts $line }
set file [open $work/clock_tree.txt w]
puts $file [join $report \n]
close $file
if {[llength $failures]} {
  foreach failure $failures { puts "CLOCK TREE FAIL $failure" }
  exit 1
}
puts "CLOCK TREE PASS"
