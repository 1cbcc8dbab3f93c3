#!/usr/bin/env python3
"""Which of the fix's DRC windows have sign-off's DRC runs checked?

Sign-off's DRC runs its deck on a drawn sample of the die's 10 um windows and
writes each window's shapes, with a margin, to drc/windowN.gds. This reads
those files from each run folder given, finds the window that each one
covers, and compares them with the windows that the fix's wires and spares
touch (flow/fix_splice.py). A run counts only where its drc check passed.
It fails while any listed window is unchecked, or when a file or report
can't be read.
"""

import argparse
import json
import math
import pathlib
import sys

import klayout.db as kdb

SMALL_UM = 0.2


def window_of(path, columns, rows, step_x, step_y, margin):
    """(column, row) of a window file. Sign-off writes every shape that touches
    the window and its margin whole, and the nearest tap cell. So every shape
    but a tap's touches the true window's zone, while a neighbouring window's
    zone misses the shapes on the far side. The window is the one, near the
    densest small shapes, whose zone misses by far the fewest shapes."""
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes, counts = [], {}
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                key = (int(box.center().x // step_x), int(box.center().y // step_y))
                counts[key] = counts.get(key, 0) + 1
            shapes.next()
    if not counts:
        raise ValueError(f"{path}: no small shapes to place the window by")
    densest = max(counts, key=counts.get)
    misses = {}
    for column in range(densest[0] - 1, densest[0] + 2):
        for row in range(densest[1] - 1, densest[1] + 2):
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            left, bottom = column * step_x - margin, row * step_y - margin
            right, top_edge = (column + 1) * step_x + margin, (row + 1) * step_y + margin
            misses[(column, row)] = sum(1 for x0, y0, x1, y1 in boxes
                                        if x1 < left or x0 > right or y1 < bottom or y0 > top_edge)
    ranked = sorted(misses.items(), key=lambda item: item[1])
    best, fewest = ranked[0]
    # The tap cell brought in for the latch-up rule misses any zone (about 30
    # shapes), so the true window is the one that misses far fewer than the
    # next best.
    if len(ranked) > 1 and ranked[1][1] < 2 * fewest + 20:
        raise ValueError(f"{path}: no one window's zone holds its shapes ({ranked[:2]} of {len(boxes)} missed)")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", required=True, help="the fix's windows (drc_windows.tsv)")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--margin-um", type=float, default=0.6, help="the margin that sign-off cuts around a window")
    parser.add_argument("--out", required=True, help="table of the windows and the runs that checked them")
    parser.add_argument("--probe", action="store_true",
                        help="only print the listed windows that each folder's window files cover, report or not")
    parser.add_argument("runs", nargs="+", help="sign-off output folders (with report.json and drc/)")
    args = parser.parse_args()

    columns, rows = math.ceil(args.width / args.window_um), math.ceil(args.height / args.window_um)
    step_x, step_y = args.width / columns, args.height / rows
    listed = {}
    with open(args.windows) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["column", "row"]:
            print(f"FAIL  {args.windows}: not a window table")
            return 1
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            listed[(int(fields[0]), int(fields[1]))] = fields[-1]
    if not listed:
        print(f"FAIL  {args.windows}: no windows listed")
        return 1

    if args.probe:
        for run in args.runs:
            for path in sorted((pathlib.Path(run) / "drc").glob("window*.gds")):
                window = window_of(path, columns, rows, step_x, step_y, args.margin_um)
                if window in listed:
                    print(f"{window[0]},{window[1]}")
        return 0

    checked, failed = {}, False
    for run in args.runs:
        folder = pathlib.Path(run)
        try:
            report = json.loads((folder / "report.json").read_text())
            drc = report["checks"]["drc"]
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {run}: no drc result ({error})")
            failed = True
            continue
        files = sorted((folder / "drc").glob("window*.gds"))
        seed = report.get("inputs", {}).get("seed", "?") if isinstance(report.get("inputs"), dict) else "?"
        if drc.get("status") != "pass":
            print(f"INFO  {run}: drc {drc.get('status')}, its windows not counted")
            continue
        found = set()
        for path in files:
            try:
                found.add(window_of(path, columns, rows, step_x, step_y, args.margin_um))
            except (ValueError, RuntimeError) as error:
                print(f"FAIL  {error}")
                failed = True
        if len(found) != len(files):
            print(f"FAIL  {run}: {len(files)} window files but {len(found)} distinct windows")
            failed = True
        hits = sorted(found & set(listed))
        print(f"INFO  {run}: {len(files)} windows checked, {len(hits)} of the fix's: {' '.join(f'{c},{r}' for c, r in hits) or 'none'}")
        for window in hits:
            checked.setdefault(window, []).append(folder.name if folder.name != "" else run)

    with open(args.out, "w") as handle:
        handle.write("column\trow\tchecked_by\ttouched_by\n")
        for window in sorted(listed):
            handle.write(f"{window[0]}\t{window[1]}\t{' '.join(checked.get(window, [])) or '-'}\t{listed[window]}\n")
    missing = sorted(set(listed) - set(checked))
    if missing or failed:
        print(f"FAIL  fix DRC windows: {len(listed) - len(missing)} of {len(listed)} checked; "
              f"unchecked: {' '.join(f'{c},{r}' for c, r in missing) or 'none'}")
        return 1
    print(f"PASS  fix DRC windows: all {len(listed)} checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
