#!/usr/bin/env python3
"""Release 1.5 against the metal-only fix of release 1.6, for one level.

Reads the fix's splice report and spare list, the path tables by class of
both layouts (make paths), sign-off's figures of both runs (report.json) and
the stack check's flat select lines of both, and writes one table. Every
input must be there and parse: a missing one fails. A class that loses more
than 5 ps is marked for the run record to explain.
"""

import argparse
import json
import re
import sys

TABLES = ["func_ss_setup", "shift_ss_setup", "func_ff_hold", "shift_ff_hold"]
FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "leakage_power_mw", "switching_power_mw",
           "internal_power_mw", "ir_drop_pct", "ir_drop_mv", "placed_cells", "wire_length_um",
           "cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--splice", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--base-paths", required=True, help="folder of release 1.5's path tables")
    parser.add_argument("--fix-paths", required=True)
    parser.add_argument("--base-report", required=True)
    parser.add_argument("--fix-report", required=True)
    parser.add_argument("--base-stack", required=True, help="folder of release 1.5's stack logs")
    parser.add_argument("--fix-stack", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"# {args.level}: release 1.5 against the metal-only fix of release 1.6"]
    try:
        with open(args.splice) as handle:
            splice = handle.read()
        if "error:" in splice:
            raise ValueError(f"{args.splice} reports an error")
        lines += ["", "## fix"] + [line for line in splice.splitlines() if not line.startswith("  ")]
        with open(args.spares) as handle:
            used = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        lines.append(f"spares used: {len(used)}: {' '.join(used)}")

        base_verdict, base = figures(args.base_report)
        fix_verdict, fix = figures(args.fix_report)
        lines += ["", "## sign-off figures", f"{'figure':28s} {'release 1.5':>14s} {'release 1.6':>14s}",
                  f"{'verdict':28s} {base_verdict:>14s} {fix_verdict:>14s}"]
        for name in FIGURES:
            if name not in base and name not in fix:
                continue
            shown = [f"{value:14.4f}" if isinstance(value, float) else f"{str(value):>14s}"
                     for value in (base.get(name, "-"), fix.get(name, "-"))]
            lines.append(f"{name:28s} {shown[0]} {shown[1]}")

        lines += ["", "## select need of the bottom copy of a stack (ps, flat timing)"]
        for corner in ("ss", "ff"):
            before = select_need(f"{args.base_stack}/flat_{corner}.log")
            after = select_need(f"{args.fix_stack}/flat_{corner}.log")
            lines.append(f"{corner.upper()}: {before[0]:.1f} -> {after[0]:.1f} (at {after[1]})")

        losses = 0
        for table in TABLES:
            before = classes(f"{args.base_paths}/{table}.rpt")
            after = classes(f"{args.fix_paths}/{table}.rpt")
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
        lines += ["", f"classes losing more than {LOSS_PS:.0f} ps: {losses}"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  fix comparison: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
