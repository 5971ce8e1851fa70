source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }

# SYNTHESIS BUFFERS AND TIES
# ABC's buffers are taken out here, and placement repairs the netlist on real wire lengths instead.
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers

# OUTLINE
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 share the cells' grid, 0.48 um in x and 0.42 um in y, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
routing_setup

# SRAM BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend banks [list [$inst getName] $inst] }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8} { error "expected 8 banks of $sram_master, found [llength $banks]" }

set sram [[lindex $banks 0] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set row_x0 [expr {$core_x1 - 4 * $sram_width}]

# B0 to B3 along the south edge, pins facing north; B4 to B7 along the north edge, pins facing south
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$row_x0 + $column * $sram_width}]
  if {$index < 4} {
    $inst setOrient MX
    set y $core_y0
  } else {
    $inst setOrient R0
    set y [expr {$core_y1 - $sram_height}]
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "bank B%d %s at (%.2f, %.2f) %s" $index [$inst getName] $x $y [$inst getOrient]]
}

cut_rows

# HALOS
# Hard placement blockages keep cells off each row's pin face and off the west face of its first bank. cut_rows
# ignored its halo options here, and the instance halo of odb swaps sides once mirrored.
set halo_x0 [expr {$row_x0 - $sram_halo_side}]
foreach {y0 y1} [list \
  $core_y0 [expr {$core_y0 + $sram_height + $sram_halo_pins}] \
  [expr {$core_y1 - $sram_height - $sram_halo_pins}] $core_y1] {
  odb::dbBlockage_create $block [dbu $halo_x0] [dbu $y0] [dbu $row_x0] [dbu $y1]
}
odb::dbBlockage_create $block [dbu $row_x0] [dbu [expr {$core_y0 + $sram_height}]] \
  [dbu $core_x1] [dbu [expr {$core_y0 + $sram_height + $sram_halo_pins}]]
odb::dbBlockage_create $block [dbu $row_x0] [dbu [expr {$core_y1 - $sram_height - $sram_halo_pins}]] \
  [dbu $core_x1] [dbu [expr {$core_y1 - $sram_height}]]

