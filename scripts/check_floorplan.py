#!/usr/bin/env python3
"""Floorplan, pin, routing-layer and scan checks on a DEF of the oarlock block."""
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

# Targets from the floorplan, clocking and scan plans
UTILIZATION = 0.62
HALO = 5.0
WEST_STRIP = 15.0
LINE_CHANNEL = 10.0
EAST_STRIP = 5.0
POCKET_NOMINAL = 16.53
LEGAL_BANKS = range(5, 10)
CHAINS = 32
SIGNAL_LAYERS = ("M2", "M7")
MACRO_USES = {"fakeram7_256x32": "filter", "fakeram_256x64": "predictor",
              "fakeregfile_128x64": "waiter", "fakeram7_64x256": "buffer"}
BANK_MACROS = {"filter": 1, "predictor": 2, "waiter": 1, "buffer": 1}
MASTER_OF = {use: master for master, use in MACRO_USES.items()}
WEST_COLUMN = ("buffer", "waiter", "filter")

# The dense derivative (the specification's section Dense derivative): 70% starting utilization on its
# own outline, 2 um halos, and the least channel, filter pocket, spine and strip that its tiles leave
DENSE = {"utilization": 0.70, "band": 0.0045, "halo": 2.0, "channel": 22.5, "south_pocket": 6.0,
         "north_pocket": 6.0, "spine": 7.5, "strip": 15.0, "line_channel": 10.0, "slit": 3.0}
# Orientation and pin side of each macro, by bank and use: south row banks 0 and 2 as the base, bank 1
# mirrored, bank 3 as bank 0 with its filter facing west, bank 4 mirrored with its filter facing west
DENSE_ORIENT = {
    0: {"buffer": "FN", "filter": "FN", "waiter": "FN", "predictor": "N"},
    1: {"buffer": "N", "filter": "N", "waiter": "N", "predictor": "FN"},
    2: {"buffer": "FN", "filter": "FN", "waiter": "FN", "predictor": "N"},
    3: {"buffer": "FN", "filter": "N", "waiter": "FN", "predictor": "N"},
    4: {"buffer": "N", "filter": "N", "waiter": "N", "predictor": "FN"},
}

# Tile height on the row grid: the west column (46.8 + 0.48 + 42) and one M4 pitch
TILE_HEIGHT = 89.37
TILE_SPARE = 1.0

# Spine and logic channel as the floorplan section states them for its bank count. Other counts
# are derived the same way in tile_figures.
STATED_FIGURES = {5: {"spine": 14.31, "channel": 29.0}}

# The logic channel and filter pocket are held to what they must hold rather than to their nominal
# widths, which come out up to 2.16 um narrower because the west column snaps to the M5 strap grid.
# The channel holds the two 5 um pin halos and 13.8 um of rows for the registers and gates at about
# 1,000 macro signal pins (0.73 um2 each at 0.60 placement density over the 89.28 um column), and the
# 22.4 um of vertical tracks for those wires lies over both. The pocket holds the filter's 5 um halo
# and 2.2 um of rows for its 75 signal pins, under 5.6 um of M5 tracks.
CHANNEL_MIN = 24.0
POCKET_MIN = 7.5

# Starting utilization is the synthesized cells and macros of the netlist over the core of the DEF.
# The core was fixed at RTL freeze and snapped to whole sites and rows, which moves the figure by well
# under half a point. A later netlist may grow by up to 1.5 points before the core has to be resized.
UTILIZATION_BELOW = 0.005
UTILIZATION_ABOVE = 0.015

# Macros snap to the site and track grids, so a strip, channel, pocket or the spine between them
# may come out a few sites short.
GRID_SLACK = 0.1

CLOCKS_AND_RESETS = ("core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n")
WEST_PREFIXES = ("req_", "vrd_", "axi_", "scan_", "test_mode") + CLOCKS_AND_RESETS

TAP_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
LATCH = re.compile(r"^(DLL|DHL)")
# Repair shares a scan flop's output with its functional loads through trees of buffers and inverters,
# 10 levels deep on the first full placement.
PATH_DEPTH = 64
PLAIN_FLOP = re.compile(r"^(DFF|SDFL)")
SCAN_FLOP = re.compile(r"^SDFH")


class InputError(Exception):
    pass


# LEF

def read_lefs(paths):
    masters = {}
    layers = []
    vias = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        with open(path) as lef:
            lines = lef.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["TYPE"]:
                        layers.append((name, inner[1]))
            elif words[0] == "SITE" and len(words) == 2:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["SIZE"]:
                        sites[name] = (float(inner[1]), float(inner[3]))
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                found = []
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        found.append(inner[1])
                vias[name] = found
            elif words[0] == "MACRO":
                name = words[1]
                master = {"class": "", "size": None, "pins": {}}
                pin = None
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if not inner:
                        continue
                    if inner[:2] == ["END", name]:
                        break
                    if inner[0] == "CLASS" and pin is None:
                        master["class"] = " ".join(inner[1:]).rstrip(" ;")
                    elif inner[0] == "SIZE":
                        master["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[0] == "PIN":
                        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                        master["pins"][inner[1]] = pin
                        layer = None
                    elif inner[0] == "END" and pin is not None and len(inner) == 2 and inner[1] in master["pins"]:
                        pin = None
                    elif pin is not None and inner[0] == "DIRECTION":
                        pin["direction"] = inner[1]
                    elif pin is not None and inner[0] == "USE":
                        pin["use"] = inner[1]
                    elif pin is not None and inner[0] == "LAYER":
                        layer = inner[1]
                    elif pin is not None and inner[0] == "RECT":
                        values = [float(v) for v in inner[1:5]]
                        pin["rects"].append((layer, values))
                if master["size"] is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                masters[name] = master
    if not masters:
        raise InputError("no cell or macro in the LEF files")
    return masters, layers, vias, sites


# DEF

def unescape(name):
    return name.replace("\\", "")


def def_statements(path):
    """Yields (section, statement words) for each statement of the sections that the checks read."""
    wanted = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS", "VIAS"}
    section = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                head = stripped.split()
                if head[0] in wanted and len(head) >= 2:
                    section = head[0]
                    words = []
                    continue
                if head[0] == "END" and len(head) >= 2:
                    continue
                yield None, head
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if words:
                    raise InputError(f"{path}: statement left open at END {section}")
                section = None
                continue
            for word in stripped.split():
                if word == ";":
                    yield section, words
                    words = []
                elif word.endswith(";") and not word.startswith("("):
                    words.append(word[:-1])
                    yield section, words
                    words = []
                else:
                    words.append(word)
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")


def read_def(paths):
    """Reads a DEF and then any fragments, whose statements replace those of the same name."""
    design = {"name": None, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "hard_blockages": [], "layer_blockages": [], "nets": {}, "vias": {}}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"DEF {path} not found")
        units = None
        for section, words in def_statements(path):
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design["name"] = words[1].rstrip(";")
                elif words[0] == "UNITS":
                    units = float(words[3])
                    if design["units"] not in (None, units):
                        raise InputError(f"{path}: units differ from the first DEF")
                    design["units"] = units
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    if len(numbers) != 4 or design["units"] is None:
                        raise InputError(f"{path}: DIEAREA is not a rectangle after UNITS")
                    design["die"] = [v / design["units"] for v in numbers]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                continue
            if design["units"] is None:
                raise InputError(f"{path}: {section} before UNITS")
            if not words or words[0] != "-":
                raise InputError(f"{path}: unparsed statement in {section}: {' '.join(words[:8])}")
            reader = {"COMPONENTS": read_component, "PINS": read_pin, "BLOCKAGES": read_blockage,
                      "NETS": read_net, "VIAS": read_via}[section]
            reader(design, words, path)
    if design["units"] is None or design["die"] is None:
        raise InputError("the DEF has no UNITS or DIEAREA")
    return design


