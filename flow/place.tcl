source [file join [file dirname [info script]] settings.tcl]
open_stage $flow_build/pdn.odb
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# PORT BUFFERS
# Every port that switches drives or is driven by one buffer of its own, placed with the rest, and sized later by
# repair for the wire that it drives.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# GLOBAL PLACEMENT
# Nets with hundreds of loads (resets, scan enable) are kept from the placer's rebuffering, which stops with RSZ-2008
# on the reset tree. repair_design buffers them after placement.
set block [ord::get_db_block]
# Nets of the register file's boxes stop the placer's rebuffering too (RSZ-2008, wire step options empty), those
# that fan out across the boxes and a write data net of 16 flops within one box alike.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} continue
  set groups [dict create]
  set fenced 0
  foreach term [$net getITerms] {
    set group [[$term getInst] getGroup]
    dict set groups $group 1
    if {$group ne "NULL" && [string match regfile_* [$group getName]]} { set fenced 1 }
  }
  if {[$net getITermCount] > 500 || [dict size $groups] > 1 || $fenced} {
    $net setDoNotTouch 1
    lappend wide_nets $net
  }
}
puts "placement: [llength $wide_nets] nets held from rebuffering"

# The legaliser keeps cells outside a group out of its region, and buffers and tie cells that repair put deep inside
# a large region found no site within reach (DPL-0036). A cell without a group that stands inside a region joins it,
# and the legaliser may move the others up to 500 um.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set homes {}
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    foreach box [[$group getRegion] getBoundaries] {
      lappend homes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach home $homes {
      lassign $home x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "placement: $adopted cells join the region they stand in"
}

# The placer counts every placement blockage against each region, 92,665 um2 of halo in a 9,145 um2 operand region,
# and diverges (GPL-0305). The halo blockages are therefore lifted while it runs, and the legaliser clears the halos.
# It also keeps the register file flops inside the fence's bounding box only, not the staircase, so the legaliser
# moves those outside it into the fence.
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -density $place_density
foreach halo $halos { odb::dbBlockage_create $block {*}$halo }
foreach net $wide_nets { $net setDoNotTouch 0 }
write_db $flow_build/place_global.odb

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
pull_select_buffers $block
adopt_new_cells
detailed_placement -max_displacement 500
write_db $flow_build/place_legal.odb

# Legalisation moves the register file flops into the staircase fence, so the wires are estimated again before
# timing repair and again before the report.
# Timing repair works without buffer moves. With them it strung 28 single-load buffers onto the map_tready path,
# and without a pass limit it spent over ten minutes on that one endpoint without gain.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 40 -sequence sizeup,swap,clone,split
pull_select_buffers $block
adopt_new_cells
detailed_placement -max_displacement 500
estimate_parasitics -placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
file mkdir $flow_build/reports
set violations [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set tns 0.0
foreach path $violations { set tns [expr {$tns + [get_property $path slack]}] }
set worst_paths {}
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 3 -endpoint_path_count 1] {
  lappend worst_paths [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst_paths [lsort -real -index 0 $worst_paths]

set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set report $flow_build/reports/place_timing.txt
set file [open $report w]
puts $file [format "slow corner, func mode: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
  [lindex $worst_paths 0 0] $tns [llength $violations]]
puts $file [format "%d cells, %.0f um2, banks %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach entry [lrange $worst_paths 0 2] {
  puts $file [format "%8.3f  %s -> %s" {*}$entry]
}
close $file
sta::redirect_file_append_begin $report
report_checks -scenes slow -path_delay max -group_path_count 3 -format end
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew}
sta::redirect_file_end
puts [exec head -6 $report]

write_db $flow_build/place.odb