# PINS
set pin_width 0.2
set pin_length 1.0
set inset [expr {$pin_length / 2.0}]
foreach entry [read_pin_order $flow_dir/pin_order.cfg] {
  lassign $entry pin edge layer position
  switch $edge {
    west  { set location [list $inset $position];                      set size [list $pin_length $pin_width] }
    east  { set location [list [expr {$die_width - $inset}] $position];  set size [list $pin_length $pin_width] }
    north { set location [list $position [expr {$die_height - $inset}]]; set size [list $pin_width $pin_length] }
    south { set location [list $position $inset];                      set size [list $pin_width $pin_length] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] is missing from pin_order.cfg" }
}

# REGIONS
# The register file sits in a fence about the centre of the band, with the operand registers at its centre and the
# lanes' selects in a box on each side of them, bits 0 to 15 to the west and 16 to 31 to the east. Classes 0 and 1
# take the north half and classes 2 and 3 the south, and each quadrant holds the bits of its side for the two
# classes of its half, so no class word crosses the centre. Every bit of one class's sixteen entries stays in one
# box with its 16:1 read select. The read and route select registers of a half sit in a box on the centre line,
# between the operand registers and the fence.
#
# A read path runs from a storage flop or a select register through the 16:1 select, a lane select and the
# operand register, and the Manhattan extent of its pins is held to regfile_distance. Within a quadrant's box whose
# far corner is (x, y) from the centre, that extent is at most max(x, select box's far edge) + max(y, select
# register box's top) + operand_half_width + select_half_height, so each box ends where this reaches the limit. The
# placer keeps a region's cells within its bounding box alone, so a quadrant is cut into rectangles, one region
# each: a box beside the select box, then bands of sixteen rows, each kept while it is at least band_min_width wide
# and the select box alone leaves room. Bits go to the boxes in proportion to area.
set site_width 0.48
set row_height 3.78
set band_height [expr {16 * $row_height}]
# The placer's rebuffering fails on a box narrower than this (RSZ-2008, wire step options empty).
set band_min_width 100.0
set band_y0 [expr {$core_y0 + $sram_height}]
set band_y1 [expr {$core_y1 - $sram_height}]
set centre_x [expr {$core_x0 + round((($row_x0 + $core_x1) / 2.0 - $core_x0) / $site_width) * $site_width}]
set centre_y [expr {$core_y0 + round((($band_y0 + $band_y1) / 2.0 - $core_y0) / $row_height) * $row_height}]
proc sites {microns} { return [expr {floor($microns / $::site_width + 1e-6) * $::site_width}] }

if {$operand_half_width + $operand_half_height > $operand_radius} { error "operand rectangle reaches beyond $operand_radius um" }
set operand_region [odb::dbRegion_create $block operand_region]
$operand_region setRegionType EXCLUSIVE
odb::dbBox_create $operand_region [dbu [expr {$centre_x - $operand_half_width}]] [dbu [expr {$centre_y - $operand_half_height}]] \
  [dbu [expr {$centre_x + $operand_half_width}]] [dbu [expr {$centre_y + $operand_half_height}]]

# Boxes of one quadrant as {x_near x_far y_near y_far}, offsets from the centre.
set select_x_far [expr {$operand_half_width + $select_width}]
set select_top [expr {$select_half_height + $band_height}]
set decode_top [expr {$select_top + $band_height}]
set reach [expr {$regfile_distance - $operand_half_width - $select_half_height}]
if {$reach > $regfile_fence_radius + 0.01} { error "fence radius $regfile_fence_radius um is below the read path's reach $reach um" }
set quadrant_boxes {}
set x_near $select_x_far
set y_near 0.0
set y_far $select_half_height
while {1} {
  set x_limit [expr {$reach - max($y_far, $select_top)}]
  if {$x_limit < $select_x_far} break
  set x_far [sites $x_limit]
  if {$x_far - $x_near < $band_min_width} break
  lappend quadrant_boxes [list $x_near $x_far $y_near $y_far]
  set y_near $y_far
  set y_far [expr {$y_far + $band_height}]
  set x_near [expr {$y_near < $decode_top - 1e-6 ? $operand_half_width : 0.0}]
}
set box_areas [lmap box $quadrant_boxes {lassign $box x0 x1 y0 y1; expr {($x1 - $x0) * ($y1 - $y0)}}]
set quadrant_area [tcl::mathop::+ {*}$box_areas]
# The second box also holds its class's write selects and clock gates, so it takes fewer bits.
set bit_areas [lreplace $box_areas 1 1 [expr {[lindex $box_areas 1] - $regfile_control_area}]]
set bit_area [tcl::mathop::+ {*}$bit_areas]

# Class of an address, as the register file's class_of: the parities of bits 4:0 and of bit 5 with bits 4:1.
proc class_of {address} {
  set low 0
  set middle 0
  for {set bit 0} {$bit < 5} {incr bit} { set low [expr {$low ^ (($address >> $bit) & 1)}] }
  for {set bit 1} {$bit < 5} {incr bit} { set middle [expr {$middle ^ (($address >> $bit) & 1)}] }
  return [expr {($low << 1) | ((($address >> 5) & 1) ^ $middle)}]
}
proc half_of {class} { return [expr {$class < 2 ? "north" : "south"}] }
proc side_of {class} { return [expr {$class % 2 ? "east" : "west"}] }

# Quadrant boxes take each bit of both classes in turn, lowest bits beside the select box.
set bit_groups [dict create]
set box_slots {}
foreach half {north south} sign_y {1 -1} classes {{0 1} {2 3}} {
  foreach side {west east} sign_x {-1 1} first_bit {0 16} {
    set slots {}
    for {set bit $first_bit} {$bit < $first_bit + 16} {incr bit} {
      foreach class $classes { lappend slots [list $class $bit] }
    }
    set first 0
    set covered 0.0
    foreach box $quadrant_boxes area $bit_areas index [lrange {0 1 2 3 4 5 6 7 8 9 10 11} 0 [expr {[llength $quadrant_boxes] - 1}]] {
      lassign $box x_near x_far y_near y_far
      set xs [lsort -real [list [expr {$centre_x + $sign_x * $x_near}] [expr {$centre_x + $sign_x * $x_far}]]]
      set ys [lsort -real [list [expr {$centre_y + $sign_y * $y_near}] [expr {$centre_y + $sign_y * $y_far}]]]
      set region [odb::dbRegion_create $block regfile_${half}_${side}_b$index]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region [dbu [lindex $xs 0]] [dbu [lindex $ys 0]] [dbu [lindex $xs 1]] [dbu [lindex $ys 1]]
      set group [odb::dbGroup_create $region regfile_${half}_${side}_b${index}_group]
      set covered [expr {$covered + $area}]
      set last [expr {round([llength $slots] * $covered / $bit_area) - 1}]
      foreach slot [lrange $slots $first $last] { dict set bit_groups $slot $group }
      if {$half eq "north" && $side eq "west"} { lappend box_slots [expr {$last - $first + 1}] }
      set first [expr {$last + 1}]
    }
  }
}

# Select registers of a half, on the centre line beyond the operand registers.
set select_register_groups [dict create]
foreach half {north south} sign_y {1 -1} {
  set ys [lsort -real [list [expr {$centre_y + $sign_y * $operand_half_height}] [expr {$centre_y + $sign_y * $select_top}]]]
  set region [odb::dbRegion_create $block regfile_${half}_select]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$centre_x - $operand_half_width}]] [dbu [lindex $ys 0]] \
    [dbu [expr {$centre_x + $operand_half_width}]] [dbu [lindex $ys 1]]
  dict set select_register_groups $half [odb::dbGroup_create $region regfile_${half}_select_group]
}

