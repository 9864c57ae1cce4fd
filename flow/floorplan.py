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
# The dense derivative: 70% of the netlist frozen at RTL freeze (cells and macros, um2) at 1.4:1, which
# comes to 4,705 sites and 672 rows. Other shares serve to measure how dense the arrangement closes.
FROZEN_CELL_AREA = 14307.4
FROZEN_MACRO_AREA = 17963.0
DENSE_UTILIZATION = 0.70
ASPECT = 1.4

STRIP_W = 15.0
LINE_CHANNEL_W = 10.0
EAST_ROOM = 5.0
HALO = 5.0
# Macros that abut break M4 spacing between their own supply pins, so neighbours keep these gaps.
STACK_GAP = 0.48
TILE_GAP = 1.0
MIN_SPINE_H = 12.0
# The dense derivative's pin halo, its filter pocket beside the north row's filters, and the least
# channel and spine that it may leave (the specification's section Dense derivative)
DENSE_HALO = 2.0
DENSE_FILTER_POCKET = 9.0
DENSE_SLIT = 3.0
DENSE_LIN_PITCH = 0.144
# A band under the response pins for the collector's own cells, between the halos of bank 4's
# predictors and waiter queue: its registers and pin registers take about 260 um2 with scan flops, so
# 10.8 um across the 44.8 um there holds them at about half density
COLLECTOR_BAND_H = 10.8
DENSE_CHANNEL_MIN = 22.5
DENSE_SPINE_MIN = 7.0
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
    parser.add_argument("--outline", choices=("base", "dense"), default="base",
                        help="the base outline at 62%%, or the dense derivative's at 70%%")
    parser.add_argument("--utilization", type=float, default=DENSE_UTILIZATION,
                        help="the dense outline's starting utilization of the frozen netlist")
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

    if args.outline == "dense":
        plan = dense_plan(sizes, banks, cell_area, macro_area, args.utilization)
        write_plan(plan, args.out)
        return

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
    write_plan(plan, args.out)
    print(f"{banks} banks in {columns} columns, line channel after column {channel_after - 1}")
    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"die {die_w} x {die_h}, core {core_w} x {core_h}, utilization {plan['utilization']:.3f}")
    print(f"tile {tile_w} x {tile_h}, channel {channel_w:.2f}, pocket {pocket_w:.2f}, spine {spine_h}")


