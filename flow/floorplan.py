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
M5_OFFSET, M5_PITCH = 0.012, 0.048
M5_PIN = 0.024
STRAP_OFFSET, STRAP_PITCH = 1.5, 2.16
# pin edge 0.596 um past a strap pair's start: the pin centres sit 8 nm east of M5 tracks
MIRRORED_EDGE_PHASE = 0.596
CORE_MARGIN = 2.16
# Core fixed at RTL freeze: 62% starting utilization of the frozen netlist at 1.4:1 on the site and row grid
CORE_W = 269.946
CORE_H = 193.05

STRIP_W = 15.0
LINE_CHANNEL_W = 10.0
EAST_ROOM = 5.0
HALO = 5.0
# Macros that abut break M4 spacing between their own supply pins, so neighbours keep these gaps.
STACK_GAP = 0.48
TILE_GAP = 1.0
MIN_SPINE_H = 12.0
# A pocket keeps rows for the filter's logic in a band this wide beside the filter's halo. The rest of
# it, beside the waiter queue, has no rows: cells placed there reach everything else over macros.
POCKET_BAND = 4.0

MACRO_USES = {"fakeram7_256x32": "filter", "fakeram_256x64": "predictor",
              "fakeregfile_128x64": "waiter", "fakeram7_64x256": "buffer"}


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


# The macros' M4 pins are 24 nm squares, 24 nm from the ends of the macro's own M4 supply pins.
# The router left them clean where an M5 supply strap of the grid (flow/pdn.tcl: 2.16 um pitch,
# 1.5 um from the core) ran 0.3 um inside a mirrored macro's pin edge and the M5 track nearest each
# pin lay 8 nm toward the supply pins; elsewhere its vias onto the pins broke M4 spacing to them.
# So the mirrored macros move east to that place, and the others onto M5 tracks, moving west.
# The register file's pins stand at 0.144 um, twice as dense as the other macros'. Turned R0, on an M5
# track, it left router markers on M4 at every pin (run R13, 577 markers); with the mirror image of the
# rule above, a strap pair of the grid starting 0.284 um inside its pin edge, it routed clean.
R0_DENSE_EDGE_PHASE = -0.284


def on_m5_track(x, width, orient, core_x, dense=False):
    if orient == "MY":
        edge = x + width
        phase = core_x + STRAP_OFFSET + MIRRORED_EDGE_PHASE
        steps = math.ceil((edge - phase) / STRAP_PITCH - 1e-9)
        return round(phase + steps * STRAP_PITCH - width, 4)
    if dense:
        phase = core_x + STRAP_OFFSET + R0_DENSE_EDGE_PHASE
        steps = math.floor((x - phase) / STRAP_PITCH + 1e-9)
        return round(phase + steps * STRAP_PITCH, 4)
    pin_centre = x + M5_PIN / 2
    steps = math.floor((pin_centre - M5_OFFSET) / M5_PITCH + 1e-9)
    return round(x + M5_OFFSET + steps * M5_PITCH - pin_centre, 4)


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


