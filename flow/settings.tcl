# THREADS AND PATHS
set flow_threads $::env(FLOW_THREADS)
set flow_build $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set func_sdc $project_root/constraints/fescue_rdp_func.sdc
set shift_sdc $project_root/constraints/fescue_rdp_shift.sdc

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

# LIBRARIES
# The SRAM's fast view is named for -55 C and the cells' for -40 C.
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# FLOORPLAN
set core_width 2217.12                  ;# 4,619 sites of 0.48 um, fixed at RTL freeze
set core_height 1477.98                 ;# 391 rows of 3.78 um, fixed at RTL freeze
set core_margin_x 10.08
set core_margin_y 11.34                 ;# the row grid counts from the die's origin
set sram_halo_side 40.0                 ;# west face of each row
set sram_halo_pins 20.0                 ;# pin face, towards the band
set operand_radius 105.0                ;# Manhattan, about the centre of the band
set operand_half_width 55.68            ;# 116 sites
set operand_half_height 49.14           ;# thirteen rows
set select_width 110.4                   ;# lane selects beside the operand registers, wide for the bank data from north and south
set select_half_height 64.26            ;# seventeen rows
set regfile_fence_radius 474.06         ;# regfile_distance less operand_half_width and select_half_height
set regfile_distance 594.0              ;# read path pin extent, 6 um inside the limit for cells the flow adds
set pull_limit $regfile_distance          ;# read path reach beyond which a buffer behind a read select register moves
set side_rectangles 3                   ;# rectangles a held read select side net drives, diodes counted within fanout 8
set regfile_control_area 3000.0         ;# a class's write selects and decode, and its gates, about 2,500 um2 after scan
set lane_width 307.2
set lane_half_height 345.24             ;# 91 rows each side
set input_rows 210                      ;# input FIFO in the southwest
set input_channel 20.16                 ;# west of it, for the port buffers
set map_width 80.16                      ;# map return select, east edge
set lane_gap 2.0                        ;# west of lane 0 and east of lane 1 from the fence
set target_utilization 0.50

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5                ;# the clock runs on the low-resistance layers, pins reached by via stacks
# The stock adjustments (0.65 and 0.5 on Metal2 and Metal3) left overflow at the centre of the band after 60 rounds,
# where the selects in front of the operand registers meet the class words and the bank returns. These left 57
# congested edges after 30 rounds, all at the select boxes (run place-t8).
set route_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}

# PLACEMENT
set place_density 0.62

# CLOCK TREE AND REPAIR
set hold_margin 0.08
# A wire longer than this is buffered. On the fitted estimate at the slow corner (2 ohm/um, 0.19 fF/um) a buf_4
# drives about 200 um before the wire costs more than a buffer stage.
set max_wire_length 250
set sram_lead 0.25                       ;# SRAM clock ahead of the register mean

# SCAN
set core_chains 10
set ctrl_chains 1
set max_chain_length 900

proc open_stage {odb} {
  global flow_threads corner_libs func_sdc platform_dir
  set_thread_count $flow_threads
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
  read_db $odb
  read_sdc $func_sdc
  estimate_rc
  if {[llength [[ord::get_db_block] getRows]]} { routing_setup }
}

# PARASITIC ESTIMATE
# The platform's layer values put Metal5 at 0.086 fF/um, where the routed database extracts 0.19, and carry no
# corner scaling. These are fitted to the extraction of the routed database of run eco-3 (31,595 nets over 20 um),
# with capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, as sign-off scales it.
proc estimate_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  foreach {corner scale} {slow 1.0 fast 0.7857} {
    foreach {layer resistance capacitance} {Metal2 2.62e-3 1.53e-4 Metal3 2.04e-3 1.94e-4 Metal4 0.75e-3 1.79e-4
        Metal5 1.07e-3 2.14e-4} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach kind {-signal -clock} {
      set_wire_rc -corner $corner $kind -resistance 1.99e-3 -capacitance [expr {1.94e-4 * $scale}]
    }
  }
}

