#!/usr/bin/env python3
"""The ECO's layout against the release's: held layout, feedthrough windows, slack"""

import argparse
import os
import re
import sys

WINDOW_LIMIT = 0.5
SLACK_LOSS_LIMIT = 5.0
TABLES = ("func_ss", "func_ff", "shift_ss", "shift_ff")
CHECKS = {"ss": "setup", "ff": "hold"}
HELD_KINDS = {
    "held_net": "held nets",
    "held_cell": "held cells",
    "macro_clock_net": "macro clock nets",
    "macro_clock_cell": "macro clock buffers",
    "macro_clock_branch": "macro clock branch nets",
}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
LISTED = 10

failures = []


def item(ok, name, figure):
    if ok is None:
        verdict = "INFO"
    elif ok:
        verdict = "PASS"
    else:
        verdict = "FAIL"
        failures.append(name)
    print(f"{verdict:<4}  {name:<30} {figure}")


def detail(text):
    print(f"      {text}")


def list_rest(problems):
    """Problems after the first, which the item's line holds."""
    for problem in problems[1:LISTED + 1]:
        detail(problem)
    if len(problems) > LISTED + 1:
        detail(f"... and {len(problems) - LISTED - 1} more")


class Unreadable(Exception):
    pass


def read_lines(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def bare(name):
    return name.replace("\\", "")


# a plain decimal number; float() alone would take nan and inf
def read_number(text):
    if not NUMBER.fullmatch(text.strip()):
        raise ValueError(text)
    return float(text)


# ---------------------------------------------------------------- held layout

def read_held(path):
    held = {kind: set() for kind in HELD_KINDS}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in held or not fields[1]:
            raise Unreadable(f"{path} line {number}: unreadable: {line}")
        held[fields[0]].add(bare(fields[1]))
    empty = [kind for kind in HELD_KINDS if not held[kind]]
    if empty:
        raise Unreadable(f"{path} lists no {', '.join(empty)}")
    return held


def def_statements(path, section, names):
    """Statements of one DEF section for the names wanted, as token lists."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    found = {}
    inside = seen = False
    current = None
    keep = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith(section + " ") and text.endswith(";"):
                    inside = seen = True
                continue
            if text.startswith("END " + section):
                inside = False
                break
            if current is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise Unreadable(f"{path}: unexpected line in {section}: {text[:80]}")
                current = []
                keep = bare(text.split()[1]) in names
            if keep:
                current.extend(text.split())
            if text.endswith(";"):
                if keep:
                    name = bare(current[1])
                    if name in found:
                        raise Unreadable(f"{path}: {name} twice in {section}")
                    current[-1] = current[-1].rstrip(";")
                    found[name] = [token for token in current if token]
                current = None
    if not seen or inside or current is not None:
        raise Unreadable(f"{path}: no complete {section} section")
    return found


def component_fields(tokens):
    fields = {"master": tokens[2], "placement": "none", "other": []}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"component {tokens[1]}: unexpected {tokens[index]}")
        end = index + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        words = tokens[index + 1:end]
        if words and words[0] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            fields["placement"] = " ".join(words)
        else:
            fields["other"].append(" ".join(words))
        index = end
    fields["other"].sort()
    return fields


def net_fields(tokens):
    """Connections, attributes and wiring of one net; the wiring as a sorted
    list of its segments, so only their geometry counts."""
    plus = tokens.index("+") if "+" in tokens else len(tokens)
    head = " ".join(tokens[2:plus])
    connections = sorted(bare(f"{inst} {pin}") for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    attributes = []
    segments = []
    index = plus
    while index < len(tokens):
        end = index + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        words = tokens[index + 1:end]
        if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            segment = [words[0]]
            for word in words[1:]:
                if word == "NEW":
                    segments.append(" ".join(segment))
                    segment = [words[0]]
                else:
                    segment.append(word)
            segments.append(" ".join(segment))
        else:
            attributes.append(" ".join(words))
        index = end
    return {"connections": connections, "attributes": sorted(attributes), "segments": sorted(segments)}


def compare_layouts(held_path, release_def, eco_def):
    try:
        held = read_held(held_path)
        nets = held["held_net"] | held["macro_clock_net"] | held["macro_clock_branch"]
        cells = held["held_cell"] | held["macro_clock_cell"]
        sides = {}
        for side, path in (("release", release_def), ("ECO", eco_def)):
            sides[side] = (def_statements(path, "COMPONENTS", cells), def_statements(path, "NETS", nets))
    except Unreadable as error:
        item(False, "held nets and cells", str(error))
        return

    changes = []
    for side, (found_cells, found_nets) in sides.items():
        for name in sorted(cells - set(found_cells)):
            changes.append(f"cell {name}: not in the {side} layout")
        for name in sorted(nets - set(found_nets)):
            changes.append(f"net {name}: not in the {side} layout")
    release_cells, release_nets = sides["release"]
    eco_cells, eco_nets = sides["ECO"]

    for name in sorted(set(release_cells) & set(eco_cells)):
        old = component_fields(release_cells[name])
        new = component_fields(eco_cells[name])
        for field in ("master", "placement", "other"):
            if old[field] != new[field]:
                changes.append(f"cell {name}: {field} {old[field]} -> {new[field]}")

    segment_total = 0
    for name in sorted(set(release_nets) & set(eco_nets)):
        old = net_fields(release_nets[name])
        new = net_fields(eco_nets[name])
        segment_total += len(old["segments"])
        if old["connections"] != new["connections"]:
            changes.append(f"net {name}: connections {' '.join(old['connections'])} -> {' '.join(new['connections'])}")
        if old["attributes"] != new["attributes"]:
            changes.append(f"net {name}: {' + '.join(old['attributes'])} -> {' + '.join(new['attributes'])}")
        if old["segments"] != new["segments"]:
            gone = sorted(set(old["segments"]) - set(new["segments"]))
            added = sorted(set(new["segments"]) - set(old["segments"]))
            first = f"first gone: {gone[0]}" if gone else f"first added: {added[0]}" if added else "segments repeated"
            changes.append(f"net {name}: routing changed, {len(gone)} segments gone and {len(added)} added, {first}")

    counts = ", ".join(f"{len(held[kind])} {label}" for kind, label in HELD_KINDS.items())
    first = f", first {changes[0]}" if changes else ""
    item(not changes, "held nets and cells",
         f"{len(nets)} nets ({segment_total} wire segments) and {len(cells)} cells compared ({counts}), "
         f"{len(changes)} changed{first}")
    list_rest(changes)


# ---------------------------------------------------------------- windows

def numbers_of(text):
    """A field's text with its numbers taken out, and the numbers."""
    values = [float(match) for match in NUMBER.findall(text)]
    return NUMBER.sub("#", text), values


def labels_of(text):
    """One label for each number of a field: the field with that number starred."""
    matches = list(NUMBER.finditer(text))
    return [text[:match.start()] + "*" + text[match.end():] for match in matches]


def read_window(path, corner):
    """Rows of a window table: key -> (skeleton, values, labels)."""
    lines = read_lines(path)
    if len(lines) < 4:
        raise Unreadable(f"{path}: too short")
    title = re.match(r"# feedthrough window at (\w+) \((\w+)\), ", lines[0])
    if not title or title.group(1) != corner:
        raise Unreadable(f"{path}: not a window table at {corner}: {lines[0][:80]}")
    rows = {}
    header = None
    bits = 0
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if line.startswith("# kind\t"):
            header = line.split("\t")
            rows[("header",)] = (line, [], [])
            continue
        if line.startswith("# pclk_out at apb_pclk_o: "):
            skeleton, values = numbers_of(line)
            if len(values) != 2:
                raise Unreadable(f"{path} line {number}: unreadable: {line}")
            rows[("clock",)] = (skeleton, values, ["pclk_out late", "hold need"])
            continue
        fields = line.split("\t")
        if fields[0] == "bit" and header and len(fields) == len(header) and len(fields) > 2:
            try:
                values = [read_number(field) for field in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path} line {number}: unreadable number: {line}")
            key = ("bit", fields[1])
            skeleton, labels = "", header[2:]
            bits += 1
        elif fields[0] == "class" and len(fields) > 2:
            key = ("class", fields[1])
            parts = [numbers_of(field) for field in fields[2:]]
            skeleton = "\t".join(part[0] for part in parts)
            values = [value for part in parts for value in part[1]]
            labels = [label for field in fields[2:] for label in labels_of(field)]
        else:
            raise Unreadable(f"{path} line {number}: unreadable: {line}")
        if key in rows:
            raise Unreadable(f"{path}: {' '.join(key)} twice")
        rows[key] = (skeleton, values, labels)
    if bits == 0 or ("clock",) not in rows:
        raise Unreadable(f"{path}: no feedthrough bits or no forwarded clock line")
    return rows


def compare_windows(corner, release_path, eco_path):
    name = f"window {corner}"
    try:
        old = read_window(release_path, corner)
        new = read_window(eco_path, corner)
    except Unreadable as error:
        item(False, name, str(error))
        return
    problems = []
    worst = None
    for key in sorted(set(old) | set(new)):
        label = " ".join(key)
        if key not in new or key not in old:
            problems.append(f"{label}: in the {'release' if key in old else 'ECO'} table only")
            continue
        old_skeleton, old_values, labels = old[key]
        new_skeleton, new_values, _ = new[key]
        if old_skeleton != new_skeleton or len(old_values) != len(new_values):
            problems.append(f"{label}: row differs in form: '{old_skeleton}' against '{new_skeleton}'")
            continue
        for column, old_value, new_value in zip(labels, old_values, new_values):
            change = round(abs(new_value - old_value), 3)
            where = f"{label} {column} {old_value:g} -> {new_value:g}"
            if worst is None or change > worst[0]:
                worst = (change, where)
            if change > WINDOW_LIMIT:
                problems.append(f"{where} (by {change:.1f})")
    rows = len(old)
    if worst is None:
        problems.append("no value in both tables")
    if problems:
        figure = f"{rows} rows, {len(problems)} beyond {WINDOW_LIMIT} ps or unmatched, first {problems[0]}"
    else:
        figure = f"{rows} rows, worst change {worst[0]:.1f} ps at {worst[1]} (limit {WINDOW_LIMIT} ps)"
    item(not problems, name, figure)
    list_rest(problems)


# ---------------------------------------------------------------- slack

def read_endpoints(path, mode, corner):
    lines = read_lines(path)
    if not lines:
        raise Unreadable(f"{path}: empty")
    header = re.match(r"# endpoints (\d+), mode (\w+), corner (\w+), check (\w+), unannotated (\d+), untimed (\d+), ",
                      lines[0])
    if not header:
        raise Unreadable(f"{path}: no header line")
    count, file_mode, file_corner, check, unannotated, untimed_count = header.groups()
    if (file_mode, file_corner, check) != (mode, corner, CHECKS[corner]):
        raise Unreadable(f"{path}: {file_mode} {file_corner} {check}, not {mode} {corner} {CHECKS[corner]}")
    slacks = {}
    untimed = []
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("# untimed\t"):
            untimed.append(line.split("\t")[1])
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 2:
                raise ValueError
            slack = read_number(fields[1])
        except ValueError:
            raise Unreadable(f"{path} line {number}: unreadable: {line}")
        if fields[0] in slacks:
            raise Unreadable(f"{path}: {fields[0]} twice")
        slacks[fields[0]] = slack
    if len(slacks) != int(count) or not slacks:
        raise Unreadable(f"{path}: {len(slacks)} endpoints, the header says {count}")
    if len(untimed) != int(untimed_count):
        raise Unreadable(f"{path}: {len(untimed)} untimed registers listed, the header says {untimed_count}")
    return slacks, int(unannotated), untimed


def read_rebuilt(path):
    """Endpoints whose paths the change rebuilt, one pin a line."""
    endpoints = {line.strip() for line in read_lines(path) if line.strip() and not line.startswith("#")}
    if not endpoints:
        raise Unreadable(f"{path}: no endpoint listed")
    return endpoints


def read_renamed(path):
    """Registers that the change renamed: old name to new name."""
    names = {}
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path}: unreadable line {line!r}")
        names[fields[0]] = fields[1]
    return names


