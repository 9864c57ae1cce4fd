#!/usr/bin/env python3
"""Cells that the flow adds to the synthesized netlist, by kind and by stage, from the stage DEFs."""
import argparse
import os
import re
import sys
from collections import Counter

STAGES = (("floorplan", "2_floorplan.def"), ("pdn", "3_pdn.def"), ("place", "4_place.def"),
          ("cts", "5_cts.def"), ("route", "6_route.def"), ("final", "6_final.def"))

STANDARD_CELL = re.compile(r"^(?P<function>[A-Z][A-Za-z0-9]*?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?f?))?"
                           r"_ASAP7_75t_(?P<vt>R|L|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)\w+$")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
TAP_FILL_DECAP = ("taps", "fill", "decap")

# Kinds in table order, by instance name and master. A tie cell takes the name of the instance whose
# pin it ties, with a number after it.
SYNTHESIZED = "synthesized logic"
MACROS = "SRAM macros"
KINDS = (
    ("taps", r"(PHY_EDGE_ROW|TAP_TAPCELL_ROW)_\w+", r"TAPCELL_"),
    ("port buffers", r"(input|output|port_buffer)\d+", r"BUFx"),
    ("tie cells", r".+_\d+", r"TIE(HI|LO)x"),
    ("scan lockup latches", r"scan_lockup_\d+", r"DLLx"),
    ("repair buffers and inverters", r"(rebuffer|load_slew|max_cap)\d+", r"(BUF|INV)x"),
    ("repair remapped logic", r"remap\d+", r"[A-Z]\w+_ASAP7_75t_"),
    ("hold buffers", r"hold\d+", r"BUFx"),
    ("SRAM clock buffers", r"sram_clock\d*", r"BUFx"),
    ("SRAM input buffers", r"sram_pin\d*", r"BUFx"),
    ("clock tree buffers", r"clkbuf_\w+", r"BUFx"),
    ("ctrl_clk delay buffers", r"ctrl_clk_delay\d*", r"BUFx"),
    ("fill", r"FILLER_\w+", r"FILLER"),
    ("decap", r"FILLER_\w+", r"DECAPx"),
)
RULES = [(kind, re.compile(name + "$"), re.compile(master)) for kind, name, master in KINDS]
ORDER = [SYNTHESIZED, MACROS] + [kind for kind, _, _ in KINDS]

CHANGES = ("scan swaps", "Vt swaps", "resizes", "resizes with a Vt swap")


class InputError(Exception):
    pass


# Netlist

NETLIST_KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1"}
COMMENT = re.compile(r"//.*|/\*.*?\*/")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    """Instance name to master of a flat gate-level netlist."""
    if not os.path.isfile(path):
        raise InputError(f"netlist {path} not found")
    cells = {}
    modules = 0
    in_statement = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = (COMMENT.sub("", line) if "/" in line else line).strip()
            if not text:
                continue
            if in_statement:
                in_statement = not text.endswith(";")
                continue
            first = text.split()[0]
            if first == "module":
                modules += 1
                if modules > 1:
                    raise InputError(f"{path}:{number}: a second module; the netlist is not flat")
            elif first == "endmodule":
                continue
            elif first in NETLIST_KEYWORDS:
                pass
            else:
                match = INSTANCE.match(text)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed statement: {text[:80]}")
                name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
                if name in cells:
                    raise InputError(f"{path}:{number}: instance {name} twice")
                cells[name] = match.group(1)
            in_statement = not text.endswith(";")
    if modules != 1 or not cells:
        raise InputError(f"{path}: no module with instances")
    return cells


# DEF components

MASTER_NAME = re.compile(r"\w+")
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}


