#!/bin/sh
# Usage: checks/regfile_distance_bad.sh ODB NETLIST [WORK]
#
# Runs the register file distance check (make distance) on bad inputs made from a placed or routed database and its
# synthesized netlist, and expects each run to fail with the stated message. Exit 1 if any run passes or fails
# otherwise.
set -u
odb=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
work=${3:-build/checks/regfile_distance_bad}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0

# The first select cell behind the first storage flop moved 800 um along x, towards the wider side of the die, and
# a copy with a second storage flop's output cut from its net. Both end registers of the moved cell's paths stay.
cat > "$work/make_inputs.tcl" <<EOF
read_db $odb
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
proc sequential {inst} { regexp {^sg13g2_(s?df|dl|.*lgcp)} [[\$inst getMaster] getName] }
set storage [lsort -dictionary [lmap inst [\$block getInsts] {
  expr {[string match {u_regfile/*entry_q*} [\$inst getName]] && [sequential \$inst] ? [\$inst getName] : [continue]}
}]]
set moved ""
foreach term [[[[\$block findInst [lindex \$storage 0]] findITerm Q] getNet] getITerms] {
  set load [\$term getInst]
  if {[\$term isInputSignal] && ![sequential \$load]} { set moved \$load; break }
}
if {\$moved eq ""} { error "no select cell behind [lindex \$storage 0]" }
lassign [\$moved getLocation] x y
set die [\$block getDieArea]
set step [expr {800 * \$dbu}]
set new_x [expr {2 * \$x > [\$die xMin] + [\$die xMax] ? \$x - \$step : \$x + \$step}]
\$moved setLocation \$new_x \$y
puts [format "moved %s from (%.2f, %.2f) to (%.2f, %.2f)" [\$moved getName] \
  [expr {\$x / double(\$dbu)}] [expr {\$y / double(\$dbu)}] [expr {\$new_x / double(\$dbu)}] [expr {\$y / double(\$dbu)}]]
write_db $work/moved_cell.odb

\$moved setLocation \$x \$y
set cut [\$block findInst [lindex \$storage 1]]
[\$cut findITerm Q] disconnect
puts "cut [\$cut getName]/Q"
write_db $work/cut_storage.odb
EOF
openroad -no_init -no_splash -exit "$work/make_inputs.tcl" > "$work/make_inputs.log" 2>&1 || {
  echo "could not make the bad inputs, see $work/make_inputs.log"
  exit 1
}
grep -E "^(moved|cut) " "$work/make_inputs.log"
moved_cell=$(sed -n 's/^moved \([^ ]*\) from.*/\1/p' "$work/make_inputs.log" | sed 's/\\//g')

run() {
  name=$1 expected=$2
  shift 2
  make --no-print-directory distance DISTANCE_NETLIST="$netlist" "$@" > "$work/$name.log" 2>&1
  code=$?
  found=$(grep -m1 "^DISTANCE FAIL" "$work/$name.log")
  if [ $code -ne 0 ] && echo "$found" | grep -q -- "$expected"; then
    echo "caught   $name: $found"
  else
    echo "MISSED   $name: exit $code, $found"
    status=1
  fi
}

run moved_cell "um over 600 um" DISTANCE_ODB="$work/moved_cell.odb"
if ! grep -A40 "^worst path" "$work/moved_cell.log" | grep -qF "$moved_cell/"; then
  echo "MISSED   moved_cell: $moved_cell is not on the worst path"
  status=1
fi
run cut_storage "2047 storage flops reach an operand register" DISTANCE_ODB="$work/cut_storage.odb"
run path_limit "enumeration stopped at its limit of 1000 paths" DISTANCE_ODB="$odb" DISTANCE_PATH_LIMIT=1000
# make stops on a missing database before the check starts; the check is run without make here.
DISTANCE_ODB="$work/missing.odb" SYNTH_NETLIST="$netlist" FLOW_THREADS=1 FLOW_BUILD="$work" \
  openroad -no_init -no_splash -exit checks/regfile_distance.tcl > "$work/no_database.log" 2>&1
code=$?
found=$(grep -m1 "^DISTANCE FAIL" "$work/no_database.log")
if [ $code -ne 0 ] && echo "$found" | grep -q -- "no file at DISTANCE_ODB"; then
  echo "caught   no_database: $found"
else
  echo "MISSED   no_database: exit $code, $found"
  status=1
fi
exit $status