def read_optional(path, reader, empty, name, what):
    """A list that the comparison may be given; an unreadable one fails its item."""
    if not path:
        return empty
    try:
        entries = reader(path)
    except Unreadable as error:
        item(False, name, str(error))
        return empty
    item(None, name, f"{len(entries)} {what} ({path})")
    return entries


def compare_slack(table, release_path, eco_path, new_list, rebuilt, renamed):
    mode, corner = table.split("_")
    name = f"slack {mode} {corner} {CHECKS[corner]}"
    try:
        old, old_unannotated, old_untimed = read_endpoints(release_path, mode, corner)
        # a renamed register's endpoints are compared under its new name
        old = {(renamed[endpoint.rsplit("/", 1)[0]] + "/" + endpoint.rsplit("/", 1)[1]
                if endpoint.rsplit("/", 1)[0] in renamed else endpoint): slack
               for endpoint, slack in old.items()}
        new, new_unannotated, new_untimed = read_endpoints(eco_path, mode, corner)
    except Unreadable as error:
        item(False, name, str(error))
        return
    # Slack on a net without parasitics would be optimistic, and a register
    # without a timed endpoint would not be compared at all.
    problems = [f"{side}: {count} drivers with loads were timed without parasitics"
                for side, count in (("release", old_unannotated), ("ECO", new_unannotated)) if count > 0]
    for side, registers in (("release", old_untimed), ("ECO", new_untimed)):
        problems.extend(f"{side}: register {register} has no timed endpoint" for register in registers)
    missing = sorted(set(old) - set(new))
    for endpoint in missing:
        problems.append(f"{endpoint}: in the release only ({old[endpoint]:.1f} ps)")
    # Endpoints whose paths the change rebuilt (D of a register with new
    # logic, SI after a new flop) must meet timing; their change is listed,
    # not held to the limit.
    worst = None
    rebuilt_worst = None
    for endpoint in sorted(set(old) & set(new)):
        loss = round(old[endpoint] - new[endpoint], 1)
        if endpoint in rebuilt:
            if rebuilt_worst is None or new[endpoint] < rebuilt_worst[0]:
                rebuilt_worst = (new[endpoint], endpoint, loss)
            if new[endpoint] < 0:
                problems.append(f"{endpoint}: rebuilt by the patch, at {new[endpoint]:.1f} ps")
            continue
        if worst is None or loss > worst[0]:
            worst = (loss, endpoint)
        if loss > SLACK_LOSS_LIMIT:
            problems.append(f"{endpoint}: lost {loss:.1f} ps ({old[endpoint]:.1f} -> {new[endpoint]:.1f} ps)")
    added = sorted(set(new) - set(old), key=lambda endpoint: new[endpoint])
    negative = [endpoint for endpoint in added if new[endpoint] < 0]
    for endpoint in negative:
        problems.append(f"{endpoint}: new endpoint at {new[endpoint]:.1f} ps")
    for endpoint in added:
        new_list.append(f"{mode}\t{corner}\t{CHECKS[corner]}\t{endpoint}\t{new[endpoint]:.1f}")

    loss_text = "no endpoint in both" if worst is None else f"worst loss {worst[0]:.1f} ps at {worst[1]}"
    new_text = f"{len(added)} new" + (f", worst {new[added[0]]:.1f} ps at {added[0]}" if added else "")
    rebuilt_text = ("" if rebuilt_worst is None else
                    f", rebuilt worst {rebuilt_worst[0]:.1f} ps at {rebuilt_worst[1]} (lost {rebuilt_worst[2]:.1f})")
    figure = (f"{len(old)} release endpoints, {loss_text} (limit {SLACK_LOSS_LIMIT} ps), {len(missing)} gone, "
              f"{new_text}{rebuilt_text}")
    item(not problems and worst is not None, name, figure)
    for problem in problems[:LISTED]:
        detail(problem)
    if len(problems) > LISTED:
        detail(f"... and {len(problems) - LISTED} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--held", required=True, help="held names from the release's database")
    parser.add_argument("--layouts", nargs=2, required=True, metavar=("RELEASE", "ECO"), help="DEF files")
    parser.add_argument("--window", nargs=3, action="append", required=True, metavar=("CORNER", "RELEASE", "ECO"))
    parser.add_argument("--endpoints", nargs=2, required=True, metavar=("RELEASE", "ECO"),
                        help="folders of the endpoint tables, one per mode and corner (func_ss.tsv ...)")
    parser.add_argument("--new-endpoints", required=True, help="list of the ECO's new endpoints, written")
    parser.add_argument("--rebuilt", help="endpoints whose paths the change rebuilt, one pin a line")
    parser.add_argument("--renamed", help="registers that the change renamed, old and new name a line")
    args = parser.parse_args()

    renamed = read_optional(args.renamed, read_renamed, {}, "renamed registers",
                            "registers compared under their new names")
    rebuilt = read_optional(args.rebuilt, read_rebuilt, set(), "rebuilt endpoints",
                            "endpoints whose paths the change rebuilt")

    compare_layouts(args.held, *args.layouts)

    corners = [corner for corner, _, _ in args.window]
    if sorted(corners) != ["ff", "ss"]:
        item(False, "window tables", f"corners {' '.join(corners)}, not ss and ff")
    for corner, release_path, eco_path in args.window:
        compare_windows(corner, release_path, eco_path)

    new_list = []
    for table in TABLES:
        compare_slack(table, os.path.join(args.endpoints[0], f"{table}.tsv"),
                      os.path.join(args.endpoints[1], f"{table}.tsv"), new_list, rebuilt, renamed)
    with open(args.new_endpoints, "w", encoding="utf-8") as handle:
        handle.write("# new register endpoints of the ECO, written by checks/eco_compare.py\n")
        handle.write("# mode\tcorner\tcheck\tendpoint\tslack_ps\n")
        handle.write("".join(line + "\n" for line in new_list))
    item(None, "new endpoints", f"{len(new_list)} rows listed in {args.new_endpoints}")

    if failures:
        print(f"{'FAIL':<4}  {'eco comparison':<30} {len(failures)} failed: {', '.join(failures)}")
        return 1
    print(f"{'PASS':<4}  {'eco comparison':<30} held layout, windows and slack unchanged within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
