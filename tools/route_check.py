#!/usr/bin/env python3
"""Fails a routed layout on global routing overflow, an open or unrouted net, a DRC marker of the
router, or negative slack, unless signoff/pending lists the miss. Reads laypnr's log and reports of
the route stage."""
import argparse
import os
import re
import sys

# Keys of signoff/pending rows that stand for these misses
KEYS = {"overflow": "route_overflow", "drc": "route_drc", "wiring": "route_wiring", "setup": "route_setup", "hold": "route_hold"}


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def markers(path):
    """Markers in a DRC report of the router (drt::check_drc or detailed_route -output_drc)."""
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key-suffix", default="", help="names a configuration's own rows, such as _1200")
    args = parser.parse_args()

    log_path = os.path.join(args.results, "6_route.log")
    drc_path = os.path.join(args.results, "6_route_check_drc.rpt")
    timing_path = os.path.join(args.results, "6_route_timing.txt")
    for path in (log_path, drc_path, timing_path):
        if not os.path.exists(path):
            print(f"FAIL  input: {path} is missing")
            sys.exit(1)

    # The router's messages: check_wiring's count, and any net it left unrouted
    # and the total of the last global routing congestion table before detailed routing starts
    wiring = None
    unrouted = []
    finished = False
    overflow = None
    in_table = detailed = False
    with open(log_path) as log:
        for line in log:
            if "[INFO GRT-0096] Final congestion report" in line:
                in_table = True
            elif in_table and line.startswith("Total"):
                found = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", line)
                if not found:
                    print(f"FAIL  input: unread congestion total in {log_path}: {line.strip()}")
                    sys.exit(1)
                if not detailed:
                    overflow = int(found.group(1))
                in_table = False
            if "[INFO DRT-0194]" in line:
                detailed = True
            found = re.search(r"\[INFO DRT-9905\] check_wiring: (\d+) faults?", line)
            if found:
                wiring = int(found.group(1))
            if re.search(r"\b(unrouted|not routed)\b", line) and re.search(r"\[(WARNING|ERROR) (GRT|DRT)-", line):
                unrouted.append(line.strip())
            if "drt::check_drc:" in line:
                finished = True
    if wiring is None or not finished:
        print(f"FAIL  input: {log_path} has no check_wiring count or no check_drc run")
        sys.exit(1)
    if overflow is None:
        print(f"FAIL  input: {log_path} has no global routing congestion table before detailed routing")
        sys.exit(1)

    # Repair on the global routes and the relief of tools/route_relief.tcl reroute incrementally and
    # print no table, so the figure of the newest step that the route stage recorded stands.
    figures = {}
    for step in ("groute", "groute_repair", "groute_relief"):
        path = os.path.join(args.results, f"{step}_figures.txt")
        if os.path.exists(path):
            with open(path) as record:
                values = dict(line.split(None, 1) for line in record if line.strip())
            if "overflow" not in values:
                print(f"FAIL  input: {path} has no overflow figure")
                sys.exit(1)
            figures[step] = (os.path.getmtime(path), int(values["overflow"]))
    if "groute" not in figures:
        print(f"FAIL  input: {os.path.join(args.results, 'groute_figures.txt')} is missing")
        sys.exit(1)
    if figures["groute"][1] != overflow:
        print(f"FAIL  input: groute_figures.txt gives {figures['groute'][1]} tracks of overflow, the log {overflow}")
        sys.exit(1)
    newest = max((mtime, step) for step, (mtime, _) in figures.items() if mtime >= figures["groute"][0])[1]
    overflow = figures[newest][1]

    # Each global routing step's line "route step NAME overflow N" in the log must agree with laypnr's
    # GRT-9010 count of its route (none when nothing is over), and the last step with the figure above
    steps = []
    told = None
    with open(log_path) as log:
        for line in log:
            if "[INFO DRT-0194]" in line:
                break
            found = re.search(r"\[INFO GRT-9010\] \d+ gcell edges? exceeds? the adjusted capacity by (\d+) tracks?", line)
            if found:
                told = int(found.group(1))
            elif "GRT-9010" in line:
                print(f"FAIL  input: unread GRT-9010 line in {log_path}: {line.strip()}")
                sys.exit(1)
            found = re.match(r"^route step (\w+) overflow (\d+)\s*$", line)
            if found:
                steps.append((found.group(1), int(found.group(2)), told or 0))
                told = None
            elif line.startswith("route step"):
                print(f"FAIL  input: unread step line in {log_path}: {line.strip()}")
                sys.exit(1)
    if not steps:
        print(f"FAIL  input: {log_path} has no route step line")
        sys.exit(1)
    for step, figure, count in steps:
        if figure != count:
            print(f"FAIL  input: step {step} records {figure} tracks of overflow, the router's message {count}")
            sys.exit(1)
    if (steps[-1][0], steps[-1][1]) != (newest, overflow):
        print(f"FAIL  input: the log's last step is {steps[-1][0]} at {steps[-1][1]} tracks, "
              f"the figures' newest {newest} at {overflow}")
        sys.exit(1)

    # Slack by corner, as the route stage wrote it after extraction
    slack = {}
    with open(timing_path) as timing:
        for line in timing:
            words = line.split()
            if len(words) != 3 or words[0] not in ("setup", "hold"):
                print(f"FAIL  input: unread line in {timing_path}: {line.strip()}")
                sys.exit(1)
            slack[words[0], words[1]] = float(words[2])
    if not any(kind == "setup" for kind, _ in slack) or not any(kind == "hold" for kind, _ in slack):
        print(f"FAIL  input: {timing_path} lacks setup or hold")
        sys.exit(1)

    drc = markers(drc_path)
    misses = {
        "overflow": (overflow > 0, f"{overflow} tracks over the adjusted capacity at the end of global routing"),
        "drc": (drc > 0, f"{drc} markers by the router's checker ({os.path.basename(drc_path)})"),
        "wiring": (wiring > 0 or bool(unrouted),
                   f"{wiring} wiring faults, {len(unrouted)} unrouted messages" +
                   (f" ({unrouted[0]})" if unrouted else "")),
        "setup": (min(v for (k, _), v in slack.items() if k == "setup") < 0,
                  ", ".join(f"{c} {v:.1f} ps" for (k, c), v in sorted(slack.items()) if k == "setup")),
        "hold": (min(v for (k, _), v in slack.items() if k == "hold") < 0,
                 ", ".join(f"{c} {v:.1f} ps" for (k, c), v in sorted(slack.items()) if k == "hold")),
    }

    pending = read_pending(args.pending)
    failed = 0
    for name, (missed, text) in misses.items():
        key = KEYS[name] + args.key_suffix
        if missed and key in pending:
            print(f"OPEN  {name:<7} {text} (listed as {key})")
        elif missed:
            print(f"FAIL  {name:<7} {text}")
            failed += 1
        elif key in pending:
            print(f"FAIL  {name:<7} {text}; nothing fails, so the row {key} must go")
            failed += 1
        else:
            print(f"PASS  {name:<7} {text}")
    print(f"route_check: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
