#!/usr/bin/env python3
"""Die, bank tiles and macro sites of the floorplan, from the synthesized netlist."""
import argparse
import json
import math
import os
import re

SITE_W = 0.054
ROW_H = 0.270
M4_PITCH = 0.048
CORE_MARGIN = 2.16

STRIP_W = 15.0
LINE_CHANNEL_W = 10.0
EAST_ROOM = 5.0
SPINE_H = 30.0
HALO = 5.0
COLUMNS = 4


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_instances(path, top):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    cells = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            found = instance.match(line)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                cells.append((found.group(1), found.group(2).lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="oarlock")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    cells = read_instances(args.netlist, args.top)
    missing = sorted({master for master, _ in cells if master not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(missing)}")

    macro_names = {"fakeram7_256x32": "filter", "fakeram_256x64": "predictor",
                   "fakeregfile_128x64": "waiter", "fakeram7_64x256": "buffer"}
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells if m in macro_names)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells if m not in macro_names)

    # Core at the starting utilization and aspect
    core_area = (cell_area + macro_area) / args.utilization
    core_w = snap(math.sqrt(core_area * args.aspect), SITE_W, up=True)
    core_h = snap(core_w / args.aspect, ROW_H, up=True)
    die_w = round(core_w + 2 * CORE_MARGIN, 4)
    die_h = round(core_h + 2 * CORE_MARGIN, 4)
    core_x = core_y = CORE_MARGIN

    # Bank tiles: four columns east of the west strip, the line channel between columns 1 and 2
    filter_w, filter_h = sizes["fakeram7_256x32"]
    predictor_w, predictor_h = sizes["fakeram_256x64"]
    waiter_w, waiter_h = sizes["fakeregfile_128x64"]
    buffer_w, buffer_h = sizes["fakeram7_64x256"]
    tile_w = snap((core_w - STRIP_W - LINE_CHANNEL_W - EAST_ROOM) / COLUMNS, SITE_W)
    tile_h = snap((core_h - SPINE_H) / 2, ROW_H)
    spine_y = round(core_y + tile_h, 4)
    spine_h = round(core_h - 2 * tile_h, 4)
    west_column_h = buffer_h + max(filter_h, waiter_h)
    channel_w = tile_w - buffer_w - predictor_w
    pocket_w = buffer_w - filter_w - waiter_w
    if tile_h < west_column_h or tile_h < 2 * predictor_h or channel_w < 2 * HALO:
        raise SystemExit(f"tile {tile_w} x {tile_h} cannot hold its macros")

    tiles = []
    macros = []
    for bank in range(2 * COLUMNS):
        column = bank % COLUMNS
        north = bank >= COLUMNS
        x0 = core_x + STRIP_W + column * tile_w + (LINE_CHANNEL_W if column >= 2 else 0)
        y0 = spine_y + spine_h if north else core_y
        x0 = snap(x0, SITE_W)
        tiles.append({"bank": bank, "box": [x0, y0, round(x0 + tile_w, 4), round(y0 + tile_h, 4)]})

        # West column, mirrored so that pins face the channel; line buffer at the spine end
        def at_spine(height, below=0.0):
            if north:
                return y0 + below
            return y0 + tile_h - below - height

        buffer_y = at_spine(buffer_h)
        lower_y = at_spine(filter_h, buffer_h) if not north else y0 + buffer_h
        waiter_y = at_spine(waiter_h, buffer_h) if not north else y0 + buffer_h
        east_x = x0 + tile_w - predictor_w
        places = [
            ("buffer", 0, x0, buffer_y, "MY", buffer_w, buffer_h),
            ("waiter", 0, x0 + buffer_w - waiter_w, waiter_y, "MY", waiter_w, waiter_h),
            ("filter", 0, x0, lower_y, "MY", filter_w, filter_h),
            ("predictor", 0, east_x, at_spine(predictor_h), "R0", predictor_w, predictor_h),
            ("predictor", 1, east_x, at_spine(predictor_h, predictor_h), "R0", predictor_w, predictor_h),
        ]
        for use, index, x, y, orient, w, h in places:
            x = snap(x, SITE_W)
            y = snap(y, M4_PITCH)
            pin_x = x + w if orient == "MY" else x - HALO
            macros.append({"bank": bank, "use": use, "index": index, "x": x, "y": y, "orient": orient,
                           "halo": [round(pin_x, 4), y, round(pin_x + HALO, 4), round(y + h, 4)]})

    plan = {
        "cell_area": round(cell_area, 1), "macro_area": round(macro_area, 1),
        "die": [0.0, 0.0, die_w, die_h], "core": [core_x, core_y, round(core_x + core_w, 4), round(core_y + core_h, 4)],
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "strip": [core_x, core_y, round(core_x + STRIP_W, 4), round(core_y + core_h, 4)],
        "spine": [core_x, round(spine_y, 4), round(core_x + core_w, 4), round(spine_y + spine_h, 4)],
        "line_channel": [tiles[1]["box"][2], core_y, tiles[2]["box"][0], spine_y],
        "tile": [tile_w, tile_h], "channel_w": round(channel_w, 3), "pocket_w": round(pocket_w, 3),
        "tiles": tiles, "macros": macros,
        "masters": {use: master for master, use in macro_names.items()},
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    with open(os.path.join(args.out, "plan.tcl"), "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        out.write(f"set core_area {{{' '.join(str(round(v, 4)) for v in plan['core'])}}}\n")
        for use, master in plan["masters"].items():
            out.write(f"set macro_master({use}) {master}\n")
        for macro in macros:
            key = f"{macro['bank']},{macro['use']},{macro['index']}"
            out.write(f"set macro_site({key}) {{{macro['x']} {macro['y']} {macro['orient']}}}\n")
            out.write(f"set macro_halo({key}) {{{' '.join(map(str, macro['halo']))}}}\n")

    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"die {die_w} x {die_h}, core {core_w} x {core_h}, utilization {plan['utilization']:.3f}")
    print(f"tile {tile_w} x {tile_h}, channel {channel_w:.2f}, pocket {pocket_w:.2f}, spine {spine_h}")


if __name__ == "__main__":
    main()
