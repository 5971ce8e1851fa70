# Hand-off views of the final database: abstract LEF, netlists, pin table and the parasitics of each corner.
# Run by `make views` (flow/views.mk): VIEWS_ODB names the database, VIEWS_DIR the folder that takes the views.
source [file join [file dirname [info script]] settings.tcl]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# NETLISTS
write_verilog $views_dir/fescue_rdp.v
write_verilog -include_pwr_gnd $views_dir/fescue_rdp_pg.v

# ABSTRACT
# write_abstract_lef gives the outline, pins and obstructions; flow/views_lef.py then checks and completes it.
write_abstract_lef -bloat_occupied_layers $views_dir/fescue_rdp.raw.lef

# PIN TABLE
# Each pin's edge, layer and centre, read from the database. Position counts along the edge from the die's west end
# (north and south edges) or south end (west and east edges).
set die [$block getDieArea]
set x0 [$die xMin]; set y0 [$die yMin]; set x1 [$die xMax]; set y1 [$die yMax]
set rows {}
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {![llength $pins]} { error "port [$term getName] has no pin" }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
      set cx [expr {($bx0 + $bx1) / 2.0}]; set cy [expr {($by0 + $by1) / 2.0}]
      if {[$term getSigType] in {POWER GROUND}} {
        set edge core; set position [um $cx]
      } elseif {$bx0 == $x0} {
        set edge west; set position [um $cy]
      } elseif {$bx1 == $x1} {
        set edge east; set position [um $cy]
      } elseif {$by1 == $y1} {
        set edge north; set position [um $cx]
      } elseif {$by0 == $y0} {
        set edge south; set position [um $cx]
      } else {
        error "pin [$term getName] at ([um $bx0] [um $by0]) ([um $bx1] [um $by1]) is on no edge"
      }
      lappend rows [list [$term getName] [string tolower [$term getIoType]] [$term getSigType] $edge $layer $position \
        [um $bx0] [um $by0] [um $bx1] [um $by1]]
    }
  }
}
set order {west 0 north 1 east 2 south 3 core 4}
set rows [lsort -command {apply {{a b} {
  set edge_a [dict get {west 0 north 1 east 2 south 3 core 4} [lindex $a 3]]
  set edge_b [dict get {west 0 north 1 east 2 south 3 core 4} [lindex $b 3]]
  if {$edge_a != $edge_b} { return [expr {$edge_a - $edge_b}] }
  if {[lindex $a 5] != [lindex $b 5]} { return [expr {[lindex $a 5] < [lindex $b 5] ? -1 : 1}] }
  return [string compare [lindex $a 0] [lindex $b 0]]
}}} $rows]
set file [open $views_dir/fescue_rdp_pins.txt w]
puts $file "# fescue_rdp pins, read by flow/views.tcl from [file normalize $::env(VIEWS_ODB)]"
puts $file "# die ([um $x0], [um $y0]) to ([um $x1], [um $y1]) um; position in um along the edge, from its west end"
puts $file "# (north, south) or south end (west, east); supply pins are the TopMetal1 straps inside the die (edge core)"
puts $file [format "# %-14s %-6s %-7s %-6s %-10s %10s   %s" pin dir type edge layer position "box x0 y0 x1 y1"]
foreach row $rows {
  lassign $row name dir type edge layer position bx0 by0 bx1 by1
  puts $file [format "%-16s %-6s %-7s %-6s %-10s %10s   %s %s %s %s" $name $dir $type $edge $layer $position $bx0 $by0 $bx1 $by1]
}
close $file
puts "views: [llength $rows] pin shapes in $views_dir/fescue_rdp_pins.txt"

# CELL PINS ON EACH PORT
# The cell pins that each signal port's net reaches, for the antenna areas of the abstract (flow/views_lef.py).
set file [open $views_dir/fescue_rdp_port_terms.txt w]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL"} { error "port [$term getName] has no net" }
  foreach iterm [$net getITerms] {
    puts $file "[$term getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
  }
}
close $file

# PARASITICS
# As sign-off extracts: the platform's rules, capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast
# one (flow/extract.tcl). adjust_rc scales the extraction as it came, not the last scaled values: each factor is
# absolute (flow/extract.tcl's 0.88 / 1.12 gives 0.786, against sign-off's 0.88).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/fescue_rdp_typ_1p20V_25C.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views_dir/fescue_rdp_slow_1p08V_125C.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $views_dir/fescue_rdp_fast_1p32V_m40C.spef
puts "views: written to $views_dir"
