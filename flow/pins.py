#!/usr/bin/env python3
"""Pin order and places on each edge, from the netlist's ports and the floorplan."""
import argparse
import json
import os
import re

WEST_LAYER, WEST_PITCH = "M4", 0.48
EDGE_LAYER, EDGE_PITCH = "M5", 0.192
TRACK_OFFSET, TRACK_PITCH = 0.012, 0.048
# South pins keep this far from the sides of the predictor columns
PREDICTOR_CLEARANCE = 0.2


def read_ports(path, top):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    ports = {}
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
            found = declaration.match(line)
            if found:
                _, msb, lsb, name = found.groups()
                if msb is None:
                    ports[name] = [name]
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return ports


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="oarlock")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    die_x0, die_y0, die_x1, die_y1 = plan["die"]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    used = set()

    def take(*names):
        bits = []
        for name in names:
            if name not in ports:
                raise SystemExit(f"port {name} is not in the netlist")
            bits += ports[name]
            used.add(name)
        return bits

    # West edge, south to north: clocks and resets at the south end, then scan, control, verdict, request
    low_group = take("core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n", "scan_en", "test_mode", "scan_in", "scan_out",
                     "axi_awvalid", "axi_awready", "axi_awaddr", "axi_wvalid", "axi_wready", "axi_wdata", "axi_wstrb",
                     "axi_bvalid", "axi_bready", "axi_bresp", "axi_arvalid", "axi_arready", "axi_araddr",
                     "axi_rvalid", "axi_rready", "axi_rdata", "axi_rresp")
    spine_group = take("vrd_valid", "vrd_ready", "vrd_data", "req_valid", "req_ready", "req_data")
    west = []
    y = core_y0 + 1.0
    for name in low_group:
        west.append((name, WEST_LAYER, die_x0, on_track(y)))
        y += WEST_PITCH
    spine_middle = (plan["spine"][1] + plan["spine"][3]) / 2
    low_end = y
    y = max(y + 2.0, spine_middle - len(spine_group) * WEST_PITCH / 2)
    # On a short edge the gap after the control group closes up to one pitch
    y = max(min(y, core_y1 - len(spine_group) * WEST_PITCH), low_end + WEST_PITCH)
    if y + len(spine_group) * WEST_PITCH > core_y1:
        raise SystemExit("west edge cannot hold its pins")
    for name in spine_group:
        west.append((name, WEST_LAYER, die_x0, on_track(y)))
        y += WEST_PITCH

    # South edge, from where a row of pins at the pitch would end at the line channel's east side,
    # running east. No pin stands under a predictor column of the south row: the corridor under those
    # macros is 4.8 um tall, and pin registers squeezed into it reach the line logic over the macro on M6
    # alone (run R13). So the row steps over each predictor column and goes on east of it.
    line = take("lin_valid", "lin_credit", "lin_tx_up", "lin_rx_up", "lin_hdr", "lin_data")
    south_row = [(m["x"], m["x"] + m["size"][0]) for m in plan["macros"]
                 if m["use"] == "predictor" and m["y"] < plan["spine"][1]]

    def under_predictor(x):
        return any(x0 - PREDICTOR_CLEARANCE <= x <= x1 + PREDICTOR_CLEARANCE for x0, x1 in south_row)

    south = []
    if "lin_pin_pitch" in plan:
        # Dense outline: the row ends at the line channel's east side and runs west from there, so that
        # no line pin stands east of the predictor column beyond the channel
        pitch = plan["lin_pin_pitch"]
        x = plan["line_channel"][2] - pitch
        for name in reversed(line):
            while under_predictor(x):
                x -= pitch
            south.insert(0, (name, EDGE_LAYER, on_track(x), die_y0))
            x -= pitch
    else:
        x = plan["line_channel"][2] - len(line) * EDGE_PITCH
        for name in line:
            while under_predictor(x):
                x += EDGE_PITCH
            south.append((name, EDGE_LAYER, on_track(x), die_y0))
            x += EDGE_PITCH

    # North edge, east part, ending above the east end of the spine
    response = take("rsp_valid", "rsp_credit", "rsp_tx_up", "rsp_rx_up", "rsp_hdr", "rsp_data")
    if "rsp_pin_pitch" in plan:
        # Dense outline: centred over the collector
        pitch = plan["rsp_pin_pitch"]
        x = (plan["collector"][0] + plan["collector"][2]) / 2 - (len(response) - 1) * pitch / 2
    else:
        pitch = EDGE_PITCH
        x = core_x1 - 2.0 - len(response) * pitch
    north = []
    for name in response:
        north.append((name, EDGE_LAYER, on_track(x), die_y1))
        x += pitch

    left = sorted(set(ports) - used)
    if left:
        raise SystemExit(f"ports without an edge: {', '.join(left)}")

    for name, _, px, py in west + south + north:
        if not (die_x0 <= px <= die_x1 and die_y0 <= py <= die_y1) or not (core_x0 <= px <= core_x1 or core_y0 <= py <= core_y1):
            raise SystemExit(f"pin {name} at {px} {py} is off its edge")

    # Files are rewritten only when their content changes, so that make sees no change otherwise
    os.makedirs(args.out, exist_ok=True)
    for edge, pins in (("west", west), ("south", south), ("north", north)):
        text = f"# {edge} edge pin order, generated by flow/pins.py from the netlist and floorplan: port layer x y\n"
        text += "".join(f"{name} {layer} {px} {py}\n" for name, layer, px, py in pins)
        path = os.path.join(args.out, f"{edge}.pins")
        if os.path.exists(path) and open(path).read() == text:
            continue
        with open(path, "w") as out:
            out.write(text)
    print(f"west {len(west)}, south {len(south)}, north {len(north)} pins")


if __name__ == "__main__":
    main()
