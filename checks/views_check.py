"""The project's own check of the hand-off views (`make views-check`, flow/views.mk).

    $PYTHON_EXE checks/views_check.py --lef LEF --libs DIR --views DIR --odb ODB --gds GDS --rtl RTL --work DIR

1. LEF pins against the RTL ports of the top (names, directions, bus widths), and against the database's pin
   boxes (layer and rectangle, to 1 nm); VDD and VSS on TopMetal1.
2. Liberty pins and directions of each corner against the RTL; every port's arcs against its clock: setup and
   hold for a data input (setup alone for a reset, whose hold the SDC makes false), clock to output for an
   output, insertion for a clock.
3. LEF SIZE against the bounding box of the GDS top cell (klayout, so run it with $PYTHON_EXE).
4. For a few ports of each interface, the slow and fast Liberty arcs against STA on the routed database with
   the views' own parasitics, an openroad session per corner (checks/views_sta.tcl), within TOLERANCE_NS, with
   the SDC's clock uncertainty and derates taken out of STA as the model leaves them out.

Every missing file, unread line or missing arc fails; nothing is skipped.
"""
import argparse
import os
import re
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
STA_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
CLOCKS = ["core_clk", "ctrl_clk"]
RESETS = ["core_rst_n", "ctrl_rst_n"]
SUPPLY_LAYER = "TopMetal1"

# write_timing_model leaves the SDC's clock uncertainty and on-chip variation derates out of its arcs (the chip
# applies its own to the model), so the STA session takes them out too (checks/views_sta.tcl). The Liberty arc
# and STA on the same database, parasitics, SDC and libraries then differ only where the model interpolates: a
# clock-to-output table read at the SDC's 20 fF between its 1.0 and 23.4 fF points, where the delay's slight
# curvature gives about 1 ps; the constraint arcs are single values and agree to the file's rounding (0.01 ps).
# 5 ps allows that with margin, and is a small part of any budget of the interface (the tightest, the sample
# port's setup, is 3.33 ns), while a model written with the clock port's driving cell (25 ps at the kit's
# buffers), an output load counted twice (about 90 ps at the slow corner) or another corner's libraries (hundreds
# of ps) is well outside it.
TOLERANCE_NS = 0.005

