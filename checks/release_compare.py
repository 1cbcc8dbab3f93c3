#!/usr/bin/env python3
"""One level's layout against an earlier release's.

Reads the path tables by class of both layouts (make paths), sign-off's
figures of both runs (report.json), the spare lists of both views and the
stack check's flat select lines of both, and writes one table. Every input
must be there and parse: a missing one fails. A class that loses more than
5 ps, and a select need that rises, are marked for the run record to explain.
"""

import argparse
import json
import re
import sys

TABLES = ["func_ss_setup", "shift_ss_setup", "func_ff_hold", "shift_ff_hold"]
FIGURES = ["setup_slack_ns", "hold_slack_ns",
           "setup_slack_func_SS_ns", "setup_slack_shift_SS_ns", "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns",
           "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "workload_ns", "power_mw", "macro_power_mw", "logic_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "switching_power_mw", "internal_power_mw",
           "ir_drop_pct", "ir_drop_mv", "synth_cells", "registers", "placed_cells", "wire_length_um",
           "cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]
# figures that a run of power and ir alone may replace, for a base whose whole run
# measured another window
POWER_FIGURES = ["workload_ns", "power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw", "switching_power_mw", "internal_power_mw",
                 "ir_drop_pct", "ir_drop_mv"]
LOSS_PS = 5.0


def classes(path):
    rows, inside = {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("# by class"):
                inside = True
                continue
            if inside and line.startswith("#"):
                break
            if inside and line.strip():
                fields = line.split(None, 3)
                rows[fields[3].strip()] = (float(fields[0]), int(fields[1]))
    if not rows:
        raise ValueError(f"{path}: no table by class")
    return rows


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    values = {}
    for name, value in report["figures"].items():
        values[name] = value.get("value") if isinstance(value, dict) else value
    return report.get("verdict", "?"), values


def with_logic(values):
    """Logic power is the total less the macros: the only power compared between reports."""
    if "power_mw" in values and "macro_power_mw" in values:
        values["logic_power_mw"] = values["power_mw"] - values["macro_power_mw"]
    return values


def power_figures(values, path, side):
    """Power and IR of a run of those checks alone, over the figures of a whole run."""
    verdict, power = figures(path)
    missing = [name for name in POWER_FIGURES if name not in power]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for name in POWER_FIGURES:
        values[name] = power[name]
    return f"{side} power and IR from {path} ({verdict})"


def select_need(path):
    needs = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"flat select, copy (\d+), (\w+)\s+hold until (-?[\d.]+) ps .*\(at (\S+)\)", line)
            if match:
                needs[int(match.group(1))] = (float(match.group(3)), match.group(4))
    if not needs:
        raise ValueError(f"{path}: no flat select lines")
    bottom = max(needs)
    return needs[bottom]


def power_table(path):
    """Logic power by window from a power report's power.tsv."""
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("window\t") or not line.strip():
                continue
            window, figure, value = line.rstrip("\n").split("\t")
            table[(window, figure)] = float(value)
    if not table:
        raise ValueError(f"{path}: no power figures")
    return table


def spare_count(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            kinds[fields[1]] = kinds.get(fields[1], 0) + 1
    if not kinds:
        raise ValueError(f"{path}: no spare cells")
    return sum(kinds.values()), kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base-name", required=True, help="the earlier release, as the table names it")
    parser.add_argument("--new-name", required=True)
    parser.add_argument("--base-paths", required=True, help="folder of the earlier layout's path tables")
    parser.add_argument("--new-paths", required=True)
    parser.add_argument("--base-report", required=True)
    parser.add_argument("--new-report", required=True)
    parser.add_argument("--base-power-report", help="a run of power and ir alone on the earlier layout, in place of its figures")
    parser.add_argument("--new-power-report")
    parser.add_argument("--base-power-table", help="power.tsv of the power report on the earlier layout")
    parser.add_argument("--new-power-table")
    parser.add_argument("--base-spares", required=True, help="spare list of the earlier views")
    parser.add_argument("--new-spares", required=True)
    parser.add_argument("--base-stack", required=True, help="folder of the earlier stack logs")
    parser.add_argument("--new-stack", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"# {args.level}: {args.base_name} against {args.new_name}"]
    try:
        base_verdict, base = figures(args.base_report)
        new_verdict, new = figures(args.new_report)
        notes = []
        if args.base_power_report:
            notes.append(power_figures(base, args.base_power_report, args.base_name))
        if args.new_power_report:
            notes.append(power_figures(new, args.new_power_report, args.new_name))
        base, new = with_logic(base), with_logic(new)
        lines += ["", "## sign-off figures"] + notes + [f"{'figure':28s} {args.base_name:>14s} {args.new_name:>14s}",
                  f"{'verdict':28s} {base_verdict:>14s} {new_verdict:>14s}"]
        for name in FIGURES:
            if name not in base and name not in new:
                continue
            shown = [f"{value:14.4f}" if isinstance(value, float) else f"{str(value):>14s}"
                     for value in (base.get(name, "-"), new.get(name, "-"))]
            lines.append(f"{name:28s} {shown[0]} {shown[1]}")

        if args.base_power_table or args.new_power_table:
            if not (args.base_power_table and args.new_power_table):
                raise ValueError("give both power tables or neither")
            before, after = power_table(args.base_power_table), power_table(args.new_power_table)
            lines += ["", "## logic power at TT by window (mW, power report)",
                      f"{'window':12s} {'figure':16s} {args.base_name:>12s} {args.new_name:>12s} {'ratio':>7s}"]
            for window in ("full_load", "busy_idle", "quiet_idle"):
                for figure in ("logic", "clock", "sequential", "combinational", "unit_in_asm", "unit_apb_regs",
                               "unit_clock_tree"):
                    old, new = before.get((window, figure)), after.get((window, figure))
                    if old is None or new is None:
                        if figure == "logic":
                            raise ValueError(f"no {window} logic power in both tables")
                        continue
                    ratio = f"{new / old:7.3f}" if old else "      -"
                    lines.append(f"{window:12s} {figure:16s} {old:12.3f} {new:12.3f} {ratio}")

        before, after = spare_count(args.base_spares), spare_count(args.new_spares)
        lines += ["", "## spare cells", f"{before[0]} -> {after[0]}"]

        rises = 0
        lines += ["", "## select need of the bottom copy of a stack (ps, flat timing)"]
        for corner in ("ss", "ff"):
            before = select_need(f"{args.base_stack}/flat_{corner}.log")
            after = select_need(f"{args.new_stack}/flat_{corner}.log")
            mark = "  rises" if after[0] > before[0] + 0.05 else ""
            rises += bool(mark)
            lines.append(f"{corner.upper()}: {before[0]:.1f} -> {after[0]:.1f} (at {after[1]}){mark}")

        losses = 0
        for table in TABLES:
            before = classes(f"{args.base_paths}/{table}.rpt")
            after = classes(f"{args.new_paths}/{table}.rpt")
            lines += ["", f"## {table.replace('_', ' ')} by class (worst ps, endpoints)"]
            for name in sorted(set(before) | set(after)):
                old, new = before.get(name), after.get(name)
                change = new[0] - old[0] if old and new else None
                mark = ""
                if change is None:
                    mark = "  class only on one side"
                elif change < -LOSS_PS:
                    mark = f"  loses {-change:.1f} ps"
                    losses += 1
                lines.append(f"{name:36s} {old[0] if old else float('nan'):9.1f} {old[1] if old else 0:6d}"
                             f" -> {new[0] if new else float('nan'):9.1f} {new[1] if new else 0:6d}{mark}")
        lines += ["", f"classes losing more than {LOSS_PS:.0f} ps: {losses}", f"select needs that rise: {rises}"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  comparison: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