proc routing_setup {} {
  global signal_layers clock_layers route_adjustments
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Instance paths of a module, from the hierarchical netlist, whose module names carry the path.
proc module_paths {module} {
  set file [open $::env(SYNTH_NETLIST)]
  set text [read $file]
  close $file
  set paths [lsort -dictionary [lmap {match path} [regexp -all -inline "\\nmodule \\\\?${module}\\\$fescue_rdp\\.(\\S+)" $text] {set path}]]
  if {![llength $paths]} { error "no instance of $module in $::env(SYNTH_NETLIST)" }
  return $paths
}

proc inside_path {inst path} {
  set plain [string map {\\ {} / .} [$inst getName]]
  return [string equal -length [expr {[string length $path] + 1}] $plain "$path."]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc regfile_flops {block} {
  set path [lindex [module_paths rdp_regfile] 0]
  set found {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [inside_path $inst $path]} { lappend found $inst }
  }
  return $found
}

# The floorplan buffers each read select line once for each rectangle that it reaches, so repair's trees stay inside
# one rectangle and the read paths within the bound that sized it. This guard finds any buffer behind a read select
# or route register whose path from its register to one of its end loads would still span more than pull_limit,
# with a select box cell and an operand register at their far corners, and moves it towards the point of its end
# loads' bounding box nearest the centre, deepest first, and only as far as that limit needs; it reports how many
# it moved. Moving hundreds of buffers inward crowded the centre until global route did not converge.
proc pull_select_buffers {block} {
  global operand_half_width select_width select_half_height pull_limit
  set operands [operand_flops $block]
  set xs [lmap inst $operands {lindex [$inst getLocation] 0}]
  set ys [lmap inst $operands {lindex [$inst getLocation] 1}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  set limits [lmap microns [list $operand_half_width [expr {$operand_half_width + $select_width}] $select_half_height $pull_limit] {
    expr {round($microns * $dbu)}
  }]
  set nets {}
  foreach inst [regfile_flops $block] {
    if {[regexp {read_(select|route)} [$inst getName]]} { lappend nets [list [[$inst findITerm Q] getNet] [$inst getLocation]] }
  }

  # Trees, root first, with the register that each buffer serves
  set tree {}
  set root_of [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net root
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      set cell [$term getInst]
      if {![$term isInputSignal] || [dict exists $seen [$cell getName]]} continue
      if {![regexp {^sg13g2_(buf|inv|dly)} [[$cell getMaster] getName]]} continue
      dict set seen [$cell getName] 1
      dict set root_of $cell $root
      lappend tree $cell
      foreach output [$cell getITerms] { if {[$output isOutputSignal]} { lappend nets [list [$output getNet] $root] } }
    }
  }

  # End loads, deepest first
  set ends [dict create]
  set moved 0
  foreach cell [lreverse $tree] {
    set points {}
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach term [[$output getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {[dict exists $ends $load]} { lappend points {*}[dict get $ends $load] } else { lappend points [$load getLocation] }
      }
    }
    dict set ends $cell $points
    if {![llength $points]} continue
    set group [$cell getGroup]
    if {[$cell isFixed] || ($group ne "NULL" && [string match *_select_group [$group getName]])} continue
    set location [$cell getLocation]
    set root [dict get $root_of $cell]
    set worst 0
    foreach point $points {
      set worst [expr {max($worst, [path_reach $point $location $root $centre_x $centre_y $limits])}]
    }
    if {$worst <= [lindex $limits 3]} continue

    # The least move towards that point that brings every path within the limit
    set target_x [inner_corner [lmap point $points {lindex $point 0}] $centre_x]
    set target_y [inner_corner [lmap point $points {lindex $point 1}] $centre_y]
    lassign $location start_x start_y
    set low 0.0
    set high 1.0
    for {set step 0} {$step < 12} {incr step} {
      set middle [expr {($low + $high) / 2}]
      set trial [list [expr {round($start_x + $middle * ($target_x - $start_x))}] \
                      [expr {round($start_y + $middle * ($target_y - $start_y))}]]
      set reach 0
      foreach point $points {
        set reach [expr {max($reach, [path_reach $point $trial $root $centre_x $centre_y $limits])}]
      }
      if {$reach <= [lindex $limits 3]} { set high $middle } else { set low $middle }
    }
    set x [expr {round($start_x + $high * ($target_x - $start_x))}]
    set y [expr {round($start_y + $high * ($target_y - $start_y))}]

    # Loads on both sides of the centre put the cell at the centre. It then goes beside the operand registers,
    # into the select register box on its loads' side.
    set home [region_at $block $x $y]
    if {$home eq "operand_region"} {
      set operand_box [lindex [[$block findRegion operand_region] getBoundaries] 0]
      set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      set row [expr {round(3.78 * $dbu)}]
      set y [expr {$mean_y >= $centre_y ? [$operand_box yMax] : [$operand_box yMin] - $row}]
      set home [region_at $block $x $y]
    }
    if {$group ne "NULL"} { $group removeInst $cell }
    $cell setLocation $x $y
    if {$home ne ""} { [lindex [[$block findRegion $home] getGroups] 0] addInst $cell }
    incr moved
  }
  puts "register file: [llength $tree] buffers behind the read select and route registers, $moved moved inward"
}

# The read select nets between the side and rectangle buffers are held from repair, and antenna repair cannot attach
# a diode to a held net (ODB-0373), so every held net is released while it runs.
proc repair_antennas_released {args} {
  set held [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $held { $net setDoNotTouch 0 }
  repair_antennas {*}$args
  foreach net $held { $net setDoNotTouch 1 }

  # Repair cannot buffer a held net, so its diodes must leave it within the fanout limit.
  foreach net $held {
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$loads > 8} { puts "WARNING: held net [$net getName] has $loads loads after antenna repair, over the fanout limit of 8" }
  }
}

# The class words' nets, from the register file's output through any buffers and inverters that placement put on
# them, held from repair or released. After placement no region keeps a new cell near its net, and in run rel15-11
# the one buffer that repair added at global route on a class word was legalised 225 um from its driver and its
# loads, where a read path through it spanned 640.1 um. Their drivers (nand4_1 and nand3_1) have no larger size in
# the library, so the class words stay as placement left them until the ECO round, which finds them released.
proc hold_class_words {block hold} {
  set nets [lmap net [$block getNets] {expr {[regexp {^rf_class_data\\?\[} [$net getName]] ? $net : [continue]}}]
  if {[llength $nets] != 128} { error "expected 128 class word nets (rf_class_data), found [llength $nets]" }
  set held 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    $net setDoNotTouch $hold
    incr held
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$term getInst] getMaster] getName]]} continue
      foreach output [[$term getInst] getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
    }
  }
  puts "register file: $held class word nets [expr {$hold ? {held from repair} : {released}}]"
}

