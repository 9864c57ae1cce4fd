#!/usr/bin/env python3
"""East edge pin order of the ECO revision, from where the base layout placed the response pin registers."""
import argparse
import gzip
import os
import re
import statistics

PORTS = ("rsp_valid", "rsp_credit", "rsp_tx_up", "rsp_rx_up", "rsp_hdr", "rsp_data")
EAST_LAYER, EAST_PITCH = "M4", 0.192
TRACK_OFFSET, TRACK_PITCH = 0.012, 0.048
# Cells that pass a value straight through: the port buffers and the repair buffers and inverters behind them
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 4)


def read_lef_pins(paths):
    """Signal pins of each cell: {master: {pin: (direction, use)}}."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    masters[master][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    masters[master][pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    masters[master][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """Die, rows, components and the nets' connections of a DEF."""
    die = None
    rows = []
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", text)]
                    die = (values[0], values[1], values[2], values[3])
                elif text.startswith("ROW "):
                    words = text.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step))
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "components":
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if found:
                    components[words[1]] = (words[2], int(found.group(1)), int(found.group(2)))
            else:
                pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]).split(" + ")[0])
                nets[words[1]] = pins
    row_y = sorted({y for _, y, _ in rows})
    core = (min(x for x, _, _ in rows), row_y[0], max(end for _, _, end in rows), row_y[-1] + (row_y[1] - row_y[0]))
    scale = 1.0 / units
    return ([v * scale for v in die], [v * scale for v in core],
            {name: (master, x * scale, y * scale) for name, (master, x, y) in components.items()}, nets)


def port_bits(nets):
    bits = []
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" and re.sub(r"\[\d+\]$", "", pin) in PORTS:
                bits.append(pin)
    return bits


def bit_key(name):
    found = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
    return PORTS.index(found.group(1)), int(found.group(2) or 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef_pins(args.lefs)
    die, core, components, nets = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = die
    core_x0, core_y0, core_x1, core_y1 = core

    # Nets by instance pin, and the driver and loads of each net
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def direction(instance, pin):
        return masters[components[instance][0]][pin][0]

    def is_register(instance):
        return any(use == "CLOCK" for _, use in masters[components[instance][0]].values())

    def driver(net):
        for instance, pin in nets[net]:
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                return instance
        return None

    def inputs(instance):
        master = components[instance][0]
        return [(instance, pin) for pin, (way, use) in masters[master].items() if way == "INPUT" and use == "SIGNAL"]

    def outputs(instance):
        master = components[instance][0]
        return [(instance, pin) for pin, (way, use) in masters[master].items() if way == "OUTPUT"]

    # An output bit goes back from its port through the buffers to its register, or to the tie cell of a
    # constant bit. An input bit goes forward through the buffers to the registers that take it.
    def source_of(bit):
        instance = driver(net_of[("PIN", bit)])
        while instance and PASS_THROUGH.match(components[instance][0]):
            (pin,) = inputs(instance)
            instance = driver(net_of[pin])
        if instance is None or not (is_register(instance) or components[instance][0].startswith("TIE")):
            raise SystemExit(f"output {bit} leads to no register or tie cell")
        return [instance]

    def takers_of(bit):
        found = []
        front = [net_of[("PIN", bit)]]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                if is_register(instance):
                    found.append(instance)
                elif PASS_THROUGH.match(components[instance][0]):
                    front += [net_of[out] for out in outputs(instance) if out in net_of]
        if not found:
            raise SystemExit(f"input {bit} reaches no register")
        return found

    places = []
    for bit in port_bits(nets):
        port = nets[net_of[("PIN", bit)]]
        is_input = any(inst != "PIN" and direction(inst, pin) == "INPUT" for inst, pin in port)
        cells = takers_of(bit) if is_input else source_of(bit)
        y = statistics.mean(components[cell][2] for cell in cells)
        x = statistics.mean(components[cell][1] for cell in cells)
        places.append((y, x, bit_key(bit), bit))
    if len(places) != 324:
        raise SystemExit(f"found {len(places)} response pins, expected 324")

    # Pins go south to north in the order of their registers' places, as one block at the
    # tightest pitch of the base edges, centred on the registers and kept inside the core.
    places.sort()
    length = (len(places) - 1) * EAST_PITCH
    centre = statistics.mean(y for y, _, _, _ in places)
    start = min(max(centre - length / 2, core_y0 + 1.0), core_y1 - 1.0 - length)
    east = [(bit, on_track(start + index * EAST_PITCH)) for index, (_, _, _, bit) in enumerate(places)]
    if east[0][1] < core_y0 or east[-1][1] > core_y1:
        raise SystemExit("east edge cannot hold the response pins")

    text = "# east edge pin order, generated by eco/pins.py from the base layout's placement: port layer x y\n"
    text += "".join(f"{bit} {EAST_LAYER} {round(die_x1, 4)} {y}\n" for bit, y in east)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    if not (os.path.exists(args.out) and open(args.out).read() == text):
        with open(args.out, "w") as out:
            out.write(text)
    print(f"east {len(east)} pins, {east[0][1]} to {east[-1][1]} um")


if __name__ == "__main__":
    main()
