#!/usr/bin/env python3
"""Holds every port of an interface to at least its budget, in an SDC as the timer wrote it."""
import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+.*-max\b.*\[get_ports \{([^}]+)\}\]\s*$")
PORT = re.compile(r"^(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="written by scripts/port_budgets.tcl")
    parser.add_argument("--budget", action="append", required=True, metavar="PREFIX=PS",
                        help="an interface's port prefix and its budget, for inputs and outputs alike")
    args = parser.parse_args()

    budgets = {}
    for item in args.budget:
        prefix, _, value = item.partition("=")
        budgets[prefix] = float(value)

    try:
        lines = open(args.sdc).read().splitlines()
    except OSError as error:
        print(f"FAIL  input: {error}")
        sys.exit(1)

    delays = {}
    for line in lines:
        found = DELAY.match(line)
        if found:
            for port in found.group(3).split():
                delays[port] = min(delays.get(port, float("inf")), float(found.group(2)))

    failed = 0
    for prefix, budget in budgets.items():
        ports = {port: value for port, value in delays.items() if port.startswith(prefix)}
        short = sorted(port for port, value in ports.items() if value < budget)
        if not ports:
            print(f"FAIL  {prefix:<6} no port with a maximum delay in {args.sdc}")
            failed += 1
        elif short:
            print(f"FAIL  {prefix:<6} {len(short)} of {len(ports)} ports below {budget:.0f} ps, "
                  f"{short[0]} at {ports[short[0]]:.0f} ps")
            failed += 1
        else:
            print(f"PASS  {prefix:<6} {len(ports)} ports at {min(ports.values()):.0f} ps or more, budget {budget:.0f} ps")
    print(f"port_budgets: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