# Extent of a read path through a buffer to an end load, in the load's quadrant, with the select box cell at its far
# corner and the operand register at the far side.
proc path_reach {load buffer root centre_x centre_y limits} {
  lassign $limits operand_x select_x select_y
  set sign_x [expr {[lindex $load 0] >= $centre_x ? 1 : -1}]
  set sign_y [expr {[lindex $load 1] >= $centre_y ? 1 : -1}]
  set xs [list [expr {-$operand_x}] $select_x]
  set ys [list [expr {-$select_y}] $select_y]
  foreach point [list $load $buffer $root] {
    lappend xs [expr {$sign_x * ([lindex $point 0] - $centre_x)}]
    lappend ys [expr {$sign_y * ([lindex $point 1] - $centre_y)}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A net must not share an instance's name. A SPEF reader takes a net's internal nodes (name:index) for pins of the
# instance of that name (STA-1652, pin not found), and the net's parasitic network breaks. In run rel15-13 the 1,319
# read select side and rectangle nets carried their buffers' names, and the ECO round read their timing so.
proc net_instance_name_clash {block} {
  set names [dict create]
  foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
  set clashes [lmap net [$block getNets] {expr {[dict exists $names [$net getName]] ? [$net getName] : [continue]}}]
  if {[llength $clashes]} {
    error "[llength $clashes] nets share an instance's name, which a SPEF file cannot tell apart; the first is [lindex $clashes 0]"
  }
  puts "names: no net shares an instance's name"
}

# A cell moved into a region joins it, or the legaliser would move it out again, up to hundreds of microns.
proc region_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return [$region getName] }
    }
  }
  return ""
}

proc inner_corner {values centre} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$low >= $centre} { return $low }
  if {$high <= $centre} { return $high }
  return $centre
}

proc operand_flops {block} {
  set lanes [module_paths rdp_lane]
  set found {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set leaf [lindex [split [$inst getName] /] end]
    if {![string match operand_* $leaf]} continue
    foreach lane $lanes {
      if {[inside_path $inst $lane]} { lappend found $inst; break }
    }
  }
  return $found
}

# Pins in edge order: {pin edge layer position_um}.
proc read_pin_order {file_name} {
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -regexp -matchvar match -- $line {
      {^edge (west|north|east|south) (\S+) ([0-9.]+) ([0-9.]+)$} {
        lassign [lrange $match 1 end] edge layer position pitch
      }
      {^gap ([0-9.]+)$} {
        set position [expr {$position + [lindex $match 1] - $pitch}]
      }
      {^(\w+)\[(\d+):(\d+)\]$} {
        lassign [lrange $match 1 end] bus first last
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend pins [list "$bus\[$bit\]" $edge $layer $position]
          set position [expr {$position + $pitch}]
        }
      }
      {^(\w+)$} {
        lappend pins [list [lindex $match 1] $edge $layer $position]
        set position [expr {$position + $pitch}]
      }
      default { error "$file_name: cannot read '$line'" }
    }
  }
  return $pins
}
