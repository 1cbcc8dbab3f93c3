#!/usr/bin/env python3
"""Power windows of a level, and the check of the full-load window against a workload run's port trace."""

import argparse
import json
import pathlib
import sys
import tomllib

GROUPS = 8
GROUP_CYCLES = 256
INDEX_FIRST = 0x400
INDEX_LAST = 0x7FC


def fail(message):
    sys.exit(f"power_window: FAIL, {message}")


def signoff_power(config):
    """The [power] table of a sign-off configuration, and its design file."""
    if not config.is_file():
        fail(f"missing sign-off configuration {config}")
    try:
        settings = tomllib.loads(config.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"unparsed {config}: {error}")
    power = settings.get("power")
    if not isinstance(power, dict):
        fail(f"no [power] table in {config}")
    return power, settings.get("design")


def full_load_window(config):
    power, _ = signoff_power(config)
    try:
        start, end = float(power["from_ns"]), float(power["to_ns"])
    except KeyError as missing:
        fail(f"no {missing.args[0]} in the [power] table of {config}")
    except (TypeError, ValueError):
        fail(f"from_ns and to_ns in {config} are not times in ns")
    if not 0 <= start < end:
        fail(f"the [power] window of {config} has no length ({start:g} to {end:g} ns)")
    return start, end


def workload_plusargs(config):
    """The workload run's plusargs: the [power] table's, else the bench run named workload."""
    power, design = signoff_power(config)
    if power.get("workload"):
        return str(power["workload"])
    path = pathlib.Path(design or "design.json")
    if not path.is_file():
        fail(f"missing design file {path}")
    runs = json.loads(path.read_text()).get("bench", {}).get("plusargs", [])
    for run in runs:
        if "workload" in run:
            return run
    fail(f"no workload run in {path}")


def settings_windows(path, level):
    """This level's windows from the settings file."""
    if not path.is_file():
        fail(f"missing settings {path}")
    windows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip() or line.startswith("level\t"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"unparsed line in {path}: {line}")
        try:
            start, end = float(fields[2]), float(fields[3])
        except ValueError:
            fail(f"unparsed line in {path}: {line}")
        if fields[0] == level:
            if not 0 <= start < end:
                fail(f"window {fields[1]} of {level} in {path} has no length")
            windows[fields[1]] = (start, end)
    for name in ("busy_idle", "quiet_idle"):
        if name not in windows:
            fail(f"no {name} window of {level} in {path}")
    return windows


def read_trace(path):
    if not path.is_file():
        fail(f"missing port trace {path}")
    events = []
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            if fields[0] in ("in_start", "in_valid", "out_valid", "out_valid_unmonitored") and len(fields) == 2:
                events.append((fields[0], float(fields[1]), None))
            elif fields[0] == "apb_setup" and len(fields) == 4 and fields[2] in ("0", "1"):
                events.append((fields[0], float(fields[1]), (fields[2] == "1", int(fields[3], 16))))
            elif fields[0] == "apb_done" and len(fields) == 5 and fields[2] in ("0", "1") and fields[4] in ("0", "1"):
                events.append((fields[0], float(fields[1]), (fields[2] == "1", int(fields[3], 16))))
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"unparsed line in {path}: {line}")
    if not events:
        fail(f"empty port trace {path}")
    return events


