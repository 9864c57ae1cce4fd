#!/usr/bin/env python3
"""Worst setup paths of a stage grouped by unit, register group and cause."""
import argparse
import collections
import re
import statistics
import sys

HOLD_PS = 50
DEEP_CELLS = 20


def unit_of(pin):
    if "/" not in pin and "$" not in pin:
        return "port"
    name = pin.split("/")[0] if "/" in pin and not pin.startswith("u_") else pin
    bank = re.match(r"u_bank\[(\d+)\]\.u_tile\.(u_\w+)", name)
    if bank:
        return bank.group(2)
    top = re.match(r"(u_\w+)", name)
    return top.group(1) if top else "other"


def register_group(pin):
    name = re.sub(r"/\w+$", "", pin)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"u_bank\[\d+\]", "u_bank[*]", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def cause_of(row):
    if row["hold_ps"] >= HOLD_PS:
        return "hold buffers on the path"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port budget"
    if "u_macro/" in row["start"] or "u_macro/" in row["end"]:
        return "SRAM pin"
    if row["cells"] >= DEEP_CELLS:
        return "logic depth"
    return "wire and drive"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    with open(args.rows) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["slack", "start", "end", "cells", "hold_cells", "hold_ps", "data_ps", "start_kind", "end_kind"]
        if header[:len(expected)] != expected:
            sys.exit(f"{args.rows}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.rows}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            for key in ("slack", "hold_ps", "data_ps"):
                row[key] = float(row[key])
            for key in ("cells", "hold_cells"):
                row[key] = int(row[key])
            rows.append(row)
    if not rows:
        sys.exit(f"{args.rows}: no paths")

    classes = collections.defaultdict(list)
    for row in rows:
        classes[(cause_of(row), unit_of(row["end"]), register_group(row["end"]))].append(row)

    causes = collections.Counter(cause_of(row) for row in rows)
    with open(args.out, "w") as out:
        out.write(f"paths {len(rows)} worst {min(r['slack'] for r in rows):.1f} ps "
                  f"failing {sum(r['slack'] < 0 for r in rows)}\n")
        for cause, count in causes.most_common():
            failing = sum(1 for r in rows if cause_of(r) == cause and r["slack"] < 0)
            out.write(f"cause {cause}: {count} paths, {failing} failing\n")
        out.write("\ncount failing worst_ps cells hold_ps cause | unit | endpoint group\n")
        ordered = sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1]))
        for (cause, unit, group), members in ordered:
            worst = min(members, key=lambda r: r["slack"])
            out.write(f"{len(members):5d} {sum(r['slack'] < 0 for r in members):5d} {worst['slack']:7.1f} "
                      f"{statistics.median(r['cells'] for r in members):5.0f} "
                      f"{statistics.median(r['hold_ps'] for r in members):6.0f} "
                      f"{cause} | {unit} | {group} (from {register_group(worst['start'])})\n")


if __name__ == "__main__":
    main()
