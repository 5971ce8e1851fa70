#!/usr/bin/env python3
"""Cell count of the synthesized netlist, counted as the specification's estimate counts.

Usage: checks/cell_count.py NETLIST [--floorplan ODB] [--floorplan-log LOG]

NETLIST is the flow's synthesized netlist (1_2_yosys.v), hierarchical, as Yosys writes it. Every module is walked
from the top, so a module instantiated twice counts twice. Cells are told apart by the kit's cell families:

  buffers      sg13g2_buf_*. The RTL instantiates no buffer (only sg13g2_slgcp_1 through rdp_clock_gate), so every
               buffer in the synthesized netlist is synthesis's: ABC's 'buffer -c' and 'upsize' of the flow's area
               script, and yosys's insbuf, which would also give an sg13g2_buf_1. Yosys writes all of them with
               generated names (_123_), so the name does not tell them apart; the kind does. The flow's floorplan
               stage removes them (remove_buffers, as REMOVE_ABC_BUFFERS does in the stock flow).
  delay cells  sg13g2_dlygate4sd*
  flops        sg13g2_dfrbp*, sg13g2_sdfbbp*, sg13g2_sdfrbp*
  latches      sg13g2_dlh*, sg13g2_dll*
  clock gates  sg13g2_lgcp_1, sg13g2_slgcp_1
  ties         sg13g2_tiehi, sg13g2_tielo
  SRAMs        RM_IHPSG13_*
  physical     fill, decap and antenna cells (none before placement)
  logic        every other sg13g2_ cell: gates, inverters, muxes

The estimate's figure is the standard cells without buffers: logic, flops, latches, clock gates, ties and delay
cells. SRAMs and buffers are reported apart.

With --floorplan the same families are counted on the floorplan database in an openroad session, after the stage
has removed the buffers and repaired the tie fanout. With --floorplan-log the stage's log gives the number of
buffers it removed and ties it inserted.

Exit 1, with CELL COUNT FAIL, on a missing, empty or unparsable netlist, an unknown cell, a missing top, or a
floorplan database or log that cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

TOP = "fescue_rdp"
FAMILIES = [
    ("buffers", r"sg13g2_buf_\d+"),
    ("delay cells", r"sg13g2_dlygate4sd\d_\d+"),
    ("flops", r"sg13g2_(dfrbpq?|sdfbbp|sdfrbpq?)_\d+"),
    ("latches", r"sg13g2_(dlhq|dlhrq?|dllrq?)_\d+"),
    ("clock gates", r"sg13g2_s?lgcp_\d+"),
    ("ties", r"sg13g2_tie(hi|lo)"),
    ("SRAMs", r"RM_IHPSG13_\w+"),
    ("physical", r"sg13g2_(fill_\d+|decap_\d+|antennanp)"),
    ("logic", r"sg13g2_(a21oi?|a221oi|a22oi|and[234]|ebufn|einvn|inv|mux[24]|nand2b?|nand3b?|nand4|nor2b?|nor[34]"
              r"|o21ai|or[234]|xnor2|xor2)_\d+|sg13g2_sighold"),
]
ESTIMATE_FAMILIES = ["logic", "flops", "latches", "clock gates", "ties", "delay cells"]
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "defparam")
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENT})\s+({IDENT})\s*\((.*)\)$", re.S)


class Fail(Exception):
    pass


def family(cell):
    for name, pattern in FAMILIES:
        if re.fullmatch(pattern, cell):
            return name
    return None


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Modules and, for each, a Counter of the types it instantiates."""
    if not os.path.isfile(path):
        raise Fail(f"no netlist at {path}")
    with open(path, errors="strict") as file:
        text = file.read()
    if not text.strip():
        raise Fail(f"{path} is empty")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    position = 0
    header = re.compile(rf"\bmodule\s+({IDENT})\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;", re.S)
    while True:
        match = header.search(text, position)
        if not match:
            if text[position:].strip():
                raise Fail(f"{path}: text after the last endmodule: {text[position:].strip()[:60]!r}")
            break
        if text[position:match.start()].strip():
            raise Fail(f"{path}: text outside a module: {text[position:match.start()].strip()[:60]!r}")
        end = re.compile(r"\bendmodule\b").search(text, match.end())
        if not end:
            raise Fail(f"{path}: module {strip_name(match.group(1))} has no endmodule")
        name = strip_name(match.group(1))
        if name in modules:
            raise Fail(f"{path}: module {name} defined twice")
        modules[name] = parse_body(path, name, text[match.end():end.start()])
        position = end.end()
    if not modules:
        raise Fail(f"{path}: no module")
    return modules


def parse_body(path, module, body):
    counts = Counter()
    # Escaped names end at white space and may hold ';', which a plain split would cut.
    statements = split_statements(body)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("begin", "end", "always", "initial", "generate"):
            raise Fail(f"{path}: module {module}: statement not understood: {' '.join(statement.split())[:80]!r}")
        counts[strip_name(match.group(1))] += 1
    return counts