# Ports compared with STA: (port, kind, clock); kind "test" is a port that the functional case analysis holds.
SAMPLES = [
    ("smp_valid", "in", "core_clk"), ("smp_sof", "in", "core_clk"), ("smp_frame[15]", "in", "core_clk"),
    ("smp_data[0]", "in", "core_clk"), ("smp_data[31]", "in", "core_clk"),
    ("txp_valid", "in", "core_clk"), ("txp_sof", "in", "core_clk"), ("txp_data[17]", "in", "core_clk"),
    ("txp_ready", "out", "core_clk"),
    ("map_tready", "in", "core_clk"), ("map_tvalid", "out", "core_clk"), ("map_tlast", "out", "core_clk"),
    ("map_tuser", "out", "core_clk"), ("map_tdata[5]", "out", "core_clk"),
    ("reg_req", "in", "ctrl_clk"), ("reg_addr[3]", "in", "ctrl_clk"), ("reg_wdata[31]", "in", "ctrl_clk"),
    ("reg_ack", "out", "ctrl_clk"), ("reg_rdata[20]", "out", "ctrl_clk"),
    ("scan_in[0]", "in", "core_clk"), ("scan_in[10]", "in", "ctrl_clk"),
    ("scan_out[4]", "out", "core_clk"), ("scan_out[10]", "out", "ctrl_clk"),
    ("scan_en", "test", "core_clk"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(f"views_check: FAIL ({message})")


def need(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    return path


# RTL
def rtl_ports(path):
    """{bit name: direction} of the top module's ports, from its ANSI header."""
    text = open(need(path)).read()
    header = re.search(r"module\s+fescue_rdp\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        stop(f"{path}: no header of module fescue_rdp")
    body = re.sub(r"/\*.*?\*/", "", header.group(1), flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    ports = {}
    for item in body.split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", item)
        if not match:
            stop(f"{path}: cannot read port '{item}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def expected_clock(port):
    """The clock(s) each port is timed against, per the interface note."""
    if port in CLOCKS:
        return None
    if port in ("core_rst_n",) or re.match(r"(smp|txp|map)_", port):
        return {"core_clk"}
    if port in ("ctrl_rst_n",) or port.startswith("reg_"):
        return {"ctrl_clk"}
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if match:
        return {"ctrl_clk"} if int(match.group(1)) == 10 else {"core_clk"}
    if port in ("scan_en", "scan_mode"):
        return {"core_clk", "ctrl_clk"}
    stop(f"no clock known for port {port}")


# LEF
def read_lef(path):
    size, pins, pin, layer, state = None, {}, None, None, "top"
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or words == ["END", "UNITS"]:
                continue
            if words[0] == "MACRO":
                state = "macro"
                continue
        elif state == "macro":
            if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                continue
            if words[0] == "PIN":
                pin = pins[words[1]] = {"direction": None, "use": None, "shapes": []}
                state, pin_name = "pin", words[1]
                continue
            if words == ["OBS"]:
                state = "obs"
                continue
            if words == ["END", "fescue_rdp"]:
                state = "end"
                continue
        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
                continue
            if words[0] == "USE":
                pin["use"] = words[1]
                continue
            if words[0] in ("ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "SHAPE") or words == ["PORT"] \
                    or words == ["END"]:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                continue
            if words[0] == "RECT" and len(words) == 6:
                pin["shapes"].append((layer,) + tuple(float(value) for value in words[1:5]))
                continue
            if words == ["END", pin_name]:
                state = "macro"
                continue
        elif state == "obs":
            if words[0] in ("LAYER", "RECT"):
                continue
            if words == ["END"]:
                state = "macro"
                continue
        elif state == "end":
            if words == ["END", "LIBRARY"]:
                state = "done"
                continue
        stop(f"{where}: cannot read '{line.strip()}'")
    if state != "done" or size is None:
        stop(f"{path}: ends early or without SIZE")
    return size, pins


# LIBERTY
def read_liberty(path):
    """{pin: {"direction", "kind", "arcs": [(related, type, {"rise": v, "fall": v} or table)]}}, strictly."""
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[0-9][\w.+-]*|[{}():;,]|\S', text)
    position = 0

    def parse_group():
        # name ( args ) { statements }  ->  (name, args, children, attributes)
        nonlocal position
        name = tokens[position]
        if tokens[position + 1] != "(":
            stop(f"{path}: expected '(' after {name}")
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return (name, args, [], {})
        if tokens[position] != "{":
            stop(f"{path}: expected '{{' after {name}({', '.join(args)})")
        position += 1
        children, attributes = [], {}
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                value = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                attributes[key] = value
            elif tokens[position + 1] == "(":
                children.append(parse_group())
            else:
                stop(f"{path}: cannot read near '{' '.join(tokens[position:position + 5])}'")
        position += 1
        return (name, args, children, attributes)

    try:
        library = parse_group()
    except IndexError:
        stop(f"{path}: ends early")
    if position != len(tokens):
        stop(f"{path}: text after the library group")
    cells = [child for child in library[2] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != ["fescue_rdp"]:
        stop(f"{path}: expected one cell fescue_rdp")
    pins = {}

    def values(group):
        for child in group[2]:
            if child[0] == "values":
                return [float(value) for value in ",".join(child[1]).split(",")]
        stop(f"{path}: {group[0]} without values")

    def index(group):
        for child in group[2]:
            if child[0] == "index_1":
                return [float(value) for value in ",".join(child[1]).split(",")]
        return None

    def collect(group, kind):
        for child in group[2]:
            if child[0] == "pin":
                arcs = []
                for timing in child[2]:
                    if timing[0] != "timing":
                        continue
                    tables = {}
                    for table in timing[2]:
                        tables[table[0]] = (index(table), values(table))
                    arcs.append((timing[3].get("related_pin"), timing[3].get("timing_type"), tables))
                pins[child[1][0]] = {"direction": child[3].get("direction"), "kind": kind, "arcs": arcs,
                                     "capacitance": float(child[3].get("capacitance", "0"))}
            elif child[0] == "bus":
                collect(child, kind)
            elif child[0] == "pg_pin":
                pins[child[1][0]] = {"direction": None, "kind": child[3].get("pg_type"), "arcs": []}

    collect(cells[0], "pin")
    return pins


def lookup(table, load):
    """A one-dimensional table at load, linear between its points."""
    index, values = table
    if index is None:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    stop(f"load {load} outside the table {index}")


# GDS
def gds_box(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(need(path))
    tops = [cell for cell in layout.top_cells() if cell.name == "fescue_rdp"]
    if not tops:
        stop(f"{path}: no top cell fescue_rdp")
    box = tops[0].dbbox()
    return box.left, box.bottom, box.right, box.top


def main():
    parser = argparse.ArgumentParser()
    for option in ("lef", "libs", "views", "odb", "gds", "rtl", "work"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    ports = rtl_ports(args.rtl)
    print(f"views_check: {len(ports)} port bits in {args.rtl}")

    # 1. LEF
    size, lef_pins = read_lef(args.lef)
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail(f"LEF {args.lef}: no pin {name}")
    for name in sorted(set(signal) - set(ports)):
        fail(f"LEF {args.lef}: pin {name} is no RTL port")
    for name in sorted(set(ports) & set(signal)):
        if signal[name]["direction"] != ports[name]:
            fail(f"LEF pin {name} is {signal[name]['direction']}, RTL {ports[name]}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(supply)
        if not pin or pin["use"] != use or not pin["shapes"] or any(s[0] != SUPPLY_LAYER for s in pin["shapes"]):
            fail(f"LEF supply pin {supply}: not a {use} pin on {SUPPLY_LAYER} alone")

    # 3. LEF SIZE against the GDS
    box = gds_box(args.gds)
    if any(abs(a - b) > 0.0005 for a, b in zip(box, (0.0, 0.0) + size)):
        fail(f"LEF SIZE {size[0]} x {size[1]} at the origin, GDS top cell box {box}")
    else:
        print(f"views_check: LEF SIZE {size[0]} x {size[1]} equals the GDS top cell's box")

    # 2. Liberty
    libs = {}
    for corner in CORNERS:
        path = os.path.join(args.libs, f"fescue_rdp_{corner}.lib")
        pins = libs[corner] = read_liberty(path)
        for supply in ("VDD", "VSS"):
            if supply not in pins or pins[supply]["direction"] is not None:
                fail(f"{path}: {supply} is no pg_pin")
        lib_ports = {name: pin for name, pin in pins.items() if pin["kind"] == "pin"}
        for name in sorted(set(ports) - set(lib_ports)):
            fail(f"{path}: no pin {name}")
        for name in sorted(set(lib_ports) - set(ports)):
            fail(f"{path}: pin {name} is no RTL port")
        for name in sorted(set(ports) & set(lib_ports)):
            pin = lib_ports[name]
            if pin["direction"] != ports[name]:
                fail(f"{path}: pin {name} is {pin['direction']}, RTL {ports[name]}")
            clocks = expected_clock(name)
            have = {(arc[0], arc[1]) for arc in pin["arcs"]}
            if clocks is None:
                wanted = {(None, "min_clock_tree_path"), (None, "max_clock_tree_path")}
            elif ports[name] == "output":
                wanted = {(clock, "rising_edge") for clock in clocks}
            elif name in RESETS:
                wanted = {(clock, "setup_rising") for clock in clocks}
            else:
                wanted = {(clock, kind) for clock in clocks for kind in ("setup_rising", "hold_rising")}
            for related, kind in sorted(wanted - have, key=str):
                fail(f"{path}: pin {name} has no {kind} arc" + (f" against {related}" if related else ""))
            for related, kind in sorted(have - wanted, key=str):
                fail(f"{path}: pin {name} has an unexpected {kind} arc against {related}")
    print(f"views_check: Liberty pins, directions and arcs read for {', '.join(CORNERS)}")

    # 4. STA on the routed database against the Liberty arcs; the database's pin boxes against the LEF.
    sdc = os.path.join(args.work, "views_sta.sdc")
    text = open(need(os.path.join(args.views, "fescue_rdp_views.sdc"))).read()
    text, sourced = re.subn(r"(?m)^\s*source\s+\S*/sdc\.tcl\s*$", "", text)
    text, measured = re.subn(r"(?m)^(\s*set \w+) \[at_mean_arrival (\w+)\]\s*$", r"\1 [list -clock \2]", text)
    if sourced != 1 or not measured or "at_mean_arrival" in text:
        stop("fescue_rdp_views.sdc: its clock arrival lines are not the expected ones")
    open(sdc, "w").write(text)
    # The views' SDC has no set_load (the model would count it twice); STA takes the functional SDC's load.
    load = None
    for line in open(need(os.path.join(args.views, "fescue_rdp_func.sdc"))):
        match = re.match(r"\s*set_load ([0-9.]+) \[all_outputs\]", line)
        if match:
            load = float(match.group(1))
    if load is None:
        stop("fescue_rdp_func.sdc: no set_load on all outputs")
    rows = []
    for corner in STA_CORNERS:
        out = os.path.join(args.work, f"sta_{corner}.txt")
        env = dict(os.environ, VIEWS_CORNER=corner, VIEWS_ODB=args.odb, VIEWS_SDC=sdc, VIEWS_OUT=out, VIEWS_LOAD=str(load),
                   VIEWS_SPEF=need(os.path.join(args.views, f"fescue_rdp_{corner}.spef")),
                   VIEWS_PORTS=" ".join(f"{{{port}}} {kind} {clock}" for port, kind, clock in SAMPLES))
        if corner == STA_CORNERS[0]:
            env["VIEWS_PINS"] = os.path.join(args.work, "db_pins.txt")
        if os.path.exists(out):
            os.remove(out)
        log = os.path.join(args.work, f"sta_{corner}.log")
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads, "-log", log,
                   os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_sta.tcl")]
        result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.isfile(out):
            stop(f"openroad session at {corner} failed, see {log}")
        for number, line in enumerate(open(out), 1):
            words = line.split()
            if len(words) != 6:
                stop(f"{out}:{number}: cannot read '{line.strip()}'")
            port, clock, check, rf, value, end = words
            if value == "none":
                fail(f"STA at {corner}: no {check} path for {port} ({rf}) against {clock}")
                continue
            pin = libs[corner].get(port)
            kind = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[check]
            arcs = [arc for arc in (pin or {"arcs": []})["arcs"] if arc[0] == clock and arc[1] == kind]
            table = {"setup": f"{rf}_constraint", "hold": f"{rf}_constraint", "output": f"cell_{rf}"}[check]
            if not arcs or table not in arcs[0][2]:
                fail(f"{corner} Liberty: no {kind} {table} for {port} against {clock}")
                continue
            # As the chip's STA reads the model: the table at the net's load, the output pin's own capacitance
            # included.
            liberty = lookup(arcs[0][2][table], load + pin["capacitance"]) if check == "output" \
                else arcs[0][2][table][1][0]
            difference = liberty - float(value)
            rows.append((corner, port, clock, check, rf, liberty, float(value), difference))
            if abs(difference) > TOLERANCE_NS:
                fail(f"{corner} {port} {check} {rf}: Liberty {liberty:.4f} ns, STA {float(value):.4f} ns")
    print(f"views_check: Liberty arcs against STA (ns; output arcs at the SDC's {load * 1000:g} fF load and the pin's own)")
    print(f"  {'corner':16s} {'port':14s} {'clock':9s} {'check':6s} {'edge':4s} {'Liberty':>8s} {'STA':>8s} {'diff':>8s}")
    for corner, port, clock, check, rf, liberty, sta, difference in rows:
        print(f"  {corner:16s} {port:14s} {clock:9s} {check:6s} {rf:4s} {liberty:8.4f} {sta:8.4f} {difference:8.4f}")
    worst = max((abs(row[-1]) for row in rows), default=0.0)
    print(f"views_check: {len(rows)} arcs compared, worst difference {worst * 1000:.2f} ps, tolerance {TOLERANCE_NS * 1000:g} ps")

    db_pins = {}
    for number, line in enumerate(open(need(os.path.join(args.work, "db_pins.txt"))), 1):
        words = line.split()
        if words[:1] == ["die"] and len(words) == 5:
            if any(abs(a - b) > 0.0005 for a, b in zip(map(float, words[1:]), (0.0, 0.0) + size)):
                fail(f"LEF SIZE {size} against the database's die {words[1:]}")
        elif words[:1] == ["pin"] and len(words) == 8:
            db_pins.setdefault(words[1], []).append((words[3],) + tuple(float(value) for value in words[4:]))
        else:
            stop(f"db_pins.txt:{number}: cannot read '{line.strip()}'")
    for name, shapes in sorted(db_pins.items()):
        lef_shapes = lef_pins.get(name, {"shapes": []})["shapes"]
        if name not in lef_pins:
            continue
        if sorted(lef_shapes) != sorted(shapes) and not (
                len(lef_shapes) == len(shapes) and all(a[0] == b[0] and all(abs(x - y) <= 0.0005 for x, y in zip(a[1:], b[1:]))
                                                       for a, b in zip(sorted(lef_shapes), sorted(shapes)))):
            fail(f"LEF pin {name}: shapes {lef_shapes[:2]} against the database's {shapes[:2]}")
    print(f"views_check: {len(db_pins)} LEF pins compared with the database's pin boxes")

    if failures:
        print(f"views_check: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("views_check: PASS")


if __name__ == "__main__":
    main()