def read_component(design, words, path):
    name, master = unescape(words[1]), words[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N", "halo": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = key
                component["x"] = float(words[index + 3]) / design["units"]
                component["y"] = float(words[index + 4]) / design["units"]
                component["orient"] = words[index + 6]
                index += 7
                continue
            if key == "HALO":
                values = [float(w) / design["units"] for w in words[index + 2:index + 6] if w != "SOFT"]
                component["halo"] = values
        index += 1
    design["components"][name] = component


def read_pin(design, words, path):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "at": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            pin["layers"].append(words[index + 1])
        elif word in ("PLACED", "FIXED", "COVER") and index + 2 < len(words) and words[index + 1] == "(":
            pin["at"] = (float(words[index + 2]) / design["units"], float(words[index + 3]) / design["units"])
        index += 1
    design["pins"][unescape(words[1])] = pin


def read_blockage(design, words, path):
    if words[1] == "LAYER":
        numbers = [float(w) / design["units"] for w in words if re.fullmatch(r"-?\d+", w)]
        for start in range(0, len(numbers) - 3, 4):
            design["layer_blockages"].append((words[2], numbers[start:start + 4]))
        return
    if words[1] != "PLACEMENT":
        return
    numbers = [float(w) / design["units"] for w in words if re.fullmatch(r"-?\d+", w)]
    hard = "SOFT" not in words and "PARTIAL" not in words
    for start in range(0, len(numbers) - 3, 4):
        design["blockages"].append(numbers[start:start + 4])
        if hard:
            design["hard_blockages"].append(numbers[start:start + 4])


def read_via(design, words, path):
    layers = []
    index = 2
    while index < len(words):
        if words[index] == "LAYERS":
            layers = words[index + 1:index + 4]
        elif words[index] in ("RECT", "POLYGON"):
            layers.append(words[index + 1])
        index += 1
    design["vias"][words[1]] = layers


def read_net(design, words, path):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{path}: net {name}: unparsed connection")
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    net = {"connections": connections, "use": "SIGNAL", "wires": set(), "vias": set()}
    layer = None
    points = 0
    routing = False
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = False
            if index + 1 < len(words):
                key = words[index + 1]
                if key == "USE":
                    net["use"] = words[index + 2]
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing = True
                    layer = words[index + 2]
                    points = 0
                    index += 3
                    continue
            index += 1
            continue
        if routing:
            if word == "NEW":
                layer = words[index + 1]
                points = 0
                index += 2
                continue
            if word == "(":
                points += 1
                if points == 2:
                    net["wires"].add(layer)
                close = words.index(")", index)
                index = close + 1
                continue
            if word == "RECT":
                net["wires"].add(layer)
                index = words.index(")", index) + 1
                continue
            if word in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL", "SHAPE"):
                index += 1 if word == "TAPER" else 2
                continue
            net["vias"].add(word)
        index += 1
    design["nets"][name] = net


# Geometry

def placed_size(master, orient):
    width, height = master["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def transform(x, y, width, height, orient):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def cell_box(component, master):
    width, height = placed_size(master, component["orient"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def pin_edges(component, master):
    """Edges of the placed macro (W, E, S, N) that carry signal pins."""
    width, height = master["size"]
    placed_w, placed_h = placed_size(master, component["orient"])
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin["rects"]:
            a = transform(x0, y0, width, height, component["orient"])
            b = transform(x1, y1, width, height, component["orient"])
            low_x, high_x = sorted((a[0], b[0]))
            low_y, high_y = sorted((a[1], b[1]))
            if low_x < 1e-3:
                edges.add("W")
            if high_x > placed_w - 1e-3:
                edges.add("E")
            if low_y < 1e-3:
                edges.add("S")
            if high_y > placed_h - 1e-3:
                edges.add("N")
    return edges


def halo_box(box, edge):
    x0, y0, x1, y1 = box
    return {"W": (x0 - HALO, y0, x0, y1), "E": (x1, y0, x1 + HALO, y1),
            "S": (x0, y0 - HALO, x1, y0), "N": (x0, y1, x1, y1 + HALO)}[edge]


# Checks

class Report:
    def __init__(self, listed=None):
        self.results = []
        self.listed = listed or {}
        self.listed_failures = 0

    def line(self, name, passed, text):
        key = "floorplan-" + name.replace(" ", "-")
        if not passed and key in self.listed:
            self.results.append(True)
            self.listed_failures += 1
            print(f"FAIL  {name:<16} {text} (listed as {key}: {self.listed[key]})")
            return
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {text}")

    def note(self, name, text):
        print(f"INFO  {name:<16} {text}")


# Listed misses: rows 'KEY reason' of a pending file whose key has no colon
def read_listed(path):
    listed = {}
    if path is None:
        return listed
    with open(path) as pending:
        for row in pending:
            words = row.split(None, 1)
            if len(words) == 2 and ":" not in words[0] and not words[0].startswith("#"):
                listed[words[0]] = words[1].strip()
    return listed


def core_area(design, sites):
    boxes = []
    scale = design["units"]
    for words in design["rows"]:
        # ROW name site x y orient DO n BY m STEP sx sy
        if words[2] not in sites:
            raise InputError(f"row {words[1]} has site {words[2]}, which no LEF defines")
        site_w, site_h = (v * scale for v in sites[words[2]])
        x, y = float(words[3]), float(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) if len(words) > 11 else site_w
        step_y = float(words[12]) if len(words) > 12 else site_h
        boxes.append((x, y, x + (count_x - 1) * step_x + site_w, y + (count_y - 1) * step_y + site_h))
    if not boxes:
        raise InputError("the DEF has no ROW")
    return [min(b[0] for b in boxes) / scale, min(b[1] for b in boxes) / scale,
            max(b[2] for b in boxes) / scale, max(b[3] for b in boxes) / scale]


# Instances of the top module in a synthesized netlist, read as the floorplan script reads them
def read_netlist(path, top):
    if not os.path.isfile(path):
        raise InputError(f"netlist {path} not found")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    masters = []
    found_top = False
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                found_top = found_top or inside
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            found = instance.match(line)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                masters.append(found.group(1))
    if not found_top:
        raise InputError(f"netlist {path} has no module {top}")
    if not masters:
        raise InputError(f"module {top} of {path} has no instances")
    return masters


def check_utilization(report, design, masters, core, netlist):
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    core_size = f"{core_w:.2f} x {core_h:.2f} um core"
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    target = f"target {100 * UTILIZATION:.0f}% ({100 * low:.2f} to {100 * high:.2f})"
    if netlist is None:
        report.line("utilization", False, "no synthesized netlist given (--netlist), so the starting "
                    f"utilization is not measured; {target}")
        return
    try:
        if design["name"] is None:
            raise InputError("the DEF has no DESIGN statement to name the top module")
        instances = read_netlist(netlist, design["name"])
    except (InputError, OSError, UnicodeDecodeError) as error:
        report.line("utilization", False, f"netlist not read: {error}; {target}")
        return
    unknown = sorted({m for m in instances if m not in masters})
    if unknown:
        report.line("utilization", False, f"netlist {netlist} has masters without a LEF: "
                    f"{', '.join(unknown[:5])}; {target}")
        return
    cells = macros = 0.0
    macro_count = 0
    for name in instances:
        master = masters[name]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
            macro_count += 1
        else:
            cells += area
    start = (cells + macros) / (core_w * core_h)
    passed = low <= start <= high
    report.line("utilization", passed,
                f"starting {100 * start:.2f}% of the {core_size}: {os.path.basename(netlist)} has "
                f"{len(instances) - macro_count} cells ({cells:.0f} um2) and {macro_count} macros "
                f"({macros:.0f} um2); {target}"
                + ("" if passed else f"; starting utilization {100 * start:.2f}% is "
                   f"{'below' if start < low else 'above'} the band"))


# Every cell of the DEF but filler and decap, with scan flops, buffers, repair and taps, for information only
def note_placed_area(report, design, masters, core):
    placed = defaultdict(float)
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            placed["macros"] += area
        elif FILL_MASTER.match(component["master"]):
            placed["fill"] += area
        elif TAP_MASTER.match(component["master"]):
            placed["taps"] += area
        else:
            placed["cells"] += area
    used = placed["cells"] + placed["taps"] + placed["macros"]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    report.note("placed area", f"{100 * used / (core_w * core_h):.2f}% of the core (cells {placed['cells']:.0f}, "
                f"taps {placed['taps']:.0f}, macros {placed['macros']:.0f} um2; filler and decap "
                f"{placed['fill']:.0f} um2 left out), no bound")


def bank_of(name):
    found = re.search(r"u_bank\W*(\d+)", name)
    return int(found.group(1)) if found else None


def tile_figures(count, core, masters, site_width):
    """Tile columns, line channel boundary, spine and logic channel for a bank count."""
    # The north-east slot stays free for the response collector, so the south row holds one bank more
    # than half. The line channel takes the boundary between south tiles nearest the banks' centre.
    columns = count // 2 + 1
    centres = [column + 0.5 for column in range(columns)] * 2
    centre = sum(centres[:count]) / count
    after = min(range(1, columns), key=lambda boundary: abs(boundary - centre))
    if count in STATED_FIGURES:
        stated = STATED_FIGURES[count]
        return columns, after, stated["spine"], stated["channel"], "specified"

    # Derived as the floorplan section does for five banks: the west strip, line channel, east strip
    # and tile columns share the core width, the tile keeps the line buffer, a predictor and 1 um
    # beside its channel, and the spine takes the core height that two rows of tiles leave.
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    sites = math.floor((core_w - WEST_STRIP - LINE_CHANNEL - EAST_STRIP) / columns / site_width + 1e-6)
    buffer_w = masters[MASTER_OF["buffer"]]["size"][0]
    predictor_w = masters[MASTER_OF["predictor"]]["size"][0]
    channel = sites * site_width - buffer_w - predictor_w - TILE_SPARE
    spine = core_h - 2 * TILE_HEIGHT
    return columns, after, spine, channel, "derived"


def check_macros(report, design, masters, core, site_width, stage):
    macros = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            report.line("macro placement", False, f"{name} is not placed")
            return None
        macros[name] = component
    banks = defaultdict(lambda: defaultdict(list))
    problems = []
    for name, component in macros.items():
        use = MACRO_USES.get(component["master"])
        bank = bank_of(name)
        if use is None or bank is None:
            problems.append(f"{name} ({component['master']}) belongs to no bank")
            continue
        box = cell_box(component, masters[component["master"]])
        banks[bank][use].append((name, component, box))
    count = len(banks)
    if count == 0:
        report.line("macro placement", False, "no bank macros in the DEF")
        return None
    if sorted(banks) != list(range(count)):
        problems.append(f"banks {sorted(banks)} are not numbered 0 to {count - 1}")
    for bank, uses in sorted(banks.items()):
        for use, wanted in BANK_MACROS.items():
            if len(uses[use]) != wanted:
                problems.append(f"bank {bank} has {len(uses[use])} {use} macros, not {wanted}")
    complete = not problems

    # The tiles of the column east of the line channel are mirrored as a whole: their predictors stand
    # on the line channel's side, and the line buffer, waiter queue and filter on the tile's east side.
    mirrored = set()
    if count in LEGAL_BANKS:
        columns, after = tile_figures(count, core, masters, site_width)[:2]
        mirrored = {bank for bank in (after, after + columns) if bank < count}

    # Orientation and pin edges
    for bank, uses in sorted(banks.items()):
        flip = bank in mirrored
        for use, entries in uses.items():
            for name, component, box in entries:
                orient = "FN" if (use in WEST_COLUMN) != flip else "N"
                if component["orient"] != orient:
                    problems.append(f"{name} is {component['orient']}, not {orient}")
                edges = pin_edges(component, masters[component["master"]])
                facing = {"E"} if (use in WEST_COLUMN) != flip else {"W"}
                if edges != facing:
                    problems.append(f"{name} has pins on {''.join(sorted(edges))}, not {''.join(facing)}")
    report.line("macro orientation", not problems,
                f"{len(macros)} macros in {count} banks; west column FN (MY), east column N (R0), and the "
                f"reverse in the mirrored banks {', '.join(map(str, sorted(mirrored))) or 'none'}, pins facing "
                f"the channel and the pocket"
                + ("" if not problems else "; " + "; ".join(problems[:6])))
    if not complete:
        report.line("macro columns", False, "not checked, since the banks are incomplete")
        report.line("macro tiles", False, "not checked, since the banks are incomplete")
        return None
    if count not in LEGAL_BANKS:
        report.line("macro columns", False, f"not checked, since {count} banks is outside the legal "
                    f"{LEGAL_BANKS[0]} to {LEGAL_BANKS[-1]}")
        report.line("macro tiles", False, f"{count} banks, legal {LEGAL_BANKS[0]} to {LEGAL_BANKS[-1]}")
        return macros
    columns, after, spine_figure, channel_figure, source = tile_figures(count, core, masters, site_width)

    # Columns inside each tile
    trouble = []
    channel_min = pocket_min = float("inf")
    tiles = {}
    for bank, uses in sorted(banks.items()):
        north = bank >= columns
        west = [box for use in WEST_COLUMN for _, _, box in uses[use]]
        east = [box for _, _, box in uses["predictor"]]
        buffer_box = uses["buffer"][0][2]
        waiter_box = uses["waiter"][0][2]
        filter_box = uses["filter"][0][2]
        if bank in mirrored:
            channel = min(buffer_box[0], waiter_box[0]) - max(b[2] for b in east)
            pocket = filter_box[0] - waiter_box[2]
        else:
            channel = min(b[0] for b in east) - max(buffer_box[2], waiter_box[2])
            pocket = waiter_box[0] - filter_box[2]
        channel_min = min(channel_min, channel)
        if channel < CHANNEL_MIN:
            trouble.append(f"bank {bank}: logic channel {channel:.2f} um is narrower than the minimum {CHANNEL_MIN:.2f}")
        pocket_min = min(pocket_min, pocket)
        if pocket < POCKET_MIN:
            trouble.append(f"bank {bank}: filter pocket {pocket:.2f} um is narrower than the minimum {POCKET_MIN:.2f}")
        if north and buffer_box[1] > min(b[1] for b in west) + 1e-3:
            trouble.append(f"bank {bank}: line buffer is not at the spine end (south edge of a north tile)")
        if not north and buffer_box[3] < max(b[3] for b in west) - 1e-3:
            trouble.append(f"bank {bank}: line buffer is not at the spine end (north edge of a south tile)")
        boxes = west + east
        tiles[bank] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes))
    report.line("macro columns", not trouble,
                f"logic channel {channel_min:.2f} um at the narrowest (minimum {CHANNEL_MIN:.2f}, {source} nominal "
                f"{channel_figure:.2f}), filter pocket {pocket_min:.2f} um (minimum {POCKET_MIN:.2f}, nominal "
                f"{POCKET_NOMINAL:.2f}), line buffers at the spine end"
                + ("" if not trouble else "; " + "; ".join(trouble[:6])))

    # Tiles: the south row first, then the north row above it, each in bank order from the west
    trouble = []
    south = list(range(columns))
    north = list(range(columns, count))
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            if tiles[left][2] > tiles[right][0] + 1e-3:
                trouble.append(f"bank {left} is not west of bank {right}")
    for bank in north:
        below = tiles[bank - columns]
        if not below[0] <= (tiles[bank][0] + tiles[bank][2]) / 2 <= below[2]:
            trouble.append(f"bank {bank} is not above bank {bank - columns}")

    # The spine is the band between the rows, measured across the whole core width
    south_top = max(tiles[b][3] for b in south)
    north_bottom = min(tiles[b][1] for b in north)
    spine = north_bottom - south_top
    if spine < spine_figure - GRID_SLACK:
        trouble.append(f"spine {spine:.2f} um is narrower than {spine_figure:.2f}")
    band = (core[0], south_top, core[2], north_bottom)
    cuts = [b for b in design["hard_blockages"] if spine > 0 and overlap(b, band)]
    if cuts:
        trouble.append(f"{len(cuts)} placement blockages cut the spine, the first at "
                       f"({cuts[0][0]:.2f}, {cuts[0][1]:.2f})")

    strip = min(t[0] for t in tiles.values()) - core[0]
    if strip < WEST_STRIP - GRID_SLACK:
        trouble.append(f"west strip {strip:.2f} um is narrower than {WEST_STRIP:.0f}")
    east_strip = core[2] - max(t[2] for t in tiles.values())
    if east_strip < EAST_STRIP - GRID_SLACK:
        trouble.append(f"east strip {east_strip:.2f} um is narrower than {EAST_STRIP:.0f}")
    line = tiles[after][0] - tiles[after - 1][2]
    if line < LINE_CHANNEL - GRID_SLACK:
        trouble.append(f"line channel {line:.2f} um between banks {after - 1} and {after} is narrower than "
                       f"{LINE_CHANNEL:.0f}")
    outside = [b for b, t in tiles.items() if not covers(core, t)]
    if outside:
        trouble.append(f"banks {outside} leave the core")
    report.line("macro tiles", not trouble,
                f"{count} banks, {len(south)} in the south row and {len(north)} in the north row; spine y "
                f"{south_top:.2f} to {north_bottom:.2f} across the core, {spine:.2f} um ({source} "
                f"{spine_figure:.2f}); west strip {strip:.2f} um, east strip {east_strip:.2f} um, line channel "
                f"{line:.2f} um between banks {after - 1} and {after}"
                + ("" if not trouble else "; " + "; ".join(trouble[:6])))
    return macros


def check_macros_dense(report, design, masters, core):
    """Macro orientation, channels, pockets, spine, strip and slits of the dense derivative."""
    macros = {}
    banks = defaultdict(lambda: defaultdict(list))
    problems = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            report.line("macro placement", False, f"{name} is not placed")
            return None
        macros[name] = component
        use, bank = MACRO_USES.get(component["master"]), bank_of(name)
        if use is None or bank not in DENSE_ORIENT:
            problems.append(f"{name} belongs to no bank of the dense plan")
            continue
        banks[bank][use].append((name, component, cell_box(component, master)))
    for bank in DENSE_ORIENT:
        for use, wanted in BANK_MACROS.items():
            if len(banks[bank][use]) != wanted:
                problems.append(f"bank {bank} has {len(banks[bank][use])} {use} macros, not {wanted}")
    if problems:
        report.line("macro orientation", False, "; ".join(problems[:6]))
        report.line("macro columns", False, "not checked, since the banks are incomplete")
        report.line("macro tiles", False, "not checked, since the banks are incomplete")
        return None
    for bank, uses in sorted(banks.items()):
        for use, entries in uses.items():
            for name, component, box in entries:
                orient = DENSE_ORIENT[bank][use]
                if component["orient"] != orient:
                    problems.append(f"{name} is {component['orient']}, not {orient}")
                facing = {"E"} if orient == "FN" else {"W"}
                edges = pin_edges(component, masters[component["master"]])
                if edges != facing:
                    problems.append(f"{name} has pins on {''.join(sorted(edges))}, not {''.join(facing)}")
    report.line("macro orientation", not problems,
                f"{len(macros)} macros in 5 banks as the dense plan orients them, pins facing the channels "
                "and pockets" + ("" if not problems else "; " + "; ".join(problems[:6])))

    # Channels between each bank's line buffer and predictors, and the filter pockets
    trouble = []
    box = lambda bank, use, index=0: banks[bank][use][index][2]
    channels = {}
    for bank in DENSE_ORIENT:
        buffer, waiter = box(bank, "buffer"), box(bank, "waiter")
        predictors = [b for _, _, b in banks[bank]["predictor"]]
        if DENSE_ORIENT[bank]["buffer"] == "FN":
            channels[bank] = min(b[0] for b in predictors) - max(buffer[2], waiter[2] if bank < 3 else buffer[2])
        else:
            channels[bank] = min(buffer[0], waiter[0] if bank < 3 else buffer[0]) - max(b[2] for b in predictors)
        if channels[bank] < DENSE["channel"]:
            trouble.append(f"bank {bank}: logic channel {channels[bank]:.2f} um is under {DENSE['channel']}")
    pockets = {}
    for bank in (0, 1, 2):
        filter_box, waiter = box(bank, "filter"), box(bank, "waiter")
        pockets[bank] = waiter[0] - filter_box[2] if bank != 1 else filter_box[0] - waiter[2]
        if pockets[bank] < DENSE["south_pocket"]:
            trouble.append(f"bank {bank}: filter pocket {pockets[bank]:.2f} um is under {DENSE['south_pocket']}")
    filters = [box(3, "filter"), box(4, "filter")]
    behind = max(b[2] for _, _, b in banks[3]["predictor"])
    pockets["north"] = min(f[0] for f in filters) - behind
    if pockets["north"] < DENSE["north_pocket"]:
        trouble.append(f"north filter pocket {pockets['north']:.2f} um is under {DENSE['north_pocket']}")
    report.line("macro columns", not trouble,
                f"logic channels {min(channels.values()):.2f} to {max(channels.values()):.2f} um (least "
                f"{DENSE['channel']}), south filter pockets {min(pockets[b] for b in (0, 1, 2)):.2f} um (least "
                f"{DENSE['south_pocket']}), north filter pocket {pockets['north']:.2f} um (least {DENSE['north_pocket']})"
                + ("" if not trouble else "; " + "; ".join(trouble[:6])))

    # Rows, spine, strip, line channel, and every slit closed
    trouble = []
    south = [b for bank in (0, 1, 2) for uses in [banks[bank]] for entries in uses.values() for _, _, b in entries]
    north = [b for bank in (3, 4) for uses in [banks[bank]] for entries in uses.values() for _, _, b in entries]
    south_top, north_bottom = max(b[3] for b in south), min(b[1] for b in north)
    spine = north_bottom - south_top
    if spine < DENSE["spine"]:
        trouble.append(f"spine {spine:.2f} um is under {DENSE['spine']}")
    strip = min(b[0] for b in south + north) - core[0]
    if strip < DENSE["strip"] - GRID_SLACK:
        trouble.append(f"west strip {strip:.2f} um is narrower than {DENSE['strip']}")
    line = min(b[0] for _, _, b in banks[1]["predictor"]) - max(b[2] for _, _, b in banks[0]["predictor"])
    if line < DENSE["line_channel"]:
        trouble.append(f"line channel {line:.2f} um is narrower than {DENSE['line_channel']}")
    boxes = [b for b in south + north]
    edges = [(core[0] - 1, core[1], core[0], core[3]), (core[2], core[1], core[2] + 1, core[3]),
             (core[0], core[1] - 1, core[2], core[1]), (core[0], core[3], core[2], core[3] + 1)]
    slits = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:] + edges:
            x_gap = max(a[0], b[0]) - min(a[2], b[2])
            y_gap = max(a[1], b[1]) - min(a[3], b[3])
            if 1e-3 < x_gap < DENSE["slit"] and y_gap < 0:
                slits.append((min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3])))
            elif 1e-3 < y_gap < DENSE["slit"] and x_gap < 0:
                slits.append((max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1])))
    open_slits = []
    for slit in slits:
        placed = any(covers(blockage, slit) for blockage in design["hard_blockages"])
        along = slit[2] - slit[0] > slit[3] - slit[1]
        inner = (slit[0] + 0.2, slit[1], slit[2] - 0.2, slit[3]) if along else (slit[0], slit[1] + 0.2, slit[2], slit[3] - 0.2)
        routed = all(any(layer == wanted and covers(rect, inner) for layer, rect in design["layer_blockages"])
                     for wanted in ("M2", "M3", "M4"))
        if not (placed and routed):
            open_slits.append(f"({slit[0]:.2f}, {slit[1]:.2f}) {'no cell blockage' if not placed else 'open to routing'}")
    if open_slits:
        trouble.append(f"{len(open_slits)} of {len(slits)} slits under {DENSE['slit']} um are not closed: " + ", ".join(open_slits[:3]))
    outside = [b for b in boxes if not covers(core, b)]
    if outside:
        trouble.append(f"{len(outside)} macros leave the core")
    report.line("macro tiles", not trouble,
                f"3 banks in the south row and 2 in the north row; spine y {south_top:.2f} to {north_bottom:.2f}, "
                f"{spine:.2f} um (least {DENSE['spine']}); west strip {strip:.2f} um, line channel {line:.2f} um; "
                f"{len(slits)} slits under {DENSE['slit']} um between macros or at the core's edge, closed to cells "
                "and to M2 to M4" + ("" if not trouble else "; " + "; ".join(trouble[:6])))
    return macros


