# Usage: openroad -exit checks/regfile_distance_compact.tcl with COMPACT_ODB set to a database and COMPACT_OUT to
# the database to write.
#
# A good input for the register file distance check. Every cell that is not fixed goes to a random point of a
# 200 um square about the core's centre, so that no path spans more than about 410 um. Overlaps are left, and the
# seed is fixed.
set half_side 100.0

read_db $::env(COMPACT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
expr {srand(7)}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  $inst setLocation [expr {$centre_x + int((2 * rand() - 1) * $half_side * $dbu)}] \
                    [expr {$centre_y + int((2 * rand() - 1) * $half_side * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "compact: $moved cells within $half_side um of ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}])"
write_db $::env(COMPACT_OUT)