def read_components(path):
    """Instance name to (master, placed) from the COMPONENTS section, read as a stream."""
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} not found")
    cells = {}
    declared = None
    statement = []
    start = 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if declared is None:
                if line.startswith("COMPONENTS "):
                    words = line.split()
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed section head: {line.strip()}")
                    declared = int(words[1])
                continue
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise InputError(f"{path}:{start}: statement left open at END COMPONENTS")
                break
            if not text:
                continue
            if not statement:
                start = number
            elif text.startswith("- "):
                raise InputError(f"{path}:{start}: COMPONENTS statement without its end: "
                                 f"{' '.join(statement)[:100]}")
            statement.extend(text.split())
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            words = statement
            statement = []
            if len(words) < 4 or words[0] != "-" or words[-1] != ";" or not MASTER_NAME.fullmatch(words[2]):
                raise InputError(f"{path}:{start}: unparsed COMPONENTS statement: {' '.join(words)[:100]}")
            name = words[1].replace("\\", "")
            if name in cells:
                raise InputError(f"{path}:{start}: component {name} twice")
            placed = not PLACEMENTS.isdisjoint(words[3:])
            cells[name] = (words[2], placed)
        else:
            if declared is None:
                raise InputError(f"{path}: no COMPONENTS section")
            raise InputError(f"{path}: COMPONENTS section has no END; the file may be cut short")
    if len(cells) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} components, {len(cells)} read")

    # The sections after COMPONENTS go unread, so the tail shows whether the file was cut short
    with open(path, "rb") as layout:
        layout.seek(max(0, os.path.getsize(path) - 4096))
        if b"END DESIGN" not in layout.read():
            raise InputError(f"{path}: no END DESIGN at the end; the file may be cut short")
    return cells


# Kinds and master changes

def classify(names, netlist):
    """Kind of each instance; fails with the name patterns of any that fit no kind."""
    kinds = {}
    unknown = Counter()
    for name, master in names.items():
        if name in netlist and (MACRO.match(master) or STANDARD_CELL.match(master)):
            kinds[name] = MACROS if MACRO.match(master) else SYNTHESIZED
            continue
        for kind, name_rule, master_rule in RULES:
            if name_rule.match(name) and master_rule.match(master):
                kinds[name] = kind
                break
        else:
            unknown[(re.sub(r"\d+", "<n>", name), re.sub(r"_ASAP7_75t_\w+$", "", master))] += 1
    if unknown:
        lines = [f"  {count:6d}  {pattern}  {master}" for (pattern, master), count in unknown.most_common(30)]
        more = f"\n  and {len(unknown) - 30} more patterns" if len(unknown) > 30 else ""
        raise InputError(f"{sum(unknown.values())} cells of no known kind (count, name pattern, master):\n"
                         + "\n".join(lines) + more)
    return kinds


def master_change(name, old, new):
    old_cell, new_cell = STANDARD_CELL.match(old), STANDARD_CELL.match(new)
    if old_cell and new_cell:
        same_vt = old_cell["vt"] == new_cell["vt"]
        same_drive = old_cell["drive"] == new_cell["drive"]
        if old_cell["function"] == new_cell["function"]:
            if same_drive:
                return "Vt swaps"
            return "resizes" if same_vt else "resizes with a Vt swap"
        if old_cell["function"] == "DFFHQN" and new_cell["function"] == "SDFH" and same_drive and same_vt:
            return "scan swaps"
    raise InputError(f"{name} changes from {old} to {new}, which is neither a scan swap, a Vt swap "
                     f"nor a resize")


def compare(before, after, netlist):
    """Added and removed cells by kind, and master changes by type, from one layout to the next."""
    added = {name: after[name] for name in after.keys() - before.keys()}
    removed = {name: before[name] for name in before.keys() - after.keys()}
    changes = Counter()
    for name in before.keys() & after.keys():
        old, new = before[name], after[name]
        if old == new:
            continue
        # Fill placed again may reuse a name under another master; that is a new cell, not a swap
        if FILL_MASTER.match(old) and FILL_MASTER.match(new):
            removed[name] = old
            added[name] = new
            continue
        changes[master_change(name, old, new)] += 1
    return (Counter(classify(added, netlist).values()), Counter(classify(removed, netlist).values()), changes)


# Tables

