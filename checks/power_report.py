#!/usr/bin/env python3
"""Power table of one level from the timer's reports: groups, logic and units per window."""

import argparse
import json
import pathlib
import re
import sys

UNITS = ["in_asm", "msg_bank", "idx_table", "acc1", "mid_bank", "acc2", "seq_ctrl", "apb_regs"]
ALL_UNITS = UNITS + ["clock_tree", "other"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
GROUP_KIND = {"Sequential": "register", "Combinational": "combinational", "Clock": "clock", "Macro": "macro"}
WINDOW_TITLES = {"full_load": "full load", "busy_idle": "busy idle", "quiet_idle": "quiet idle"}
# the share of a group total that the instances of its kind may miss
GROUP_TOLERANCE = 0.001


def fail(message):
    sys.exit(f"power_report: FAIL, {message}")


def read_groups(path):
    """The timer's group table: internal, switching, leakage and total (W) of each group and the total."""
    if not path.is_file():
        fail(f"missing power report {path}")
    groups = {}
    number = r"(-?\d+\.\d+e[-+]\d+|0\.0+|-?\d+(?:\.\d+)?)"
    row = re.compile(r"^(\w+)\s+" + r"\s+".join([number] * 4) + r"(?:\s+[\d.]+%)?\s*$")
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("-") or line.lstrip().startswith(("Group", "Power")):
            continue
        if re.fullmatch(r"\s*([\d.]+%\s*)+", line):
            continue
        match = row.match(line)
        if not match:
            fail(f"unparsed power line in {path}: {line.strip()}")
        groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    for name in GROUPS + ["Total"]:
        if name not in groups:
            fail(f"no {name} row in {path}")
    return groups


def read_instances(path):
    """Each instance's total power (W) from the timer's instance report."""
    if not path.is_file():
        fail(f"missing instance report {path}")
    # Instance names carry the timer's bracket escapes, single or doubled,
    # and a single one is no JSON escape, so both are taken out.
    text = re.sub(r"\\+([\[\]])", r"\1", path.read_text())
    try:
        records = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"unparsed instance report {path}: {error}")
    power = {}
    for record in records:
        try:
            power[record["name"]] = float(record["total"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed instance record in {path}: {record}")
    return power


def read_connectivity(path):
    if not path.is_file():
        fail(f"missing instance list {path}")
    cells = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("macro", "clock", "register", "combinational"):
            fail(f"unparsed line in {path}: {line}")
        cells[fields[0]] = (fields[1], fields[2], fields[3].split())
    if not cells:
        fail(f"no instances in {path}")
    return cells


def unit_of(name, prefix):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    match = re.match(r"u_(\w+?)\.", name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return "other"


def assign_units(cells, prefix):
    """Unit of every instance, and why a cell went to other.

    Clock cells form the clock tree, registers and macros belong to the unit
    named in their instance, and a combinational cell to the unit of the
    registers, clock gates and macros that it reaches forward through
    combinational cells. A cone that reaches only ports, or more than one
    unit, goes to other."""
    reach = {}

    def endpoints(name):
        if name in reach:
            return reach[name]
        reach[name] = set()
        found = set()
        for sink in cells[name][2]:
            if sink == "@port":
                found.add("@port")
            elif sink not in cells:
                continue
            elif cells[sink][1] == "combinational":
                found |= endpoints(sink)
            else:
                found.add(unit_of(sink, prefix))
        reach[name] = found
        return found

    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    units = {}
    reasons = {}
    for name, (_, kind, _) in cells.items():
        if kind == "clock":
            units[name] = "clock_tree"
        elif kind in ("register", "macro"):
            units[name] = unit_of(name, prefix)
            if units[name] == "other":
                reasons[name] = "own register outside the units"
        else:
            found = endpoints(name) - {"@port"}
            if len(found) == 1:
                units[name] = found.pop()
                if units[name] == "other":
                    reasons[name] = "drives registers outside the units"
            else:
                units[name] = "other"
                reasons[name] = "drives several units" if found else "drives ports or nothing"
    return units, reasons


def window_figures(analysis, window, cells, units, reasons):
    groups = read_groups(analysis / f"{window}.power.txt")
    power = read_instances(analysis / f"{window}.instances.json")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} instances without power in window {window}, first {missing[0]}")

    # the instances of each kind must add up to the timer's own group
    for group, kind in GROUP_KIND.items():
        listed = sum(power[name] for name, cell in cells.items() if cell[1] == kind)
        total = groups[group][3]
        if abs(listed - total) > GROUP_TOLERANCE * max(total, 1e-6):
            fail(f"window {window}: {kind} instances add up to {listed * 1e3:.4f} mW, the timer's {group} "
                 f"group to {total * 1e3:.4f} mW")

    mw = {}
    mw["total"] = groups["Total"][3] * 1e3
    mw["macros"] = groups["Macro"][3] * 1e3
    mw["logic"] = mw["total"] - mw["macros"]
    mw["clock"] = groups["Clock"][3] * 1e3
    mw["sequential"] = groups["Sequential"][3] * 1e3
    mw["combinational"] = groups["Combinational"][3] * 1e3
    mw["pad"] = groups["Pad"][3] * 1e3
    mw["leakage"] = groups["Total"][2] * 1e3
    mw["logic_leakage"] = (groups["Total"][2] - groups["Macro"][2]) * 1e3
    for unit in ALL_UNITS:
        mw[f"unit_{unit}"] = 0.0
    other = {}
    for name, (_, kind, _) in cells.items():
        if kind == "macro":
            continue
        mw[f"unit_{units[name]}"] += power[name] * 1e3
        if name in reasons:
            other[reasons[name]] = other.get(reasons[name], 0.0) + power[name] * 1e3
    units_sum = sum(mw[f"unit_{unit}"] for unit in ALL_UNITS)
    if abs(units_sum - mw["logic"]) > GROUP_TOLERANCE * max(mw["logic"], 1e-3):
        fail(f"window {window}: the units add up to {units_sum:.4f} mW, the logic is {mw['logic']:.4f} mW")
    if mw["logic"] <= 0.0:
        fail(f"window {window}: no logic power")
    return mw, other


def read_table(path):
    if not path.is_file():
        fail(f"missing base table {path}")
    lines = path.read_text().splitlines()
    table = {}
    level = None
    for line in lines:
        if line.startswith("# level "):
            level = line.split()[2]
            continue
        if line.startswith("#") or not line.strip() or line.startswith("window\t"):
            continue
        fields = line.split("\t")
        try:
            table[(fields[0], fields[1])] = float(fields[2])
        except (IndexError, ValueError):
            fail(f"unparsed line in {path}: {line}")
    if level is None:
        fail(f"no level line in {path}")
    return level, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="the layout measured, for the record")
    parser.add_argument("--analysis", type=pathlib.Path, required=True, help="the power analysis folder")
    parser.add_argument("--window", action="append", required=True, metavar="NAME:FROM_NS:TO_NS")
    parser.add_argument("--prefix", default="", help="the encoder's instance prefix")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--base", type=pathlib.Path, help="a base run's power.tsv")
    parser.add_argument("--full-load-cut", type=float, default=0.03)
    parser.add_argument("--quiet-idle-share", type=float)
    args = parser.parse_args()

    windows = []
    for text in args.window:
        try:
            name, start, end = text.split(":")
            windows.append((name, float(start), float(end)))
        except ValueError:
            fail(f"bad window {text}")

    cells = read_connectivity(args.analysis / "instances.tsv")
    units, reasons = assign_units(cells, args.prefix)
    figures = {}
    others = {}
    for name, _, _ in windows:
        figures[name], others[name] = window_figures(args.analysis, name, cells, units, reasons)

    rows = ["total", "macros", "logic", "clock", "sequential", "combinational", "pad", "leakage", "logic_leakage"] \
        + [f"unit_{unit}" for unit in ALL_UNITS]
    args.out.mkdir(parents=True, exist_ok=True)
    tsv = [f"# Generated by checks/power_report.py: power at TT in mW of {args.layout}",
           f"# level {args.level}", "window\tfigure\tmw"]
    for name, start, end in windows:
        tsv.append(f"{name}\tfrom_ns\t{start:g}")
        tsv.append(f"{name}\tto_ns\t{end:g}")
        for row in rows:
            tsv.append(f"{name}\t{row}\t{figures[name][row]:.4f}")
    (args.out / "power.tsv").write_text("\n".join(tsv) + "\n")

    names = [name for name, _, _ in windows]
    width = 16
    report = [f"Power of {args.level} at TT (mW), {args.layout}", ""]
    report.append(f"{'window':<16}" + "".join(f"{WINDOW_TITLES.get(n, n):>{width}}" for n in names))
    report.append(f"{'from, to (ns)':<16}" + "".join(f"{f'{s:g}-{e:g}':>{width}}" for _, s, e in windows))
    labels = {"unit_clock_tree": "clock tree", "logic_leakage": "logic leakage"}
    for row in rows:
        label = labels.get(row, row.replace("unit_", ""))
        report.append(f"{label:<16}" + "".join(f"{figures[n][row]:>{width}.3f}" for n in names))
    report.append("")
    report.append("Logic is the total less the macros. Units hold their own registers and macros, and the")
    report.append("combinational cells whose forward cone reaches only that unit's registers, clock gates")
    report.append("and macros. Clock buffers and clock gates are the clock tree. Other holds:")
    for name in names:
        split = ", ".join(f"{reason} {value:.3f}" for reason, value in sorted(others[name].items()))
        report.append(f"  {WINDOW_TITLES.get(name, name)}: {split}")

    failures = 0
    if args.base:
        base_level, base = read_table(args.base)
        if base_level != args.level:
            fail(f"the base table {args.base} is of {base_level}, not {args.level}")
        report += ["", f"Against the base {args.base}:", ""]
        report.append(f"{'window':<16}{'base logic':>14}{'this logic':>14}{'ratio':>10}  target")
        for name in names:
            if (name, "logic") not in base:
                fail(f"no {name} logic in the base table {args.base}")
            before = base[(name, "logic")]
            after = figures[name]["logic"]
            ratio = after / before
            if name == "full_load":
                limit = 1.0 - args.full_load_cut
                target = f"at most {limit:.2f}"
            elif name == "quiet_idle" and args.quiet_idle_share is not None:
                limit = args.quiet_idle_share
                target = f"at most {limit:.2f}"
            else:
                limit = None
                target = "reported"
            verdict = "INFO" if limit is None else ("PASS" if ratio <= limit else "FAIL")
            failures += verdict == "FAIL"
            report.append(f"{WINDOW_TITLES.get(name, name):<16}{before:>14.3f}{after:>14.3f}{ratio:>10.3f}  "
                          f"{target} {verdict}")
    text = "\n".join(report) + "\n"
    (args.out / "power.rpt").write_text(text)
    print(text, end="")
    if failures:
        print(f"power report: {failures} targets missed against the base")
        sys.exit(1)


if __name__ == "__main__":
    main()
