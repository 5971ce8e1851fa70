"""Completes the abstract LEF that write_abstract_lef gives for fescue_rdp.

    python3 flow/views_lef.py RAW.lef PORT_TERMS.txt OUT.lef SOURCE CELL.lef...

write_abstract_lef -bloat_occupied_layers gives the outline, the pins and one obstruction a layer over the bounding
box of the block's shapes, which leaves the bottom of the block open and covers the pins themselves. This script
keeps outline and pins, checks them (every signal pin on the die's edge, VDD and VSS on TopMetal1), replaces the
obstructions by the whole die on Metal1 to Metal5 and TopMetal1 less the pin shapes on their layer, and adds each
signal pin's antenna areas from the cell pins on its net (PORT_TERMS, written by flow/views.tcl). TopMetal2 stays
free for the chip's grid. Any line it cannot read stops it.
"""
import os
import re
import sys


def shown_path(path):
    """The database's path as the header gives it: relative to the project folder, so that a view built in another
    checkout is the same file (sign-off's rebuilt check compares the committed views with the built ones as text)."""
    relative = os.path.relpath(path)
    return relative if not relative.startswith("..") else os.path.basename(path)

OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"


def fail(message):
    sys.exit(f"views_lef: {message}")


def read_abstract(path):
    """Header lines, macro name, size and pins {name: {direction, use, shapes [(layer, x0, y0, x1, y1)]}}."""
    header, pins, order = [], {}, []
    name = size = None
    state, pin, layer = "header", None, None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if state == "header":
                if words[0] == "MACRO":
                    name, state = words[1], "macro"
                elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    header.append(line.rstrip("\n"))
                else:
                    fail(f"{where}: cannot read '{line.strip()}'")
            elif state == "macro":
                if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
                    continue
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": None, "shapes": []}
                    pins[words[1]] = pin
                    order.append(words[1])
                    state = "pin"
                elif words[0] == "OBS":
                    state = "obs"
                elif words == ["END", name]:
                    state = "library"
                else:
                    fail(f"{where}: cannot read '{line.strip()}'")
            elif state == "pin":
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] in ("PORT", "END") and words[1:] in ([], [";"]) or words[:1] == ["SHAPE"]:
                    continue
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        fail(f"{where}: a rectangle before its layer")
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pin["shapes"].append((layer, x0, y0, x1, y1))
                elif words[0] == "END" and words[1] == order[-1]:
                    state, layer = "macro", None
                else:
                    fail(f"{where}: cannot read '{line.strip()}'")
            elif state == "obs":
                if words[0] in ("LAYER", "RECT"):
                    continue
                if words == ["END"]:
                    state = "macro"
                else:
                    fail(f"{where}: cannot read '{line.strip()}'")
            elif state == "library":
                if words[:2] != ["END", "LIBRARY"]:
                    fail(f"{where}: cannot read '{line.strip()}'")
                state = "done"
    if state != "done" or size is None:
        fail(f"{path}: ends early (state {state})")
    return header, name, size, [(pin_name, pins[pin_name]) for pin_name in order]


def cell_antennas(paths):
    """{(macro, pin): (gate area, diff area)} in um2, summed over the layers each is given for."""
    found = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                    gate, diff = found.get((macro, pin), (0.0, 0.0))
                    value = float(words[1])
                    found[(macro, pin)] = (max(gate, value), diff) if words[0] == "ANTENNAGATEAREA" else (gate, max(diff, value))
    return found


def subtract(die, holes):
    """The die rectangle less the hole rectangles, as rectangles in vertical slabs, merged where slabs agree."""
    x0, y0, x1, y1 = die
    xs = sorted({x0, x1} | {value for hole in holes for value in (hole[0], hole[2]) if x0 < value < x1})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        cover = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free, low = [], y0
        for bottom, top in cover:
            if bottom > low:
                free.append((low, bottom))
            low = max(low, top)
        if low < y1:
            free.append((low, y1))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, bottom, right, top) for left, right, free in slabs for bottom, top in free]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) < 6:
        fail(__doc__.strip().splitlines()[2].strip())
    raw, terms_path, out, source = sys.argv[1:5]
    header, name, size, pins = read_abstract(raw)
    die = (0.0, 0.0, size[0], size[1])
    antennas = cell_antennas(sys.argv[5:])

    port_terms = {}
    with open(terms_path) as file:
        for number_, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 3:
                fail(f"{terms_path}:{number_}: cannot read '{line.strip()}'")
            port_terms.setdefault(words[0], []).append((words[1], words[2]))

    holes = {layer: [] for layer in OBS_LAYERS}
    errors = []
    for pin_name, pin in pins:
        if not pin["shapes"]:
            errors.append(f"pin {pin_name} has no shape")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND"):
                if layer != SUPPLY_LAYER:
                    errors.append(f"supply pin {pin_name} on {layer}, not {SUPPLY_LAYER}")
            elif not (x0 == die[0] or y0 == die[1] or x1 == die[2] or y1 == die[3]):
                errors.append(f"pin {pin_name} at ({x0}, {y0}) is not on the die's edge")
            if layer in holes:
                holes[layer].append((x0, y0, x1, y1))
    if not any(pin["use"] == "POWER" for _, pin in pins) or not any(pin["use"] == "GROUND" for _, pin in pins):
        errors.append("no POWER or no GROUND pin")
    if errors:
        fail("; ".join(errors))

    lines = [
        f"# {name} abstract, generated by make views (flow/views.tcl with write_abstract_lef, then flow/views_lef.py)",
        f"# from {shown_path(source)}. Do not edit: make views-commit copies the built file to views/.",
        "# Obstructions cover Metal1 to Metal5 and TopMetal1 over the whole die, less the pin shapes;",
        "# TopMetal2 is free. VDD and VSS are the block's TopMetal1 straps.",
    ]
    lines += header
    lines += ["", f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
              f"  SIZE {number(size[0])} BY {number(size[1])} ;"]
    missing = []
    for pin_name, pin in pins:
        lines += [f"  PIN {pin_name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        if pin["use"] not in ("POWER", "GROUND"):
            gate = diff = 0.0
            for master, mterm in port_terms.get(pin_name, []):
                if (master, mterm) not in antennas:
                    missing.append(f"{pin_name}: {master}/{mterm}")
                    continue
                gate_area, diff_area = antennas[(master, mterm)]
                gate += gate_area
                diff += diff_area
            if pin_name not in port_terms:
                missing.append(f"{pin_name}: no cell pin")
            if diff:
                lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
            if gate:
                lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} ;"]
        lines.append("    PORT")
        layer = None
        for shape_layer, x0, y0, x1, y1 in pin["shapes"]:
            if shape_layer != layer:
                lines.append(f"      LAYER {shape_layer} ;")
                layer = shape_layer
            lines.append(f"        RECT {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
        lines += ["    END", f"  END {pin_name}"]
    if missing:
        fail("no antenna figure for " + ", ".join(missing[:10]) + (f" and {len(missing) - 10} more" if len(missing) > 10 else ""))
    lines.append("  OBS")
    for layer in OBS_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in subtract(die, holes[layer]):
            lines.append(f"      RECT {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    with open(out, "w") as file:
        file.write("\n".join(lines))
    signal = sum(1 for _, pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"views_lef: {out}, {signal} signal pins, {len(pins) - signal} supply pins, "
          f"obstructions on {', '.join(OBS_LAYERS)}")


if __name__ == "__main__":
    main()