# Their address decode, in a box of the same width beyond them, so its outputs run straight in.
set decode_groups [dict create]
foreach half {north south} sign_y {1 -1} {
  set ys [lsort -real [list [expr {$centre_y + $sign_y * $select_top}] [expr {$centre_y + $sign_y * $decode_top}]]]
  set region [odb::dbRegion_create $block regfile_${half}_decode]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$centre_x - $operand_half_width}]] [dbu [lindex $ys 0]] \
    [dbu [expr {$centre_x + $operand_half_width}]] [dbu [lindex $ys 1]]
  dict set decode_groups $half [odb::dbGroup_create $region regfile_${half}_decode_group]
}
puts [format "register file fence: %d boxes a quadrant, %.0f um2 a quadrant, reach %.2f um, class bits by box %s" \
  [llength $quadrant_boxes] $quadrant_area $reach $box_slots]

# Each flop goes with the tie cell that holds its reset pin high, so the placer keeps the tie beside it.
proc with_tie {inst} {
  set cells [list $inst]
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return $cells }
  foreach term [[$reset getNet] getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_tiehi"} { lappend cells $driver }
  }
  return $cells
}

# Storage flops go to the box of their class and bit, and the read selects and routes to the select register box of
# their half. The write selects and routes, the clash monitors and the entries' clock gates, which no read path
# passes, join the second box of the class's quadrant.
set write_groups [dict create]
foreach class {0 1 2 3} {
  set half [half_of $class]
  set side [side_of $class]
  dict set write_groups $class [[$block findRegion regfile_${half}_${side}_b1] getGroups]
}
set placed 0
set read_registers {}
foreach inst [regfile_flops $block] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_entry\[(\d+)\]\.entry_q\[(\d+)\]} $name -> entry bit]} {
    set group [dict get $bit_groups [list [class_of $entry] $bit]]
  } elseif {[regexp {read_select\[(\d+)\]} $name -> index]} {
    set group [dict get $select_register_groups [half_of [expr {$index / 16}]]]
    lappend read_registers $inst [expr {$index / 16}]
  } elseif {[regexp {read_route\[(\d+)\]} $name -> index]} {
    set group [dict get $select_register_groups [half_of [expr {$index % 4}]]]
    lappend read_registers $inst [expr {$index % 4}]
  } elseif {[regexp {write_select\[(\d+)\]} $name -> index]} {
    set group [dict get $write_groups [expr {$index / 4}]]
  } elseif {[regexp {write_route\[(\d+)\]} $name -> index]} {
    set group [dict get $write_groups [expr {$index % 4}]]
  } elseif {[regexp {g_clash\[(\d+)\]} $name -> class]} {
    set group [dict get $write_groups $class]
  } else {
    error "register file flop $name has no class"
  }
  foreach cell [with_tie $inst] { $group addInst $cell }
  incr placed
}

