#!/usr/bin/env python3
"""Feed points for static IR analysis: an assumed bump array on M9, 50 um apart for each rail."""
import argparse
import re

PITCH = 50.0
# A bump pad covers about 16 um of its strap, so each bump feeds the strap at three points.
PAD_POINTS = (-6.0, 0.0, 6.0)


def read_straps(path, layer):
    """Centre lines of the vertical straps of each supply net on one layer, from the DEF."""
    straps = {}
    net = None
    units = 1000.0
    inside = False
    wire = re.compile(rf"(?:\+ (?:ROUTED|FIXED)|NEW) {layer} (\d+) .*\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and line.strip().startswith("- "):
                net = line.split()[1]
            elif inside and net:
                found = wire.search(line)
                if found:
                    x0, y0 = int(found.group(2)), int(found.group(3))
                    x1 = x0 if found.group(4) == "*" else int(found.group(4))
                    y1 = y0 if found.group(5) == "*" else int(found.group(5))
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise SystemExit(f"no {args.layer} straps of {net} in {args.def_file}")

    # The two rails' bumps interleave: VSS sits half a pitch from VDD in both directions.
    lines = [f"# Assumed bumps on {args.layer}, {PITCH:.0f} um apart for each rail, written by flow/bumps.py",
             "[power]"]
    for shift, net in ((0.0, "VDD"), (PITCH / 2, "VSS")):
        columns = sorted(straps[net])
        x_first = columns[0][0] + shift
        chosen = []
        for x, y0, y1 in columns:
            if not chosen or x - chosen[-1][0] >= PITCH - 1.0:
                if x >= x_first - 1.0:
                    chosen.append((x, y0, y1))
        points = []
        for x, y0, y1 in chosen:
            y = y0 + PITCH / 4 + shift
            while y <= y1 - PITCH / 4 + 1e-6:
                for offset in PAD_POINTS:
                    points.append(f'["{args.layer}", {x:.3f}, {y + offset:.3f}]')
                y += PITCH
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