def check(args):
    start, end = (args.from_ns, args.to_ns) if args.from_ns is not None else full_load_window(args.config)
    events = read_trace(args.trace)
    failures = 0

    def item(ok, name, figure):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {figure}")

    def split(kind):
        times = [time for event, time, _ in events if event == kind]
        inside = [time for time in times if start <= time <= end]
        outside = [time for time in times if not start <= time <= end]
        return times, inside, outside

    def where(times):
        return ", ".join(f"{time:.3f}" for time in times[:4]) + (" ..." if len(times) > 4 else "")

    # The bench's period is the constraint's to its time precision, 0.834 ns
    # for 0.833, so the cycles are counted with the period of the trace.
    words = [time for event, time, _ in events if event == "out_valid"]
    period = (words[-1] - words[0]) / (len(words) - 1) if len(words) > 1 else args.period_ns
    print(f"INFO  {'window':<28} {start:g} to {end:g} ns from {args.source}, {(end - start) / period:.1f} clk cycles "
          f"of {period:.3f} ns")
    starts, inside, outside = split("in_start")
    item(len(inside) == GROUPS and not outside, "in_start beats",
         f"{len(inside)} inside, {len(outside)} outside{' at ' + where(outside) if outside else ''}, "
         f"{GROUPS} expected" + (f", first at {starts[0]:.3f} ns" if starts else ""))
    words, inside, outside = split("out_valid")
    item(len(inside) == GROUPS * GROUP_CYCLES and not outside, "out_valid cycles",
         f"{len(inside)} inside, {len(outside)} outside{' at ' + where(outside) if outside else ''}, "
         f"{GROUPS * GROUP_CYCLES} expected" + (f", last at {words[-1]:.3f} ns" if words else ""))
    if starts and words:
        print(f"INFO  {'margins':<28} first start {starts[0] - start:+.3f} ns from the window's opening, "
              f"last word {words[-1] - end:+.3f} ns from its close")
    unmonitored = [time for event, time, _ in events if event == "out_valid_unmonitored"]
    print(f"INFO  {'out_valid unmonitored':<28} {len(unmonitored)} cycles in reset or scan shift, not counted")

    # the busy idle window lies inside the table programming, with no stream traffic
    if args.busy:
        busy_start, busy_end = args.busy
        writes = [(time, detail[1]) for event, time, detail in events
                  if event in ("apb_setup", "apb_done") and detail[0]
                  and INDEX_FIRST <= detail[1] <= INDEX_LAST]
        first = min((time for time, address in writes if address == INDEX_FIRST), default=None)
        last = max((time for time, address in writes if address == INDEX_LAST), default=None)
        item(first is not None and last is not None and first <= busy_start and busy_end <= last,
             "busy idle inside the table",
             f"{busy_start:g} to {busy_end:g} ns, INDEX[0] written from "
             + (f"{first:.3f}" if first is not None else "never") + " ns, INDEX[255] until "
             + (f"{last:.3f}" if last is not None else "never") + " ns")
        traffic = [time for event, time, _ in events
                   if event in ("in_valid", "in_start", "out_valid") and busy_start <= time <= busy_end]
        others = [detail for event, time, detail in events if event == "apb_done" and busy_start <= time <= busy_end
                  and not (detail[0] and INDEX_FIRST <= detail[1] <= INDEX_LAST)]
        done = sum(1 for event, time, detail in events if event == "apb_done" and busy_start <= time <= busy_end)
        item(not traffic and not others, "busy idle traffic",
             f"{done} APB transfers, all index writes" if not others else
             f"{len(others)} APB transfers other than index writes")
        if traffic:
            print(f"FAIL  {'busy idle stream':<28} {len(traffic)} stream cycles in the window, first at {traffic[0]:.3f}")

    print(f"power window: {failures} failures")
    sys.exit(1 if failures else 0)


def windows(args):
    start, end = full_load_window(args.config)
    settings = settings_windows(args.settings, args.level)
    busy, quiet = settings["busy_idle"], settings["quiet_idle"]
    if args.what == "workload":
        print(workload_plusargs(args.config))
    elif args.what == "list":
        print(f"full_load:{start:g}:{end:g} busy_idle:{busy[0]:g}:{busy[1]:g} quiet_idle:{quiet[0]:g}:{quiet[1]:g}")
    else:
        window = {"full_load": (start, end), "busy_idle": busy, "quiet_idle": quiet}[args.what]
        print(f"{window[0]:g} {window[1]:g}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    show = commands.add_parser("windows", help="print a level's windows or workload plusargs")
    show.add_argument("--level", required=True)
    show.add_argument("--config", type=pathlib.Path, required=True, help="the level's sign-off configuration")
    show.add_argument("--settings", type=pathlib.Path, required=True)
    show.add_argument("what", choices=["list", "workload", "full_load", "busy_idle", "quiet_idle"])
    test = commands.add_parser("check", help="check the full-load window against a port trace")
    test.add_argument("--trace", type=pathlib.Path, required=True)
    test.add_argument("--config", type=pathlib.Path, required=True)
    test.add_argument("--period-ns", type=float, required=True)
    test.add_argument("--from-ns", type=float, help="another window than the configuration's")
    test.add_argument("--to-ns", type=float)
    test.add_argument("--source", default="the sign-off configuration")
    test.add_argument("--busy", type=float, nargs=2, metavar=("FROM_NS", "TO_NS"))
    args = parser.parse_args()
    if args.command == "check":
        if (args.from_ns is None) != (args.to_ns is None):
            fail("give both --from-ns and --to-ns or neither")
        check(args)
    else:
        windows(args)


if __name__ == "__main__":
    main()