def bank_of(name):
    found = re.match(r"^u_bank\[(\d+)\]\.", name)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="oarlock")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    cells = read_instances(args.netlist, args.top)
    missing = sorted({m for m, _ in cells if m not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(missing)}")

    # Banks, from the macros' instance paths
    by_bank = {}
    for master, name in cells:
        if master in MACRO_USES:
            bank = bank_of(name)
            if bank is None:
                raise SystemExit(f"macro {name} is outside every bank")
            by_bank.setdefault(bank, []).append(MACRO_USES[master])
    banks = len(by_bank)
    if sorted(by_bank) != list(range(banks)):
        raise SystemExit(f"bank indices are not 0 to {banks - 1}: {sorted(by_bank)}")
    for bank, uses in by_bank.items():
        if sorted(uses) != ["buffer", "filter", "predictor", "predictor", "waiter"]:
            raise SystemExit(f"bank {bank} has macros {sorted(uses)}")

    area = lambda master: sizes[master][0] * sizes[master][1]
    macro_area = sum(area(m) for m, _ in cells if m in MACRO_USES)
    # Starting utilization counts the synthesized cells; scan flops, taps and repair come on top
    cell_area = sum(area(m) for m, _ in cells if m not in MACRO_USES)

    core_w, core_h = CORE_W, CORE_H
    die_w = round(core_w + 2 * CORE_MARGIN, 4)
    die_h = round(core_h + 2 * CORE_MARGIN, 4)
    core_x = core_y = CORE_MARGIN

    # Two rows of tiles: banks fill the south row from the west, then the north row, and the
    # free north-east slot takes the response collector beside the east edge.
    columns = banks // 2 + 1
    slots = [(column, 0) for column in range(columns)] + [(column, 1) for column in range(columns)]
    bank_slots = slots[:banks]
    collector_slots = slots[banks:]

    filter_w, filter_h = sizes["fakeram7_256x32"]
    predictor_w, predictor_h = sizes["fakeram_256x64"]
    waiter_w, waiter_h = sizes["fakeregfile_128x64"]
    buffer_w, buffer_h = sizes["fakeram7_64x256"]
    west_column_h = buffer_h + STACK_GAP + max(filter_h, waiter_h)
    tile_w = snap((core_w - STRIP_W - LINE_CHANNEL_W - EAST_ROOM) / columns, SITE_W)
    # one M4 pitch spare, since the macros snap to M4 tracks
    tile_h = snap(max(west_column_h, 2 * predictor_h + STACK_GAP) + M4_PITCH, ROW_H, up=True)
    spine_h = round(core_h - 2 * tile_h, 4)
    spine_y = round(core_y + tile_h, 4)
    channel_w = tile_w - buffer_w - predictor_w - TILE_GAP
    pocket_w = buffer_w - filter_w - waiter_w
    if channel_w < 20.0 or pocket_w < 3 * HALO or spine_h < MIN_SPINE_H:
        raise SystemExit(f"tile {tile_w} x {tile_h} leaves channel {channel_w:.2f}, pocket {pocket_w:.2f}, "
                         f"spine {spine_h:.2f}")

    # Line channel at the boundary between south tiles nearest the banks' centroid
    centroid = sum(column + 0.5 for column, _ in bank_slots) / banks
    channel_after = min(range(1, columns), key=lambda boundary: abs(boundary - centroid))

    def tile_box(column, row):
        x0 = core_x + STRIP_W + column * tile_w + (LINE_CHANNEL_W if column >= channel_after else 0)
        x0 = snap(x0, SITE_W)
        y0 = core_y if row == 0 else round(spine_y + spine_h, 4)
        return [x0, y0, round(x0 + tile_w, 4), round(y0 + tile_h, 4)]

    tiles = []
    macros = []
    for bank, (column, row) in enumerate(bank_slots):
        box = tile_box(column, row)
        x0, y0 = box[0], box[1]
        north = row == 1
        tiles.append({"bank": bank, "column": column, "row": "north" if north else "south", "box": box})

        # Macros stack from the spine end of the tile
        def at_spine(height, below=0.0):
            return y0 + below if north else y0 + tile_h - below - height

        # West column mirrored so its pins face east: line buffer at the spine end, then the filter
        # at the tile's west side and the waiter queue beside the channel, with the pocket between.
        east_x = x0 + tile_w - predictor_w - TILE_GAP
        lower = buffer_h + STACK_GAP
        places = [
            ("buffer", 0, x0, at_spine(buffer_h), "MY", buffer_w, buffer_h),
            ("filter", 0, x0, at_spine(filter_h, lower), "MY", filter_w, filter_h),
            ("waiter", 0, x0 + buffer_w - waiter_w, at_spine(waiter_h, lower), "MY", waiter_w, waiter_h),
            ("predictor", 0, east_x, at_spine(predictor_h), "R0", predictor_w, predictor_h),
            ("predictor", 1, east_x, at_spine(predictor_h, predictor_h + STACK_GAP), "R0", predictor_w, predictor_h),
        ]
        # The tiles of the column east of the line channel are mirrored as a whole. Their predictor
        # columns then stand beside the line channel and its spine mouth, and the two logic channels
        # meet across the spine, with the line buffers' pins facing them. Unmirrored, the south tile's
        # filter pocket lay beside the line channel, walled off by the filter and the waiter queue, and
        # drew line logic of every bank, whose wires then crossed those macros on M6 alone; and the
        # north tile's line buffer faced away from the release logic under it in the spine (run R13).
        mirrored = column == channel_after
        for use, index, x, y, orient, w, h in places:
            if mirrored:
                x = round(x0 + (x0 + tile_w) - (x + w), 4)
                orient = "R0" if orient == "MY" else "MY"
            x = on_m5_track(x, w, orient, core_x, dense=use == "waiter")
            y = snap(y, M4_PITCH, up=north)
            pin_x = x + w if orient == "MY" else x - HALO
            macros.append({"bank": bank, "use": use, "index": index, "x": x, "y": y, "orient": orient,
                           "size": [w, h],
                           "halo": [round(pin_x, 4), round(y, 4), round(pin_x + HALO, 4), round(y + h, 4)]})

    # Every macro inside its tile and the core, none overlapping another or a halo
    boxes = [(m["x"], m["y"], m["x"] + m["size"][0], m["y"] + m["size"][1]) for m in macros]
    for macro, (x0, y0, x1, y1) in zip(macros, boxes):
        tx0, ty0, tx1, ty1 = tiles[macro["bank"]]["box"]
        if x0 < tx0 - 1e-6 or y0 < ty0 - 1e-6 or x1 > tx1 + 1e-6 or y1 > ty1 + 1e-6:
            raise SystemExit(f"bank {macro['bank']} {macro['use']} leaves its tile")
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a[0] < b[2] + STACK_GAP - 0.05 and b[0] < a[2] + STACK_GAP - 0.05 and \
                    a[1] < b[3] + STACK_GAP - 0.05 and b[1] < a[3] + STACK_GAP - 0.05:
                raise SystemExit(f"macro box {a} is within {STACK_GAP} um of {b}")
        for b in [tuple(m["halo"]) for m in macros]:
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                raise SystemExit(f"macro box {a} overlaps the halo {b}")

    # Pocket keep-outs beside each waiter queue, from the filter's band to the waiter queue
    keepouts = []
    for bank in range(banks):
        f = next(m for m in macros if m["bank"] == bank and m["use"] == "filter")
        w = next(m for m in macros if m["bank"] == bank and m["use"] == "waiter")
        if f["orient"] == "MY":
            x0, x1 = round(f["x"] + f["size"][0] + HALO + POCKET_BAND, 4), w["x"]
        else:
            x0, x1 = round(w["x"] + w["size"][0], 4), round(f["x"] - HALO - POCKET_BAND, 4)
        if x1 - x0 < 1.0:
            raise SystemExit(f"bank {bank}: the pocket leaves no room beside its band")
        keepouts.append([x0, w["y"], x1, round(w["y"] + w["size"][1], 4)])

    collectors = [tile_box(column, row) for column, row in collector_slots]
    line_x0 = tile_box(channel_after - 1, 0)[2]
    line_x1 = tile_box(channel_after, 0)[0]
    plan = {
        "banks": banks, "columns": columns,
        "cell_area": round(cell_area, 1), "macro_area": round(macro_area, 1),
        "die": [0.0, 0.0, die_w, die_h], "core": [core_x, core_y, round(core_x + core_w, 4), round(core_y + core_h, 4)],
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "strip": [core_x, core_y, round(core_x + STRIP_W, 4), round(core_y + core_h, 4)],
        "spine": [core_x, spine_y, round(core_x + core_w, 4), round(spine_y + spine_h, 4)],
        "line_channel": [line_x0, core_y, line_x1, spine_y],
        "collector": collectors[-1],
        "tile": [tile_w, tile_h], "channel_w": round(channel_w, 3), "pocket_w": round(pocket_w, 3),
        "tiles": tiles, "macros": macros, "pocket_keepouts": keepouts,
        "masters": {use: master for master, use in MACRO_USES.items()},
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    with open(os.path.join(args.out, "plan.tcl"), "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        out.write(f"set core_area {{{' '.join(str(round(v, 4)) for v in plan['core'])}}}\n")
        out.write(f"set bank_count {banks}\n")
        for use, master in plan["masters"].items():
            out.write(f"set macro_master({use}) {master}\n")
        # Spine from the west strip to the collector, which carries the buses between the rows and across
        # the tile columns. Run R12 capped it from the line channel only; on the R13 floorplan its west
        # part, above and below the west column's logic, held the most overflow over 13 runs (run R14).
        through = [plan["spine"][0], plan["spine"][1], plan["collector"][0], plan["spine"][3]]
        out.write(f"set spine_through {{{' '.join(str(round(v, 4)) for v in through)}}}\n")
        for bank, box in enumerate(keepouts):
            out.write(f"set pocket_keepout({bank}) {{{' '.join(map(str, box))}}}\n")
        for macro in macros:
            key = f"{macro['bank']},{macro['use']},{macro['index']}"
            out.write(f"set macro_site({key}) {{{macro['x']} {macro['y']} {macro['orient']}}}\n")
            out.write(f"set macro_halo({key}) {{{' '.join(map(str, macro['halo']))}}}\n")

    print(f"{banks} banks in {columns} columns, line channel after column {channel_after - 1}")
    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"die {die_w} x {die_h}, core {core_w} x {core_h}, utilization {plan['utilization']:.3f}")
    print(f"tile {tile_w} x {tile_h}, channel {channel_w:.2f}, pocket {pocket_w:.2f}, spine {spine_h}")


if __name__ == "__main__":
    main()