def split_statements(body):
    """Split on ';' outside escaped names."""
    statements, current, index = [], [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise Fail(f"statement without ';' at the end of a module: {''.join(current).strip()[:60]!r}")
    return statements


def flatten(modules, top):
    if top not in modules:
        raise Fail(f"no top module {top}")
    leaves = Counter()
    stack = [(top, 1, ())]
    while stack:
        name, times, path = stack.pop()
        if name in path:
            raise Fail(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                stack.append((cell, times * count, path + (name,)))
            else:
                leaves[cell] += times * count
    return leaves


def classify(leaves, source):
    by_family = Counter()
    unknown = sorted(cell for cell in leaves if family(cell) is None)
    if unknown:
        raise Fail(f"{source}: cells of no known family: {', '.join(unknown[:8])}")
    for cell, count in leaves.items():
        by_family[family(cell)] += count
    return by_family


def floorplan_cells(odb):
    if not os.path.isfile(odb):
        raise Fail(f"no floorplan database at {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{os.path.abspath(odb)}}}\n"
                     "foreach inst [[ord::get_db_block] getInsts] { dict incr count [[$inst getMaster] getName] }\n"
                     "dict for {master n} $count { puts \"MASTER $master $n\" }\n"
                     "puts \"INSTANCES [llength [[ord::get_db_block] getInsts]]\"\n")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    masters = Counter()
    total = None
    for line in run.stdout.splitlines():
        if match := re.fullmatch(r"MASTER (\S+) (\d+)", line):
            masters[match.group(1)] += int(match.group(2))
        elif match := re.fullmatch(r"INSTANCES (\d+)", line):
            total = int(match.group(1))
    if run.returncode or total is None or sum(masters.values()) != total or not total:
        raise Fail(f"{odb}: openroad could not count its instances (exit {run.returncode})")
    return masters


def floorplan_log(log):
    if not os.path.isfile(log):
        raise Fail(f"no floorplan log at {log}")
    with open(log) as file:
        text = file.read()
    removed = re.findall(r"RSZ-0026\] Removed (\d+) buffers", text)
    ties = re.findall(r"RSZ-0042\] Inserted (\d+) tie (\S+) instances", text)
    instances = re.findall(r"IFP-0105\] Number of instances:\s+(\d+)", text)
    if len(removed) != 1 or len(instances) != 1:
        raise Fail(f"{log}: no buffer removal or instance count")
    return int(removed[0]), [(int(n), cell) for n, cell in ties], int(instances[0])


def table(title, by_family):
    estimate = sum(by_family[name] for name in ESTIMATE_FAMILIES)
    lines = [title]
    for name, _ in FAMILIES:
        if by_family[name]:
            lines.append(f"  {name:<12} {by_family[name]:>7,}")
    lines.append(f"  {'all cells':<12} {sum(by_family.values()):>7,}")
    lines.append(f"  standard cells without buffers (the estimate's count): {estimate:,}")
    lines.append(f"  logic, flops and clock gates, without ties: {estimate - by_family['ties']:,}")
    return lines, estimate


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--floorplan", help="the floorplan database, counted after remove_buffers")
    parser.add_argument("--floorplan-log", help="the floorplan stage's log")
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()
    try:
        leaves = flatten(parse_netlist(args.netlist), args.top)
        by_family = classify(leaves, args.netlist)
        if not by_family["logic"] or not by_family["flops"]:
            raise Fail(f"{args.netlist}: no logic cells or no flops")
        lines, estimate = table(f"synthesized netlist {args.netlist}", by_family)
        buffers = Counter({cell: n for cell, n in leaves.items() if family(cell) == "buffers"})
        lines.append("  buffers by size: " + ", ".join(f"{cell} {n:,}" for cell, n in sorted(buffers.items())))
        if args.floorplan:
            placed = classify(floorplan_cells(args.floorplan), args.floorplan)
            more, _ = table(f"floorplan database {args.floorplan}, after remove_buffers and tie repair", placed)
            lines += more
        if args.floorplan_log:
            removed, ties, instances = floorplan_log(args.floorplan_log)
            lines.append(f"floorplan log {args.floorplan_log}: removed {removed:,} buffers, inserted "
                         + ", ".join(f"{n:,} {cell}" for n, cell in ties) + f", {instances:,} instances")
            if removed != by_family["buffers"]:
                lines.append(f"  the stage removed {removed:,} of the netlist's {by_family['buffers']:,} buffers")
    except (Fail, OSError, UnicodeDecodeError) as error:
        print(f"CELL COUNT FAIL {error}")
        return 1
    print("\n".join(lines))
    print(f"CELL COUNT {estimate} standard cells without buffers, {by_family['SRAMs']} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