def simple_table(caption, header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    return "\n".join([f".. table:: {caption}", "", rule, line(header), rule]
                     + [line(row) for row in rows] + [rule, ""])


def report(run):
    columns = [stage for stage, _ in run["stages"]]
    start, end = run["start kinds"], run["end kinds"]
    added, removed, changes = run["added"], run["removed"], run["changes"]

    kinds = [kind for kind in ORDER if start[kind] or end[kind] or any(counts[kind] for counts in added)]
    rows = [[kind, f"{start[kind]:,}"] + [f"{counts[kind]:,}" for counts in added] + [f"{end[kind]:,}"]
            for kind in kinds]
    rows.append(["total", f"{sum(start.values()):,}"] + [f"{sum(counts.values()):,}" for counts in added]
                + [f"{sum(end.values()):,}"])
    header = ["Kind", run["start"]] + columns + [run["end"]]
    text = [run["source"], "", simple_table(run["caption"], header, rows)]

    kinds = [kind for kind in ORDER if any(counts[kind] for counts in removed)]
    rows = [[kind] + [f"{counts[kind]:,}" for counts in removed] for kind in kinds]
    rows.append(["total"] + [f"{sum(counts.values()):,}" for counts in removed])
    text.append(simple_table("Cells removed, by the kind they had and by stage", ["Kind"] + columns, rows))

    rows = [[change] + [f"{counts[change]:,}" for counts in changes] for change in CHANGES]
    text.append(simple_table("Cells that keep their name under another master, by stage",
                             ["Change"] + columns, rows))

    without = sum(count for kind, count in end.items() if kind not in TAP_FILL_DECAP)
    text.append(f"The {run['end']} has {sum(end.values()):,} placed cells with taps, fill and decap, and "
                f"{without:,} without them, {end[MACROS]:,} SRAM macros among those.\n")
    return "\n".join(text)


# Stages

def count_stages(run, netlist):
    for _, path in run["stages"]:
        if not os.path.isfile(path):
            raise InputError(f"DEF {path} not found")

    previous = run["start cells"]
    for _, path in run["stages"]:
        components = read_components(path)
        current = {name: master for name, (master, _) in components.items()}
        for key, counts in zip(("added", "removed", "changes"), compare(previous, current, netlist)):
            run.setdefault(key, []).append(counts)
        previous = current

    unplaced = sorted(name for name, (_, placed) in components.items() if not placed)
    if unplaced:
        raise InputError(f"{path}: {len(unplaced)} components not placed, such as {unplaced[0]}")
    start = run["start kinds"] = Counter(classify(run["start cells"], netlist).values())
    end = run["end kinds"] = Counter(classify(current, netlist).values())

    # Every kind must come out at its count in the last DEF
    for kind in ORDER:
        reckoned = start[kind] + sum(counts[kind] for counts in run["added"])
        reckoned -= sum(counts[kind] for counts in run["removed"])
        if reckoned != end[kind]:
            raise InputError(f"{kind}: {start[kind]} in the {run['start']} with the adds and removes of the "
                             f"stages come to {reckoned}, but {path} has {end[kind]}")
    if sum(end.values()) != len(current):
        raise InputError(f"{path}: {len(current)} components, {sum(end.values())} counted by kind")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--layout", required=True, help="folder of the stage DEFs")
    parser.add_argument("--base-def", help="final DEF of the base, for an ECO revision in --layout")
    parser.add_argument("--out", help="reStructuredText file, besides stdout")
    args = parser.parse_args()

    # A failed run leaves no table behind
    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    try:
        netlist = read_netlist(args.netlist)
        if args.base_def:
            base = read_components(args.base_def)
            run = {"start": "base final", "end": "ECO final",
                   "start cells": {name: master for name, (master, _) in base.items()},
                   "stages": [("ECO", os.path.join(args.layout, "6_final.def"))],
                   "source": f"Cells of the ECO revision {args.layout}/6_final.def against the base "
                             f"{args.base_def}, with the synthesized netlist {args.netlist}.",
                   "caption": "Cells by kind: in the base's final layout, added by the ECO, and in the "
                              "ECO's final layout"}
        else:
            run = {"start": "netlist", "end": "final layout", "start cells": netlist,
                   "stages": [(stage, os.path.join(args.layout, file)) for stage, file in STAGES],
                   "source": f"Cells of {args.layout} by stage, against the synthesized netlist "
                             f"{args.netlist}.",
                   "caption": "Cells by kind: in the synthesized netlist, added at each stage, and in the "
                              "final layout"}
        count_stages(run, netlist)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"added_cells: FAIL {error}", file=sys.stderr)
        return 1

    text = report(run)
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
