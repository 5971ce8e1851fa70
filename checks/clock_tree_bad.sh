#!/bin/sh
# Usage: checks/clock_tree_bad.sh ODB SPEF_DIR [WORK]
#
# Runs the clock tree check (make clock-tree) on bad inputs made from a routed database and sign-off's SPEF files
# for it (CORNER.spef in SPEF_DIR), and expects each run to fail with the stated message. Exit 1 if any run
# passes or fails otherwise.
set -u
odb=$1
spef_dir=$2
work=${3:-build/checks/clock_tree_bad}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
spef_dir=$(cd "$spef_dir" && pwd)
status=0

# Clock-net capacitance times 3 in every corner's file: every D_NET whose name holds clk (the tree's clknet_,
# clkbuf_ and delaybuf_ nets, the port net and the gated clocks) has its total and its *CAP values scaled.
mkdir -p "$work/clock_cap_x3"
for corner in $corners; do
  python3 - "$spef_dir/$corner.spef" "$work/clock_cap_x3/$corner.spef" <<'EOF'
import re, sys
names, scale = {}, False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    section = None
    for line in source:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            _, net, total = line.split()[:3]
            scale = "clk" in names.get(net, net)
            section = None
            if scale:
                line = f"*D_NET {net} {float(total) * 3:g}\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith(("*RES", "*CONN", "*END")):
            section = None
        elif section == "map" and (entry := re.match(r"(\*\d+)\s+(\S+)", line)):
            names[entry.group(1)] = entry.group(2)
        elif section == "cap" and scale and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * 3:g}"
            line = " ".join(fields) + "\n"
        target.write(line)
EOF
done

# One capacitance value of the typical file made unreadable.
mkdir -p "$work/unparsed"
ln -s "$spef_dir/slow_1p08V_125C.spef" "$spef_dir/fast_1p32V_m40C.spef" "$work/unparsed/"
awk 'done != 1 && /^\*CAP/ { cap = 1; print; next } cap && done != 1 { sub(/[0-9.e-]+$/, "0.00x1"); done = 1 }
     { print }' "$spef_dir/typ_1p20V_25C.spef" > "$work/unparsed/typ_1p20V_25C.spef"

# The fast corner's file left out.
mkdir -p "$work/no_fast"
ln -s "$spef_dir/slow_1p08V_125C.spef" "$spef_dir/typ_1p20V_25C.spef" "$work/no_fast/"

# The database with the core_clk port cut from its net, so that no register is clocked.
cat > "$work/cut_clock.tcl" <<EOF
read_db $(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
[[ord::get_db_block] findBTerm core_clk] disconnect
write_db $work/cut_clock.odb
EOF
openroad -no_init -no_splash -exit "$work/cut_clock.tcl" > "$work/cut_clock.log" 2>&1

run() {
  name=$1 expected=$2
  shift 2
  make --no-print-directory clock-tree FLOW_THREADS="${FLOW_THREADS:-4}" CLOCK_WORK="$work/$name" "$@" \
    > "$work/$name.log" 2>&1
  code=$?
  found=$(grep -m1 "^CLOCK TREE FAIL" "$work/$name.log")
  if [ $code -ne 0 ] && echo "$found" | grep -q -- "$expected"; then
    echo "caught   $name: $found"
  else
    echo "MISSED   $name: exit $code, $found"
    status=1
  fi
}

run clock_cap_x3 "insertion" CLOCK_ODB="$odb" CLOCK_SPEF_DIR="$work/clock_cap_x3"
run insertion_limit_1p5 "insertion .* over 1.5" CLOCK_ODB="$odb" CLOCK_SPEF_DIR="$spef_dir" CLOCK_INSERTION_LIMIT=1.5
run skew_limit_loosened "CLOCK_SKEW_LIMIT 0.7 is not a limit" CLOCK_ODB="$odb" CLOCK_SPEF_DIR="$spef_dir" \
  CLOCK_SKEW_LIMIT=0.7
run unparsed "line [0-9]*, syntax error" CLOCK_ODB="$odb" CLOCK_SPEF_DIR="$work/unparsed"
run no_fast "fast_1p32V_m40C: no " CLOCK_ODB="$odb" CLOCK_SPEF_DIR="$work/no_fast"
# make stops on a missing database before the check starts; the check is run without make here.
CLOCK_ODB="$work/missing.odb" CLOCK_WORK="$work/no_database" openroad -no_init -no_splash -exit checks/clock_tree.tcl \
  > "$work/no_database.log" 2>&1 && { echo "MISSED   no_database: exit 0"; status=1; } || \
  echo "caught   no_database: $(grep -m1 '^CLOCK TREE FAIL' "$work/no_database.log")"
run no_sinks "no core_clk register clock pins found" CLOCK_ODB="$work/cut_clock.odb"
exit $status
