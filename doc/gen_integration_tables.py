"""Writes doc/integration_tables.inc, the clock insertion and port timing tables of the integration notes, from
the committed Liberty views in views/.

    python3 doc/gen_integration_tables.py RUN [VIEWS_DIR] [OUT]

RUN names the run whose views views/ holds; it is printed above each table. For each corner the clock insertion
is the min_clock_tree_path and max_clock_tree_path arcs of core_clk and ctrl_clk (rise). For each port group the
port timing table gives the worst arc at slow and fast: the largest setup and the largest hold constraint (rise and
fall, setup_rising and hold_rising arcs), and the largest clock to output (cell_rise and cell_fall of rising_edge
arcs) read at the interface SDC's 20 fF plus the pin's own capacitance, as the chip's STA reads the model. A group
that has no arc of a kind it should have, a port that no group takes, or a file it cannot read stops it.
"""
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LOAD_PF = 0.020
# Port groups of the table: (label, clock label, pattern of port names, kinds: in = setup/hold, out = clock to output,
# rec = recovery (setup) only).
GROUPS = [
    ("``smp_*``", "core", r"smp_.*", "in"),
    ("``txp_*`` inputs", "core", r"txp_(valid|sof|frame.*|data.*)", "in"),
    ("``txp_ready``", "core", r"txp_ready", "out"),
    ("``map_tready``", "core", r"map_tready", "in"),
    ("``map_*`` outputs", "core", r"map_t(valid|last|user|data.*)", "out"),
    ("``reg_*`` inputs", "ctrl", r"reg_(req|write|addr.*|wdata.*)", "in"),
    ("``reg_ack``, ``reg_rdata``", "ctrl", r"reg_(ack|rdata.*)", "out"),
    ("``scan_in[0:9]``", "core", r"scan_in\[[0-9]\]", "in"),
    ("``scan_in[10]``", "ctrl", r"scan_in\[10\]", "in"),
    ("``scan_out[0:9]``", "core", r"scan_out\[[0-9]\]", "out"),
    ("``scan_out[10]``", "ctrl", r"scan_out\[10\]", "out"),
    ("``scan_en``", "core", r"scan_en", "in"),
    ("``scan_en``", "ctrl", r"scan_en", "in"),
    ("``scan_mode``", "core", r"scan_mode", "in"),
    ("``scan_mode``", "ctrl", r"scan_mode", "in"),
    ("``core_rst_n``", "core", r"core_rst_n", "rec"),
    ("``ctrl_rst_n``", "ctrl", r"ctrl_rst_n", "rec"),
]
UNTIMED = {"core_clk", "ctrl_clk", "VDD", "VSS"}
CLOCK_NAMES = {"core": "core_clk", "ctrl": "ctrl_clk"}


def stop(message):
    sys.exit(f"gen_integration_tables: {message}")