# The write data select in front of each storage flop and the read select behind it join the flop's box, so only
# the class word and the write data cross the fence. The inverters and buffers behind a read select or route
# register join the register's box, as synthesis shares them between the quadrants of both sides. Left free, such
# an inverter was placed in the far quadrant, and a read path through it spanned 872 um. The address decode in
# front of the select registers has a box of its own beyond theirs. In the quadrants' second boxes, its outputs
# crossed the centre strip to the registers, and global route left 71 congested edges there.
proc cone {inst direction} {
  set found {}
  set terms [lmap term [$inst getITerms] {
    if {$direction eq "in" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
    set term
  }]
  set nets [lmap term $terms {$term getNet}]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach term [$net getITerms] {
      if {$direction eq "in" ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
      set cell [$term getInst]
      set name [$cell getName]
      if {[dict exists $seen $name] || [is_flop $cell] || ![string match u_regfile/* $name]} continue
      if {[regexp {u_gate|tie} $name] || [[$cell getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} continue
      dict set seen $name 1
      lappend found $cell
      foreach next [$cell getITerms] {
        if {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]} { lappend nets [$next getNet] }
      }
    }
  }
  return $found
}

proc join_group {group cells} {
  set joined 0
  foreach cell $cells {
    if {[$cell getGroup] ne "NULL"} continue
    $group addInst $cell
    incr joined
  }
  return $joined
}

set cone_cells 0
foreach group [lsort -unique [dict values $bit_groups]] {
  foreach inst [$group getInsts] {
    if {[string match *entry_q* [$inst getName]]} {
      incr cone_cells [join_group $group [concat [cone $inst in] [cone $inst out]]]
    }
  }
}
foreach {inst class} $read_registers {
  incr cone_cells [join_group [$inst getGroup] [cone $inst out]]
  incr cone_cells [join_group [dict get $decode_groups [half_of $class]] [cone $inst in]]
}
foreach group [lsort -unique [dict values $write_groups]] {
  foreach inst [$group getInsts] {
    if {[regexp {write_(select|route)} [$inst getName]]} {
      incr cone_cells [join_group $group [cone $inst in]]
    }
  }
}
puts "register file: $cone_cells select and decode cells with their registers"

set gates 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_regfile/g_entry\[(\d+)\]\.u_gate/} $name -> entry]} {
    [dict get $write_groups [class_of $entry]] addInst $inst
    incr gates
  }
}
puts "register file: $placed flops and $gates clock gate cells in the fence"

# READ SELECT FANOUT BY SIDE AND BOX
# A read select line reaches the 16:1 selects of its class's bits in both quadrants of its half, spread over each
# quadrant's rectangles. Each such net gets a buffer in the select register box for each side and each group of up
# to side_rectangles of that side's rectangles with loads, and that buffer drives one buffer in each rectangle of its
# group, which drives the loads there. The net between them is held from repair, so no cell stands on it outside the
# select register box and the rectangles, and every tree that repair builds later serves the loads of one rectangle
# and stays inside it. A read path then keeps within the bound that sized its rectangle. Left to repair, a tree over
# a quadrant's rectangles put buffers beside loads of another rectangle, paths through them spanned up to 872 um,
# and moving them inward crowded the centre until global route did not converge. As repair cannot buffer a held net,
# its loads are bounded here: antenna repair may add a diode at each rectangle buffer, and a held net of five
# rectangle buffers ended with ten loads against the Liberty fanout limit of 8 (run rel15-10).
set side_master [[ord::get_db] findMaster sg13g2_buf_4]
set box_master [[ord::get_db] findMaster sg13g2_buf_2]
set side_buffers 0
set box_buffers 0
set fanout_nets {}
foreach {inst class} $read_registers {
  if {![string match *read_select* [$inst getName]]} continue
  lappend fanout_nets [list [[$inst findITerm Q] getNet] [$inst getGroup]]
  foreach cell [[$inst getGroup] getInsts] {
    if {![regexp {^sg13g2_(inv|buf)} [[$cell getMaster] getName]]} continue
    set input [lindex [lmap term [$cell getITerms] {if {[$term isInputSignal]} {set term} else continue}] 0]
    if {[$input getNet] eq [[$inst findITerm Q] getNet]} {
      foreach term [$cell getITerms] { if {[$term isOutputSignal]} { lappend fanout_nets [list [$term getNet] [$inst getGroup]] } }
    }
  }
}
set split_nets 0
set side_nets {}
foreach entry $fanout_nets {
  lassign $entry net group
  set loads [dict create west {} east {}]
  foreach term [$net getITerms] {
    set load_group [[$term getInst] getGroup]
    if {![$term isInputSignal] || $load_group eq "NULL"} continue
    if {[regexp {^regfile_\w+_(west|east)_b\d+_group$} [$load_group getName] -> side]} {
      dict lappend loads $side [list $load_group $term]
    }
  }
  if {![llength [dict get $loads west]] && ![llength [dict get $loads east]]} continue
  incr split_nets
  set net_name [string map {/ _} [$net getName]]
  foreach side {west east} {
    if {![llength [dict get $loads $side]]} continue
    set by_box [dict create]
    foreach pair [dict get $loads $side] {
      lassign $pair load_group term
      dict lappend by_box [$load_group getName] $term
    }
    set box_names [lsort -dictionary [dict keys $by_box]]
    set chunks [expr {([llength $box_names] + $side_rectangles - 1) / $side_rectangles}]
    set first 0
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      set last [expr {round(double([llength $box_names]) * ($chunk + 1) / $chunks) - 1}]
      set chunk_boxes [lrange $box_names $first $last]
      set first [expr {$last + 1}]
      set boxes [lmap box_name $chunk_boxes {regexp {_(b\d+)_group$} $box_name -> box; set box}]
      set name u_regfile/fanout_${net_name}_${side}_[join $boxes {}]
      set buffer [odb::dbInst_create $block $side_master $name]
      set side_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $side_net
      lappend side_nets $side_net
      $group addInst $buffer
      incr side_buffers
      foreach box_name $chunk_boxes box $boxes {
        set box_group [$block findGroup $box_name]
        set box_buffer [odb::dbInst_create $block $box_master ${name}_$box]
        set box_net [odb::dbNet_create $block ${name}_${box}_net]
        [$box_buffer findITerm A] connect $side_net
        [$box_buffer findITerm X] connect $box_net
        foreach term [dict get $by_box $box_name] {
          $term disconnect
          $term connect $box_net
        }
        $box_group addInst $box_buffer
        incr box_buffers
      }
    }
  }
}
foreach side_net $side_nets { $side_net setDoNotTouch 1 }
puts "register file: $split_nets read select nets split by $side_buffers side buffers and $box_buffers rectangle buffers"

# Each bank's registers sit in a strip of rows beside its pin face, just outside the halo, so the macro's data
# outputs drive short wires into their capture registers.
set bank_rows 6
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  lassign [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]] x0 x1
  if {$index < 4} {
    set y0 [expr {$core_y0 + ceil(($sram_height + $sram_halo_pins) / $row_height - 1e-6) * $row_height}]
    set y1 [expr {$y0 + $bank_rows * $row_height}]
  } else {
    set y1 [expr {$core_y0 + floor(($core_height - $sram_height - $sram_halo_pins) / $row_height + 1e-6) * $row_height}]
    set y0 [expr {$y1 - $bank_rows * $row_height}]
  }
  set path [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
  set region [odb::dbRegion_create $block bank${index}_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region bank${index}_registers_group]
  set cells 0
  foreach cell [$block getInsts] {
    if {![is_flop $cell] || ![inside_path $cell $path]} continue
    foreach member [with_tie $cell] { $group addInst $member; incr cells }
  }
  puts [format "bank B%d registers: %d cells in %.0f x %.2f um" $index $cells [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# The operand registers sit alone at the centre. Their selects, each lane's class select and bank OR with the
# crossbar's select of the bank that returns, sit in a box beside them, the low half of the word to the west and the
# high half to the east, so the class words and the banks' read data are the only nets that come in from outside, and
# each of them reaches one box. Left free, the crossbar's select gathered across the fence, north and south, in four
# long hops. Split by lane, every class word and bank bit crossed the centre to reach both boxes, and global route
# overflowed there.
set operand_group [odb::dbGroup_create $operand_region operand_group]
set select_groups {}
foreach sign_x {-1 1} side {west east} {
  set xs [lsort -real [list [expr {$centre_x + $sign_x * $operand_half_width}] [expr {$centre_x + $sign_x * $select_x_far}]]]
  set region [odb::dbRegion_create $block select_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [lindex $xs 0]] [dbu [expr {$centre_y - $select_half_height}]] \
    [dbu [lindex $xs 1]] [dbu [expr {$centre_y + $select_half_height}]]
  lappend select_groups [odb::dbGroup_create $region select_${side}_group]
}
set operands [operand_flops $block]
set lanes [module_paths rdp_lane]
set selects [dict create]
foreach inst $operands {
  $operand_group addInst $inst
  set lane [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
  regexp {operand_[ab]\\?\[(\d+)\\?\]} [$inst getName] -> bit
  set group [lindex $select_groups [expr {$bit < 16 ? 0 : 1}]]
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      set driver [$term getInst]
      if {![$term isOutputSignal] || [is_flop $driver] || [dict exists $selects [$driver getName]]} continue
      if {![inside_path $driver $lane] && ![string match u_bank_xbar/* [$driver getName]]} continue
      dict set selects [$driver getName] [list $driver $group]
      foreach input [$driver getITerms] { if {[$input isInputSignal]} { lappend nets [$input getNet] } }
    }
  }
}
set select_area 0.0
dict for {name entry} $selects {
  lassign $entry inst group
  $group addInst $inst
  set master [$inst getMaster]
  set select_area [expr {$select_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "operand region: centre (%.2f, %.2f), %.0f um2 for %d registers; %d select cells of %.0f um2 in %.0f um2" \
  $centre_x $centre_y [expr {4 * $operand_half_width * $operand_half_height}] [llength $operands] [dict size $selects] \
  $select_area [expr {4 * $select_width * $select_half_height}]]

# The crossbar's select of the bank that returns to the map stream sits beside the map pins, east of lane 1, so that
# each bank's read data crosses to it in one buffered wire. Left free, it zigzagged between the bank rows.
set lane_x_near [sites [expr {$regfile_fence_radius - $select_half_height + $lane_gap}]]
set map_y0 [expr {$core_y0 + floor((700.14 - 120.0 - $core_y0) / $row_height) * $row_height}]
if {$centre_x + $lane_x_near + $lane_width > $core_x1 - $map_width} { error "lane 1 overlaps the map return region" }
set map_region [odb::dbRegion_create $block map_return]
$map_region setRegionType INCLUSIVE
odb::dbBox_create $map_region [dbu [expr {$core_x1 - $map_width}]] [dbu $map_y0] [dbu $core_x1] \
  [dbu [expr {$map_y0 + 64 * $row_height}]]
set map_group [odb::dbGroup_create $map_region map_return_group]
set map_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst] || ![string match u_map_stream/* [$inst getName]]} continue
  set nets [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach term [$net getITerms] {
      set driver [$term getInst]
      if {![$term isOutputSignal] || [is_flop $driver] || [dict exists $map_cells [$driver getName]]} continue
      if {![string match u_bank_xbar/* [$driver getName]] && ![string match u_map_stream/* [$driver getName]]} continue
      if {[$driver getGroup] ne "NULL"} continue
      dict set map_cells [$driver getName] $driver
      foreach input [$driver getITerms] { if {[$input isInputSignal]} { lappend nets [$input getNet] } }
    }
  }
}
set crossbar_cells 0
dict for {name inst} $map_cells {
  if {![string match u_bank_xbar/* $name]} continue
  $map_group addInst $inst
  incr crossbar_cells
}
puts "map return: $crossbar_cells crossbar cells beside the map pins"

# Each lane keeps its datapath in a rectangle beside the widest part of the fence, lane 0 to the west and lane 1 to
# the east, so that only the operand and result words cross the register file.
set lane_x_near [sites [expr {$regfile_fence_radius - $select_half_height + $lane_gap}]]
foreach lane [module_paths rdp_lane] sign_x {-1 1} {
  set xs [lsort -real [list [expr {$centre_x + $sign_x * $lane_x_near}] [expr {$centre_x + $sign_x * ($lane_x_near + $lane_width)}]]]
  set name [string map {[ "" ] "" . _} $lane]
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [lindex $xs 0]] [dbu [expr {$centre_y - $lane_half_height}]] \
    [dbu [lindex $xs 1]] [dbu [expr {$centre_y + $lane_half_height}]]
  set group [odb::dbGroup_create $region ${name}_group]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![inside_path $inst $lane]} continue
    $group addInst $inst
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "%s: %d cells, %.0f um2 in %.0f um2" $lane $cells $area [expr {$lane_width * 2 * $lane_half_height}]]
}

# The input FIFO and the cyclic-prefix strip keep to the southwest, beside the sample pins and west of the first bank
# and its halo. Left free, the FIFO spread east under the fence towards the south bank row, where global route
# overflowed. A channel along the west edge stays outside the region for the port buffers of the sample pins.
set region [odb::dbRegion_create $block input_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$core_x0 + $input_channel}]] [dbu $core_y0] \
  [dbu [expr {$core_x0 + [sites [expr {$row_x0 - $sram_halo_side - $core_x0}]]}]] \
  [dbu [expr {$core_y0 + $input_rows * $row_height}]]
set group [odb::dbGroup_create $region input_group]
set cells 0
set fifo_path [module_paths rdp_input_fifo]
set strip_path [module_paths rdp_cp_strip]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} continue
  if {![inside_path $inst $fifo_path] && ![inside_path $inst $strip_path]} continue
  $group addInst $inst
  incr cells
}
puts "input region: $cells cells"
net_instance_name_clash $block

write_db $flow_build/floorplan.odb
