#!/usr/bin/env python3
"""Splice the fix's routed nets into the edited DEF and hold every other net to release 1.5.

The edited DEF holds the changed netlist with the touched nets unrouted; the
scratch route's DEF holds those nets routed. The result is the edited DEF with
their statements taken from the scratch route. Every section and every other
net must then equal the start DEF, line for line. The report lists the fix's
layers and the 10 um windows of sign-off's DRC grid that its wires and spares
touch.
"""

import argparse
import math
import re
import sys

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4"}
ALLOWED_VIAS = {"VIA12", "VIA23", "VIA34"}
WINDOW_UM = 10.0


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def split_def(path):
    """(lines outside NETS, {net: statement}, net order)"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    outside, nets, order = [], {}, []
    inside, current = False, None
    for line in lines:
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            outside.append("NETS")
            continue
        if line.startswith("END NETS"):
            inside = False
            outside.append(line)
            continue
        if not inside:
            outside.append(line)
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            nets[current] = [line]
            order.append(current)
        else:
            nets[current].append(line)
    return outside, {name: "\n".join(text) for name, text in nets.items()}, order


def pins_of(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routed_geometry(statement):
    """(layers, vias, [(x1, y1, x2, y2)] in DEF units) of a net's regular wiring"""
    layers, vias, boxes = set(), set(), []
    text = statement.split("+ ROUTED", 1)
    if len(text) < 2:
        return layers, vias, boxes
    for part in re.split(r"\bNEW\b", text[1]):
        part = part.split("+ USE")[0].rstrip(" ;\n")
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", part)
        if not tokens:
            continue
        layer, last = tokens[0], None
        layers.add(layer)
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                boxes.append((min(point[0], (last or point)[0]), min(point[1], (last or point)[1]),
                              max(point[0], (last or point)[0]), max(point[1], (last or point)[1])))
                last = point
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
                boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 1
            elif token not in ("MASK",) and not token.isdigit():
                vias.add(token)
            index += 1
    return layers, vias, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release 1.5's final DEF")
    parser.add_argument("--edited", required=True, help="the edited DEF, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch route's DEF")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--boxes", required=True, help="used spares: instance and box in um, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--windows", required=True)
    args = parser.parse_args()

    fix_nets = read_names(args.nets)
    start_outside, start_nets, _ = split_def(args.start)
    edited_outside, edited_nets, order = split_def(args.edited)
    _, routed_nets, _ = split_def(args.routed)
    errors = []

    fixed_nets = dict(edited_nets)
    for name in fix_nets:
        if name not in edited_nets or name not in routed_nets:
            errors.append(f"net {name} is missing from the edited or the routed DEF")
            continue
        if pins_of(routed_nets[name]) != pins_of(edited_nets[name]):
            errors.append(f"net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in routed_nets[name]:
            errors.append(f"net {name} is not routed")
        fixed_nets[name] = routed_nets[name]

    # everything but the touched nets equals the start
    if [line for line in start_outside] != [line for line in edited_outside]:
        changed = [(a, b) for a, b in zip(start_outside, edited_outside) if a != b]
        errors.append(f"{len(changed) or 'some'} lines outside NETS differ from the start, first: {changed[:1]}")
    held_equal, held_differ = 0, []
    for name, statement in start_nets.items():
        if name in fix_nets:
            continue
        if fixed_nets.get(name) == statement:
            held_equal += 1
        else:
            held_differ.append(name)
    added = [name for name in fixed_nets if name not in start_nets]
    unlisted = [name for name in added if name not in fix_nets]
    if held_differ:
        errors.append(f"{len(held_differ)} held nets differ from the start, first {held_differ[:3]}")
    if unlisted:
        errors.append(f"new nets not in the fix's list: {unlisted}")

    text = []
    for line in edited_outside:
        if line == "NETS":
            text.append(f"NETS {len(order)} ;")
            text += [fixed_nets[name] for name in order]
        else:
            text.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))

    # layers and DRC windows of the fix
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(edited_outside)).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                               "\n".join(edited_outside)).groups()]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    step_x, step_y = width / columns, height / rows
    windows = {}

    def touch(box_um, what):
        first_column = max(0, int((box_um[0] - die[0] / units) // step_x))
        last_column = min(columns - 1, int((box_um[2] - die[0] / units) // step_x))
        first_row = max(0, int((box_um[1] - die[1] / units) // step_y))
        last_row = min(rows - 1, int((box_um[3] - die[1] / units) // step_y))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                windows.setdefault((column, row), set()).add(what)

    lines = [f"nets routed by the fix: {len(fix_nets)} ({len(added)} new)",
             f"held nets equal to the start: {held_equal} of {len(start_nets) - len([n for n in fix_nets if n in start_nets])}"]
    all_layers, all_vias = set(), set()
    for name in fix_nets:
        if name not in fixed_nets:
            continue
        layers, vias, boxes = routed_geometry(fixed_nets[name])
        all_layers |= layers
        all_vias |= vias
        length = sum((box[2] - box[0]) + (box[3] - box[1]) for box in boxes) / units
        lines.append(f"  {name:28s} layers {' '.join(sorted(layers)):16s} vias {' '.join(sorted(vias)):22s} {length:7.2f} um")
        for box in boxes:
            touch([value / units for value in box], name)
    for line in read_names(args.boxes):
        name, *box = line.split()
        touch([float(value) for value in box], name)
    above = sorted((all_layers - ALLOWED_LAYERS) | (all_vias - ALLOWED_VIAS))
    lines.append(f"fix layers: {' '.join(sorted(all_layers))}; vias: {' '.join(sorted(all_vias))}")
    lines.append("above M4 or V3: " + (" ".join(above) if above else "none"))
    lines.append(f"DRC windows touched: {len(windows)} of {columns * rows} ({columns} x {rows}, {step_x:.3f} x {step_y:.3f} um)")
    lines += [f"error: {text}" for text in errors]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.windows, "w") as handle:
        handle.write("column\trow\tx_um\ty_um\ttouched_by\n")
        for (column, row), names in sorted(windows.items()):
            handle.write(f"{column}\t{row}\t{column * step_x:.3f}\t{row * step_y:.3f}\t{' '.join(sorted(names))}\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