def read_pins(path):
    """{pin: {"capacitance": float, "arcs": [(related, type, {table: [floats], "index": [floats]})]}}"""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                stop(f"{path}: pin {name} is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index - 1]
        capacitance = re.search(r"capacitance\s*:\s*([-0-9.]+)\s*;", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind:
                stop(f"{path}: an arc of {name} has no timing_type")
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                index_1 = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                if not values:
                    stop(f"{path}: table {table.group(1)} of {name} has no values")
                tables[table.group(1)] = ([float(v) for v in values.group(1).split(",")],
                                          [float(v) for v in index_1.group(1).split(",")] if index_1 else None)
            arcs.append((related.group(1) if related else None, kind.group(1), tables))
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs}
    if not pins:
        stop(f"{path}: no pins")
    return pins


def lookup(table, load):
    values, index = table
    if index is None:
        return values[0]
    for k in range(len(index) - 1):
        if load <= index[k + 1] or k == len(index) - 2:
            fraction = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + fraction * (values[k + 1] - values[k])
    return values[0]


def worst(pins, names, clock, kind):
    """(setup, hold) or clock to output, worst over names, or stop when an arc is missing."""
    setups, holds, outputs = [], [], []
    for name in names:
        arcs = [arc for arc in pins[name]["arcs"] if arc[0] == clock]
        if kind in ("in", "rec"):
            setup = [value for arc in arcs if arc[1] == "setup_rising"
                     for table in ("rise_constraint", "fall_constraint") if table in arc[2]
                     for value in arc[2][table][0]]
            if not setup:
                stop(f"{name}: no setup arc against {clock}")
            setups.append(max(setup))
            hold = [value for arc in arcs if arc[1] == "hold_rising"
                    for table in ("rise_constraint", "fall_constraint") if table in arc[2]
                    for value in arc[2][table][0]]
            if kind == "in":
                if not hold:
                    stop(f"{name}: no hold arc against {clock}")
                holds.append(max(hold))
        else:
            output = [lookup(arc[2][table], LOAD_PF + pins[name]["capacitance"]) for arc in arcs
                      if arc[1] == "rising_edge" for table in ("cell_rise", "cell_fall") if table in arc[2]]
            if not output:
                stop(f"{name}: no clock-to-output arc against {clock}")
            outputs.append(max(output))
    if kind == "in":
        return f"{max(setups):.3f} / {max(holds):.3f}"
    if kind == "rec":
        return f"recovery {max(setups):.3f}"
    return f"{max(outputs):.3f}"


def main():
    if len(sys.argv) < 2:
        stop("usage: gen_integration_tables.py RUN [VIEWS_DIR] [OUT]")
    run = sys.argv[1]
    views = sys.argv[2] if len(sys.argv) > 2 else "views"
    out = sys.argv[3] if len(sys.argv) > 3 else "doc/integration_tables.inc"
    libs = {corner: read_pins(f"{views}/fescue_rdp_{corner}.lib") for corner in CORNERS}

    lines = [f".. Generated by doc/gen_integration_tables.py from the Liberty views in views/ (run {run}).",
             ".. Do not edit; run the generator again after make views-commit.", ""]
    lines += [".. _clock-insertion-table:", "",
              f"Clock insertion from the Liberty views of run {run} (rise, no derate):", "",
              ".. list-table::", "   :header-rows: 1", "   :widths: 28 36 36", "",
              "   * - corner", "     - ``core_clk`` min / max (ns)", "     - ``ctrl_clk`` min / max (ns)"]
    for corner in CORNERS:
        cells = []
        for clock in ("core_clk", "ctrl_clk"):
            arcs = {arc[1]: arc[2] for arc in libs[corner][clock]["arcs"]}
            if "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
                stop(f"{corner}: {clock} has no clock tree path arcs")
            cells.append(f"{arcs['min_clock_tree_path']['cell_rise'][0][0]:.3f} / "
                         f"{arcs['max_clock_tree_path']['cell_rise'][0][0]:.3f}")
        lines += [f"   * - {corner}", f"     - {cells[0]}", f"     - {cells[1]}"]

    lines += ["", ".. port-timing", "", f"Port timing from the Liberty views of run {run}: worst arc of each group in ns against the clock at",
              "the block's pin, no uncertainty or derate; setup / hold for inputs, clock to output at 20 fF for",
              "outputs, recovery for the resets.", "",
              ".. list-table::", "   :header-rows: 1", "   :widths: 28 10 31 31", "",
              "   * - ports", "     - clock", "     - slow", "     - fast"]
    taken = set()
    for label, clock, pattern, kind in GROUPS:
        names = sorted(name for name in libs["slow_1p08V_125C"] if re.fullmatch(pattern, name))
        if not names:
            stop(f"no port matches {pattern}")
        taken.update(names)
        cells = [worst(libs[corner], names, CLOCK_NAMES[clock], kind) for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")]
        lines += [f"   * - {label}", f"     - {clock}", f"     - {cells[0]}", f"     - {cells[1]}"]
    left = set(libs["slow_1p08V_125C"]) - taken - UNTIMED
    if left:
        stop(f"ports in no group: {', '.join(sorted(left))}")
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"gen_integration_tables: {out} from {views} ({run})")


if __name__ == "__main__":
    main()