def check_halos(report, design, masters, macros, stage):
    halos = []
    for name, component in macros.items():
        master = masters[component["master"]]
        box = cell_box(component, master)
        for edge in sorted(pin_edges(component, master)):
            halos.append((name, halo_box(box, edge)))

    # The flow's keep-outs: a placement blockage or a component halo over each pin edge
    missing = []
    for name, halo in halos:
        component = macros[name]
        if component["halo"] is not None and min(component["halo"]) >= HALO - 1e-3:
            continue
        if not any(covers(blockage, halo) for blockage in design["blockages"]):
            missing.append(name)
    report.line("halo settings", not missing,
                f"{len(halos) - len(missing)} of {len(halos)} pin edges have a {HALO:.0f} um keep-out"
                + ("" if not missing else f"; none at {', '.join(missing[:4])}"))

    # Row-end taps stand 1 um from a macro, inside its halo, because the kit needs a tap at each row end;
    # they carry no signal and are only counted. The halo is kept for the buffers that repair puts on the
    # macro's own pins, so a cell on a net of that macro is counted too; any other cell fails.
    nets_of = defaultdict(set)
    for net_name, net in design["nets"].items():
        for instance, _ in net["connections"]:
            nets_of[instance].add(net_name)
    grid = defaultdict(list)
    for index, (name, halo) in enumerate(halos):
        for gx in range(int(halo[0] // 20), int(halo[2] // 20) + 1):
            for gy in range(int(halo[1] // 20), int(halo[3] // 20) + 1):
                grid[gx, gy].append(index)
    inside = []
    taps = 0
    pin_buffers = 0
    placed = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        placed += 1
        box = cell_box(component, master)
        hits = set()
        for gx in range(int(box[0] // 20), int(box[2] // 20) + 1):
            for gy in range(int(box[1] // 20), int(box[3] // 20) + 1):
                hits.update(grid.get((gx, gy), ()))
        for index in hits:
            macro, halo = halos[index]
            if not overlap(box, halo):
                continue
            if TAP_MASTER.match(component["master"]):
                taps += 1
            elif nets_of[name] & nets_of[macro]:
                pin_buffers += 1
            else:
                inside.append(f"{name} at ({component['x']:.2f}, {component['y']:.2f}) in the halo of {macro}")
    if placed == 0:
        report.line("halo cells", stage == "floorplan", "no standard cell is placed yet")
        return
    report.line("halo cells", not inside,
                f"{len(inside)} standard cells inside {len(halos)} halos ({taps} row-end taps and "
                f"{pin_buffers} cells on the macros' own pins counted apart)"
                + ("" if not inside else "; " + "; ".join(inside[:3])))


def pin_edge(pin, die):
    x, y = pin["at"]
    gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= 1.0 else None


def check_pins(report, design, revision):
    die = design["die"]
    problems = []
    west = []
    counts = defaultdict(int)
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        if pin["at"] is None:
            problems.append(f"{name} is not placed")
            continue
        edge = pin_edge(pin, die)
        counts[edge] += 1
        if name.startswith(WEST_PREFIXES):
            wanted = "W"
        elif name.startswith("lin_"):
            wanted = "S"
        elif name.startswith("rsp_") and revision == "eco":
            wanted = "E"
        elif name.startswith("rsp_"):
            wanted = "N"
            if pin["at"][0] < (die[0] + die[2]) / 2:
                problems.append(f"{name} is on the west half of the north edge")
        else:
            problems.append(f"{name} has no side in the plan")
            continue
        if edge != wanted:
            problems.append(f"{name} is on edge {edge}, not {wanted}")
        if edge == "W":
            west.append((pin["at"][1], name))
    west.sort()
    lowest = {name for _, name in west[:len(CLOCKS_AND_RESETS)]}
    if lowest != set(CLOCKS_AND_RESETS):
        problems.append(f"the lowest west pins are {', '.join(sorted(lowest))}, not the clocks and resets")
    height = max((y for y, name in west if name in CLOCKS_AND_RESETS), default=float("nan")) - die[1]
    if not signals:
        problems.append("the DEF has no pins")
    report.line("pin sides", not problems,
                f"{len(signals)} signal pins: west {counts['W']}, south {counts['S']}, north {counts['N']}, "
                f"east {counts['E']}; clocks and resets lowest on the west edge, up to {height:.2f} um from the corner"
                + ("" if not problems else "; " + "; ".join(problems[:6])))


def flow_layer_settings(flow_dir):
    found = []
    files = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")) + glob.glob(os.path.join(flow_dir, "*.mk")))
    for path in files:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                code = line.split("#", 1)[0]
                for match in re.finditer(r"-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", code):
                    found.append((path, number, match.group(1), match.group(2)))
                for match in re.finditer(r"\b(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\w+)", code):
                    low = match.group(2) if match.group(1) == "MIN" else None
                    high = match.group(2) if match.group(1) == "MAX" else None
                    found.append((path, number, low, high))
                for match in re.finditer(r"-(bottom|top)_routing_layer\s+(\w+)", code):
                    low = match.group(2) if match.group(1) == "bottom" else None
                    high = match.group(2) if match.group(1) == "top" else None
                    found.append((path, number, low, high))
    return found


def check_layers(report, design, layers, lef_vias, flow_dir, stage):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    if SIGNAL_LAYERS[0] not in routing or SIGNAL_LAYERS[1] not in routing:
        raise InputError("the technology LEF lacks the signal layers")
    rank = {name: index for index, name in enumerate(routing)}
    low, high = rank[SIGNAL_LAYERS[0]], rank[SIGNAL_LAYERS[1]]

    # Flow settings
    settings = flow_layer_settings(flow_dir) if os.path.isdir(flow_dir) else None
    if settings is None:
        report.line("layer settings", False, f"flow folder {flow_dir} not found")
    elif not settings:
        report.line("layer settings", False, f"nothing in {flow_dir} sets the signal routing layers")
    else:
        wrong = [f"{os.path.basename(p)}:{n} {a or ''}-{b or ''}" for p, n, a, b in settings
                 if (a is not None and a != SIGNAL_LAYERS[0]) or (b is not None and b != SIGNAL_LAYERS[1])]
        report.line("layer settings", not wrong,
                    f"{len(settings)} settings in {flow_dir}, signals on {'-'.join(SIGNAL_LAYERS)}"
                    + ("" if not wrong else "; other layers at " + ", ".join(wrong[:4])))

    # Pins
    signals = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    wrong_pins = [name for name in signals
                  if any(layer not in rank or not low <= rank[layer] <= high for layer in design["pins"][name]["layers"])]
    report.line("pin layers", not wrong_pins,
                f"{len(signals) - len(wrong_pins)} of {len(signals)} signal pins on {'-'.join(SIGNAL_LAYERS)}"
                + ("" if not wrong_pins else "; not " + ", ".join(wrong_pins[:4])))
    if stage != "routed":
        return

    # Wires of every net but the supplies; a via down to M1 only reaches a cell's pin
    via_layers = dict(lef_vias)
    via_layers.update(design["vias"])
    wired = 0
    wrong = []
    unknown = set()
    for name, net in design["nets"].items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        if net["wires"]:
            wired += 1
        bad = [layer for layer in net["wires"] if layer not in rank or not low <= rank[layer] <= high]
        for via in net["vias"]:
            if via not in via_layers:
                unknown.add(via)
                continue
            metals = [layer for layer in via_layers[via] if layer in rank]
            if any(rank[m] > high for m in metals) or all(rank[m] < low for m in metals):
                bad.append(via)
        if bad:
            wrong.append(f"{name} ({', '.join(sorted(bad))})")
    if unknown:
        raise InputError(f"vias without a definition: {', '.join(sorted(unknown)[:5])}")
    if wired == 0:
        report.line("wire layers", False, "the DEF has no routed wire")
        return
    report.line("wire layers", not wrong,
                f"{wired} routed nets, {len(wrong)} with wires outside {'-'.join(SIGNAL_LAYERS)}"
                + ("" if not wrong else "; " + "; ".join(wrong[:4])))


def pin_direction(masters, master, pin):
    entry = masters[master]["pins"].get(pin)
    if entry is None:
        raise InputError(f"pin {pin} is not in the LEF of {master}")
    return entry["direction"]


def check_chains(report, design, masters, stage):
    components = design["components"]
    sinks = {}
    driver = {}
    net_of = defaultdict(dict)
    for name, net in design["nets"].items():
        loads = []
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port = design["pins"].get(pin)
                direction = port["direction"] if port else None
                if direction == "OUTPUT":
                    loads.append(("PIN", pin))
                else:
                    driver[name] = ("PIN", pin)
                continue
            if instance not in components:
                raise InputError(f"net {name} names an unknown instance {instance}")
            net_of[instance][pin] = name
            if pin_direction(masters, components[instance]["master"], pin) == "OUTPUT":
                driver[name] = (instance, pin)
            else:
                loads.append((instance, pin))
        sinks[name] = loads

    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain = sorted(n for n, c in components.items() if PLAIN_FLOP.match(c["master"]))
    port_net = {}
    for index in range(CHAINS):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in design["pins"]:
                raise InputError(f"port {port} is not in the DEF")
            port_net[port] = design["pins"][port]["net"]

    stitched = any(pin == "SI" for name in scan_flops for pin, net in net_of[name].items())
    if not stitched:
        text = f"chains are not stitched yet ({len(scan_flops)} scan flops, {len(plain)} plain flops)"
        if stage == "floorplan":
            report.note("scan chains", text)
        else:
            report.line("scan chains", False, text)
        return

    def clock_root(instance):
        seen = 0
        net = net_of[instance].get("CLK")
        while net is not None and seen < 64:
            seen += 1
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = net_of[source[0]]
            if "CLK" in pins:
                net = pins["CLK"]
            else:
                inputs = [p for p in pins if pin_direction(masters, components[source[0]]["master"], p) == "INPUT"]
                net = pins[inputs[0]] if len(inputs) == 1 else None
        return None

    def next_stage(net, end_port):
        """Scan flop (or the end port) that the shift path from net reaches, with the inversions on the way."""
        frontier = [(net, 0, [])]
        found = []
        visited = set()
        while frontier:
            current, inversions, through = frontier.pop()
            if current in visited or len(through) > PATH_DEPTH:
                continue
            visited.add(current)
            for instance, pin in sinks.get(current, ()):
                if instance == "PIN":
                    if pin == end_port:
                        found.append(("PIN", inversions, through))
                    continue
                master = components[instance]["master"]
                if instance in scan_flops and pin == "SI":
                    found.append((instance, inversions, through))
                elif PASS_THROUGH.match(master) and pin == "A" or LATCH.match(master) and pin == "D":
                    out = "Y" if PASS_THROUGH.match(master) else "Q"
                    if out in net_of[instance]:
                        step = 1 if master.startswith("INV") else 0
                        frontier.append((net_of[instance][out], inversions + step, through + [instance]))
        return found

    problems = []
    on_chain = {}
    lengths = []
    parities = []
    lockups = 0
    crossings = 0
    for index in range(CHAINS):
        end_port = f"scan_out[{index}]"
        net = port_net[f"scan_in[{index}]"]
        inversions = 0
        length = 0
        last_root = None
        last_flop = None
        while True:
            found = next_stage(net, end_port)
            flops = [f for f in found if f[0] != "PIN"]
            if len(flops) > 1:
                problems.append(f"chain {index} forks after {last_flop or 'scan_in'} "
                                f"to {', '.join(f[0] for f in flops[:3])}")
                break
            if not flops:
                ends = [f for f in found if f[0] == "PIN"]
                if not ends:
                    problems.append(f"chain {index} breaks after {last_flop or 'scan_in'} ({length} flops)")
                else:
                    inversions += ends[0][1]
                break
            flop, steps, through = flops[0]
            if flop in on_chain:
                problems.append(f"chain {index} reaches {flop} of chain {on_chain[flop]} again")
                break
            on_chain[flop] = index
            root = clock_root(flop)
            latches = [cell for cell in through if LATCH.match(components[cell]["master"])]
            lockups += len(latches)
            if last_root is not None and root != last_root:
                crossings += 1
                if not latches:
                    problems.append(f"chain {index} goes from {last_root} to {root} at {flop} without a lockup latch")
            inversions += steps + (1 if "QN" in masters[components[flop]["master"]]["pins"] else 0)
            length += 1
            last_root = root
            last_flop = flop
            net = net_of[flop].get("QN") or net_of[flop].get("Q")
            if net is None:
                problems.append(f"chain {index} ends at {flop}, whose output is open")
                break
        lengths.append(length)
        parities.append(inversions % 2)
    missed = len(scan_flops) - len(on_chain)
    if missed:
        problems.append(f"{missed} scan flops on no chain")
    if plain:
        problems.append(f"{len(plain)} flops without scan ({', '.join(plain[:3])})")
    inverting = sum(parities)
    report.line("scan chains", not problems,
                f"{CHAINS} chains over {len(on_chain)} of {len(scan_flops)} scan flops, {min(lengths)} to "
                f"{max(lengths)} long, {inverting} with an odd count of inversions; {crossings} clock changes, {lockups} lockup latches"
                + ("" if not problems else "; " + "; ".join(problems[:4])))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks on a DEF")
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="a DEF; a second one is a fragment whose statements replace the first's")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed", "routed"), default="placed")
    parser.add_argument("--revision", choices=("base", "eco", "dense"), default="base",
                        help="the base has the response pins on the north edge, the ECO revision on the east edge; "
                             "the dense derivative has the base's pins on its own outline and tiles")
    parser.add_argument("--netlist", help="the synthesized Verilog netlist, for the starting utilization")
    parser.add_argument("--pending", help="a pending file whose rows floorplan-CHECK let that check's failure stand as listed")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"),
                        help="folder of the flow's scripts and settings")
    args = parser.parse_args()

    report = Report(read_listed(args.pending))
    try:
        masters, layers, vias, sites = read_lefs(args.lef)
        design = read_def(args.def_files)
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
        if unknown:
            raise InputError(f"masters without a LEF: {', '.join(unknown[:5])}")
        unplaced = [n for n, c in design["components"].items() if c["x"] is None]
        if args.stage != "floorplan" and unplaced:
            report.line("placement", False, f"{len(unplaced)} instances are not placed ({unplaced[0]})")
        core = core_area(design, sites)
        site_width = sites[design["rows"][0][2]][0]
        print(f"INFO  {'design':<16} {' + '.join(os.path.basename(p) for p in args.def_files)} at stage {args.stage}: "
              f"{len(design['components'])} instances, {len(design['nets'])} nets, die "
              f"{design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um")
        global HALO, UTILIZATION, UTILIZATION_BELOW, UTILIZATION_ABOVE
        if args.revision == "dense":
            HALO, UTILIZATION = DENSE["halo"], DENSE["utilization"]
            UTILIZATION_BELOW = UTILIZATION_ABOVE = DENSE["band"]
        check_pins(report, design, args.revision)
        if args.revision == "dense":
            macros = check_macros_dense(report, design, masters, core)
        else:
            macros = check_macros(report, design, masters, core, site_width, args.stage)
        if macros is not None:
            check_halos(report, design, masters, macros, args.stage)
        else:
            report.line("halo cells", False, "not checked, since the macros are misplaced")
        check_chains(report, design, masters, args.stage)
        check_utilization(report, design, masters, core, args.netlist)
        note_placed_area(report, design, masters, core)
        check_layers(report, design, layers, vias, os.path.normpath(args.flow), args.stage)
    except InputError as error:
        report.line("input", False, str(error))
    except (ValueError, IndexError, KeyError) as error:
        report.line("input", False, f"unparsed input: {type(error).__name__} {error}")

    failed = report.results.count(False)
    listed = report.listed_failures
    print(f"check_floorplan: {len(report.results) - failed - listed} passed, {failed} failed, {listed} failed as listed")
    return 1 if failed or not report.results else 0


if __name__ == "__main__":
    sys.exit(main())