def dense_plan(sizes, banks, cell_area, macro_area, utilization):
    """Tiles and macro sites of the dense derivative: base tiles in the south row, short tiles in the north."""
    if banks != 5:
        raise SystemExit(f"the dense arrangement is laid out for 5 banks, not {banks}")
    core_x = core_y = CORE_MARGIN
    area = (FROZEN_CELL_AREA + FROZEN_MACRO_AREA) / utilization
    core_w = round(round(math.sqrt(area * ASPECT) / SITE_W) * SITE_W, 4)
    core_h = round(round(area / core_w / ROW_H) * ROW_H, 4)
    core_x1, core_y1 = round(core_x + core_w, 4), round(core_y + core_h, 4)
    filter_w, filter_h = sizes["fakeram7_256x32"]
    predictor_w, predictor_h = sizes["fakeram_256x64"]
    waiter_w, waiter_h = sizes["fakeregfile_128x64"]
    buffer_w, buffer_h = sizes["fakeram7_64x256"]

    # South row: the base's tiles, with the filter and waiter queue under the line buffer
    south_h = snap(max(buffer_h + STACK_GAP + max(filter_h, waiter_h), 2 * predictor_h + STACK_GAP) + M4_PITCH,
                   ROW_H, up=True)
    # North row: the line buffer and waiter queue stacked, beside the predictor column, which sets the height
    north_h = snap(max(buffer_h + STACK_GAP + waiter_h, 2 * predictor_h + STACK_GAP), ROW_H, up=True)
    spine_y0 = round(core_y + south_h, 4)
    spine_y1 = round(core_y1 - north_h, 4)
    spine_h = round(spine_y1 - spine_y0, 4)

    tile_w = snap((core_w - STRIP_W - LINE_CHANNEL_W) / 3, SITE_W)
    channel_w = round(tile_w - buffer_w - predictor_w - TILE_GAP, 4)
    pocket_w = round(buffer_w - filter_w - waiter_w, 4)
    if channel_w < DENSE_CHANNEL_MIN + 2.16 or spine_h < DENSE_SPINE_MIN:
        raise SystemExit(f"tile {tile_w} leaves channel {channel_w:.2f}, spine {spine_h:.2f}")

    macros = []
    tiles = []

    def add(bank, use, index, x, y, orient, box):
        w, h = {"buffer": (buffer_w, buffer_h), "filter": (filter_w, filter_h), "waiter": (waiter_w, waiter_h),
                "predictor": (predictor_w, predictor_h)}[use]
        x = on_m5_track(x, w, orient, core_x, dense=use == "waiter")
        y = snap(y, M4_PITCH, up=box[1] >= spine_y1)
        # A mirrored macro that the strap rule leaves closer than the stacking gap to the macro behind
        # it moves on to the next strap pair
        behind = [m["x"] + m["size"][0] for m in macros
                  if m["y"] < y + h and y < m["y"] + m["size"][1] and m["x"] + m["size"][0] <= x + 1e-6]
        if orient == "MY" and behind and x - max(behind) < STACK_GAP:
            x = round(x + STRAP_PITCH, 4)
        pin_x = x + w if orient == "MY" else x - DENSE_HALO
        macros.append({"bank": bank, "use": use, "index": index, "x": x, "y": y, "orient": orient, "size": [w, h],
                       "halo": [round(pin_x, 4), round(y, 4), round(pin_x + DENSE_HALO, 4), round(y + h, 4)]})

    # South row, banks 0 to 2 from the west, with the line channel between banks 0 and 1. Bank 1 is
    # mirrored as a whole, as in the base, so that the line channel runs between two predictor columns.
    for bank in range(3):
        x0 = snap(core_x + STRIP_W + bank * tile_w + (LINE_CHANNEL_W if bank >= 1 else 0), SITE_W)
        box = [x0, core_y, round(x0 + tile_w, 4), spine_y0]
        tiles.append({"bank": bank, "row": "south", "box": box})
        top = spine_y0 - M4_PITCH
        east_x = x0 + tile_w - predictor_w - TILE_GAP
        places = [
            ("buffer", 0, x0, top - buffer_h, "MY", buffer_w),
            ("filter", 0, x0, top - buffer_h - STACK_GAP - filter_h, "MY", filter_w),
            ("waiter", 0, x0 + buffer_w - waiter_w, top - buffer_h - STACK_GAP - waiter_h, "MY", waiter_w),
            ("predictor", 0, east_x, top - predictor_h, "R0", predictor_w),
            ("predictor", 1, east_x, top - 2 * predictor_h - STACK_GAP, "R0", predictor_w),
        ]
        for use, index, x, y, orient, w in places:
            if bank == 1:
                x = x0 + (x0 + tile_w) - (x + w)
                orient = "R0" if orient == "MY" else "MY"
            add(bank, use, index, x, y, orient, box)

    # North row: bank 3 above bank 0 and laid out as it is, then the filters of banks 3 and 4 stacked
    # in one column that faces a pocket behind bank 3's predictors, then bank 4 mirrored so that its
    # channel lies over bank 1's. The line buffers of banks 1 and 4 then both face channels that meet
    # across the spine. Each line buffer stands at the spine end with its waiter queue above it at the
    # tile's outer side, facing the channel's widened top.
    x0 = core_x + STRIP_W
    box3 = [x0, spine_y1, 0.0, core_y1]
    add(3, "buffer", 0, x0, spine_y1, "MY", box3)
    add(3, "waiter", 0, x0, spine_y1 + buffer_h + STACK_GAP, "MY", box3)
    predictor_x = x0 + buffer_w + channel_w
    add(3, "predictor", 0, predictor_x, spine_y1, "R0", box3)
    add(3, "predictor", 1, predictor_x, spine_y1 + predictor_h + STACK_GAP, "R0", box3)
    filter_x = macros[-1]["x"] + predictor_w + DENSE_FILTER_POCKET
    box3[2] = round(filter_x, 4)
    add(3, "filter", 0, filter_x, spine_y1, "R0", box3)
    x4 = filter_x + filter_w
    box4 = [round(x4, 4), spine_y1, 0.0, core_y1]
    add(4, "filter", 0, filter_x, spine_y1 + filter_h + STACK_GAP, "R0", box4)
    predictor_x = x4 + TILE_GAP
    add(4, "predictor", 0, predictor_x, spine_y1, "MY", box4)
    add(4, "predictor", 1, predictor_x, spine_y1 + predictor_h + STACK_GAP, "MY", box4)
    buffer_x = macros[-1]["x"] + predictor_w + channel_w
    add(4, "buffer", 0, buffer_x, spine_y1, "R0", box4)
    add(4, "waiter", 0, buffer_x + buffer_w - waiter_w, spine_y1 + buffer_h + STACK_GAP, "R0", box4)
    box4[2] = round(macros[-2]["x"] + buffer_w, 4)
    tiles.append({"bank": 3, "row": "north", "box": box3})
    tiles.append({"bank": 4, "row": "north", "box": box4})

    # Every macro inside the core, none overlapping another or a halo
    boxes = [(m["x"], m["y"], m["x"] + m["size"][0], m["y"] + m["size"][1]) for m in macros]
    for macro, (x0, y0, x1, y1) in zip(macros, boxes):
        if x0 < core_x - 1e-6 or y0 < core_y - 1e-6 or x1 > core_x1 + 1e-6 or y1 > core_y1 + 1e-6:
            raise SystemExit(f"bank {macro['bank']} {macro['use']} leaves the core")
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a[0] < b[2] + STACK_GAP - 0.05 and b[0] < a[2] + STACK_GAP - 0.05 and \
                    a[1] < b[3] + STACK_GAP - 0.05 and b[1] < a[3] + STACK_GAP - 0.05:
                raise SystemExit(f"macro box {a} is within {STACK_GAP} um of {b}")
        for b in [tuple(m["halo"]) for m in macros]:
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                raise SystemExit(f"macro box {a} overlaps the halo {b}")

    # Slits: two macros closer than a cell row can use are closed to routing below M5, so that the
    # router neither counts nor uses tracks between them
    slits = []
    edges = [(core_x - 1, core_y, core_x, core_y1), (core_x1, core_y, core_x1 + 1, core_y1),
             (core_x, core_y - 1, core_x1, core_y), (core_x, core_y1, core_x1, core_y1 + 1)]
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:] + edges:
            x_gap = max(a[0], b[0]) - min(a[2], b[2])
            y_gap = max(a[1], b[1]) - min(a[3], b[3])
            if 0 < x_gap < DENSE_SLIT and y_gap < 0:
                slits.append([round(min(a[2], b[2]), 4), round(max(a[1], b[1]), 4),
                              round(max(a[0], b[0]), 4), round(min(a[3], b[3]), 4)])
            elif 0 < y_gap < DENSE_SLIT and x_gap < 0:
                slits.append([round(max(a[0], b[0]), 4), round(min(a[3], b[3]), 4),
                              round(min(a[2], b[2]), 4), round(max(a[1], b[1]), 4)])

    # Spine segments between a south and a north macro that face each other across it are kept free of
    # cells: a cell there reaches other logic only along the spine, whose tracks the buses need
    spine_keepouts = []
    south_tops = [b for b in boxes if abs(b[3] - (spine_y0 - M4_PITCH)) < M4_PITCH + 1e-6]
    north_bottoms = [b for b in boxes if abs(b[1] - spine_y1) < M4_PITCH + 1e-6]
    for a in south_tops:
        for b in north_bottoms:
            x0, x1 = max(a[0], b[0]), min(a[2], b[2])
            if x1 - x0 > 1.0:
                spine_keepouts.append([round(x0, 4), spine_y0, round(x1, 4), spine_y1])

    # Pocket keep-outs beside the south row's waiter queues, as in the base
    keepouts = []
    for bank in range(3):
        f = next(m for m in macros if m["bank"] == bank and m["use"] == "filter")
        w = next(m for m in macros if m["bank"] == bank and m["use"] == "waiter")
        if f["orient"] == "MY":
            x0, x1 = round(f["x"] + f["size"][0] + DENSE_HALO + POCKET_BAND, 4), w["x"]
        else:
            x0, x1 = round(w["x"] + w["size"][0], 4), round(f["x"] - DENSE_HALO - POCKET_BAND, 4)
        if x1 - x0 < 1.0:
            raise SystemExit(f"bank {bank}: the pocket leaves no room beside its band")
        keepouts.append([x0, w["y"], x1, round(w["y"] + w["size"][1], 4)])

    # The banks' beats meet around the channels of banks 1 and 4, so the collector stands at the north
    # edge above bank 4's channel and the top of its tile, under the response pins, rather than in the
    # north-east corner as in the base: from there the merged beat runs north through the channel.
    south = [t["box"] for t in tiles if t["row"] == "south"]
    predictor4 = next(m for m in macros if m["bank"] == 4 and m["use"] == "predictor")
    waiter4 = next(m for m in macros if m["bank"] == 4 and m["use"] == "waiter")
    collector_x0 = round(predictor4["x"] + predictor_w + DENSE_HALO, 4)
    collector_x1 = round(waiter4["x"] - DENSE_HALO, 4)
    die = [0.0, 0.0, round(core_w + 2 * CORE_MARGIN, 4), round(core_h + 2 * CORE_MARGIN, 4)]
    plan = {
        "banks": banks, "columns": 3, "outline": "dense",
        "cell_area": round(cell_area, 1), "macro_area": round(macro_area, 1),
        "die": die, "core": [core_x, core_y, core_x1, core_y1],
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "strip": [core_x, core_y, round(core_x + STRIP_W, 4), core_y1],
        "spine": [core_x, spine_y0, core_x1, spine_y1],
        "line_channel": [south[0][2], core_y, south[1][0], spine_y0],
        "collector": [collector_x0, round(core_y1 - COLLECTOR_BAND_H, 4), collector_x1, core_y1],
        "tile": [tile_w, south_h], "north_tile_h": north_h,
        "channel_w": channel_w, "pocket_w": pocket_w, "filter_pocket_w": DENSE_FILTER_POCKET, "halo": DENSE_HALO,
        "tiles": tiles, "macros": macros, "pocket_keepouts": keepouts + spine_keepouts, "slits": slits,
        "lin_pin_pitch": DENSE_LIN_PITCH, "rsp_pin_pitch": DENSE_LIN_PITCH,
        "collector_region": [collector_x0, round(core_y1 - COLLECTOR_BAND_H, 4), collector_x1, core_y1],
        "masters": {use: master for master, use in MACRO_USES.items()},
    }
    print(f"dense: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"die {die[2]} x {die[3]}, core {core_w} x {core_h}, utilization {plan['utilization']:.4f}")
    print(f"south tile {tile_w} x {south_h}, north tiles {north_h} tall, channel {channel_w:.2f}, "
          f"spine {spine_h}, collector {collector_x1 - collector_x0:.2f} wide")
    return plan


def write_plan(plan, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    with open(os.path.join(out_dir, "plan.tcl"), "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        out.write(f"set core_area {{{' '.join(str(round(v, 4)) for v in plan['core'])}}}\n")
        out.write(f"set bank_count {plan['banks']}\n")
        for use, master in plan["masters"].items():
            out.write(f"set macro_master({use}) {master}\n")
        # Spine from the west strip to the collector, which carries the buses between the rows and across
        # the tile columns. Run R12 capped it from the line channel only; on the R13 floorplan its west
        # part, above and below the west column's logic, held the most overflow over 13 runs (run R14).
        east = plan["spine"][2] if plan.get("outline") == "dense" else plan["collector"][0]
        through = [plan["spine"][0], plan["spine"][1], east, plan["spine"][3]]
        out.write(f"set spine_through {{{' '.join(str(round(v, 4)) for v in through)}}}\n")
        if "collector_region" in plan:
            out.write(f"set collector_region {{{' '.join(map(str, plan['collector_region']))}}}\n")
        for index, box in enumerate(plan.get("slits", [])):
            out.write(f"set slit({index}) {{{' '.join(map(str, box))}}}\n")
        for bank, box in enumerate(plan["pocket_keepouts"]):
            out.write(f"set pocket_keepout({bank}) {{{' '.join(map(str, box))}}}\n")
        for macro in plan["macros"]:
            key = f"{macro['bank']},{macro['use']},{macro['index']}"
            out.write(f"set macro_site({key}) {{{macro['x']} {macro['y']} {macro['orient']}}}\n")
            out.write(f"set macro_halo({key}) {{{' '.join(map(str, macro['halo']))}}}\n")



if __name__ == "__main__":
    main()
