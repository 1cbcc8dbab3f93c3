# Deliberate bad inputs for the ECO comparison: one window value, one endpoint's slack, one held cell or wire.
import argparse
import re
import sys


def window(args):
    lines = open(args.input).read().splitlines()
    header = next((line.split("\t") for line in lines if line.startswith("# kind\t")), None)
    if header is None or args.column not in header:
        sys.exit(f"no column {args.column} in {args.input}")
    column = header.index(args.column)
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "bit" and fields[1] == args.port:
            old = float(fields[column])
            fields[column] = f"{old + args.delta:.1f}"
            lines[index] = "\t".join(fields)
            break
    else:
        sys.exit(f"no bit {args.port} in {args.input}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"{args.output}: {args.port} {args.column} {old:.1f} -> {old + args.delta:.1f} ps")


def endpoints(args):
    lines = open(args.input).read().splitlines()
    rows = [(float(line.split("\t")[1]), index) for index, line in enumerate(lines) if not line.startswith("#")]
    if not rows:
        sys.exit(f"no endpoint in {args.input}")
    slack, index = min(rows)
    name = lines[index].split("\t")[0]
    lines[index] = f"{name}\t{slack + args.delta:.1f}"
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"{args.output}: worst endpoint {name} {slack:.1f} -> {slack + args.delta:.1f} ps")


# A copy of the DEF that the comparison reads alike: its head, and in COMPONENTS
# and NETS the held names alone, one of them changed by a function of its lines.
# Other sections are left out, which keeps the copy small.
def held_names(path):
    names = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 2 and not line.startswith("#"):
            names.add(fields[1])
    if not names:
        sys.exit(f"no held names in {path}")
    return names


def edit_def(path, output, held, section, name, change):
    keep = held_names(held)
    sections = {"COMPONENTS": [], "NETS": []}
    head = []
    current = None
    started = False
    statement = None
    wanted = False
    done = False
    with open(path) as source:
        for line in source:
            text = line.strip()
            words = text.split()
            if current is None:
                if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    current = words[0]
                    started = True
                elif not started:
                    head.append(line)
                continue
            if text.startswith("END " + current):
                current = None
                continue
            if current not in sections:
                continue
            if statement is None and text.startswith("- "):
                bare = words[1].replace("\\", "")
                statement = [] if bare in keep else None
                wanted = current == section and bare == name
            if statement is not None:
                statement.append(line)
                if text.endswith(";"):
                    if wanted:
                        statement = change(statement)
                        done = True
                    sections[current].extend(statement)
                    statement = None
    if not done:
        sys.exit(f"no held {name} in the {section} of {path}")
    with open(output, "w") as target:
        target.write(f"# held statements of {path} with one changed, written by tests/faults/eco_compare.py\n")
        target.writelines(head)
        for key, lines in sections.items():
            count = sum(1 for line in lines if line.lstrip().startswith("- "))
            target.write(f"{key} {count} ;\n")
            target.writelines(lines)
            target.write(f"END {key}\n")
        target.write("END DESIGN\n")


def cell(args):
    def move(lines):
        text = "".join(lines)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not placed:
            sys.exit(f"{args.name} is not placed")
        x = int(placed.group(2))
        print(f"{args.output}: {args.name} moved from x {x} to {x + args.dx}")
        return [text[:placed.start(2)] + str(x + args.dx) + text[placed.end(2):]]
    edit_def(args.input, args.output, args.held, "COMPONENTS", args.name, move)


def net(args):
    def reroute(lines):
        for index, line in enumerate(lines):
            point = re.search(r"\( \* (-?\d+) \)", line)
            if point:
                y = int(point.group(1))
                lines[index] = line[:point.start(1)] + str(y + args.dy) + line[point.end(1):]
                print(f"{args.output}: {args.name} wire end moved from y {y} to {y + args.dy}: {line.strip()}")
                return lines
        sys.exit(f"{args.name} has no vertical wire")
    edit_def(args.input, args.output, args.held, "NETS", args.name, reroute)


parser = argparse.ArgumentParser(description="bad inputs for checks/eco_compare.py")
kinds = parser.add_subparsers(dest="kind", required=True)
command = kinds.add_parser("window")
command.add_argument("--port", required=True)
command.add_argument("--column", required=True)
command.add_argument("--delta", type=float, default=1.0)
command = kinds.add_parser("endpoints")
command.add_argument("--delta", type=float, default=-6.0)
command = kinds.add_parser("cell")
command.add_argument("--name", required=True)
command.add_argument("--dx", type=int, default=54)
command.add_argument("--held", required=True)
command = kinds.add_parser("net")
command.add_argument("--name", required=True)
command.add_argument("--dy", type=int, default=48)
command.add_argument("--held", required=True)
for command in kinds.choices.values():
    command.add_argument("input")
    command.add_argument("output")
args = parser.parse_args()
{"window": window, "endpoints": endpoints, "cell": cell, "net": net}[args.kind](args)
