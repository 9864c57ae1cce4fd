#!/usr/bin/env python3
"""Response port buffers of the base layout, written into the ECO revision's frozen exceptions."""

import argparse
import re
import sys

BEGIN = "# begin generated: scripts/rsp_port_buffers.py from the base's 6_final.def"
END = "# end generated"


def read_def(path):
    """Pins with their nets, cell masters, and the connections of every net."""
    text = open(path).read()
    section = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        section[name] = match.group(1)
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section["COMPONENTS"], re.M):
        masters[match.group(1)] = match.group(2)
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", section["PINS"], re.M):
        pins[match.group(1)] = match.group(2)
    nets = {}
    for block in section["NETS"].split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        nets[match.group(1)] = connections
    return pins, masters, nets


def port_buffers(pins, masters, nets, prefix):
    """Buffers on each port's net, and on through single buffers up to the port's own input/output cell."""
    names = set()
    for pin, net in sorted(pins.items()):
        if not pin.startswith(prefix):
            continue
        seen_net = set()
        while net and net not in seen_net:
            seen_net.add(net)
            cells = [(inst, term) for inst, term in nets.get(net, []) if inst != "PIN"]
            buffers = [(inst, term) for inst, term in cells if masters.get(inst, "").startswith("BUF")]
            if len(cells) != 1 or len(buffers) != 1:
                break
            inst = buffers[0][0]
            names.add(inst)
            if re.match(r"(input|output)\d+$", inst):
                break
            net = next((name for name, connections in nets.items()
                        if name != net and any(c[0] == inst for c in connections)), None)
    return sorted(names, key=lambda name: (re.sub(r"\d+$", "", name), int(re.search(r"(\d+)$", name).group(1))
                                           if re.search(r"\d+$", name) else 0))


def frozen_lines(names):
    lines = [BEGIN]
    lines.append("except = [\"rsp_*\",")
    for start in range(0, len(names), 8):
        chunk = ", ".join(f"\"{name}\"" for name in names[start:start + 8])
        lines.append(f"  {chunk},")
    lines[-1] = lines[-1].rstrip(",") + "]"
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="base layout DEF")
    parser.add_argument("--toml", required=True, help="sign-off configuration of the ECO revision")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    parser.add_argument("--prefix", default="rsp_", help="port prefix")
    parser.add_argument("--list", action="store_true", help="print the buffers and change nothing")
    args = parser.parse_args()

    pins, masters, nets = read_def(args.def_file)
    names = port_buffers(pins, masters, nets, args.prefix)
    ports = sum(1 for pin in pins if pin.startswith(args.prefix))
    if not names:
        print(f"rsp_port_buffers: FAIL no {args.prefix} port buffers found in {args.def_file}")
        return 1
    if args.list:
        print("\n".join(names))
        return 0
    strays = [name for name in names if not re.match(r"(input|output|rebuffer)\d+$", name)]
    if strays:
        print(f"rsp_port_buffers: FAIL cells on response port nets not named as port or repair buffers: {strays[:5]}")
        return 1

    text = open(args.toml).read().split("\n")
    try:
        first = text.index(BEGIN)
        last = text.index(END, first)
    except ValueError:
        print(f"rsp_port_buffers: FAIL {args.toml} has no generated exception block")
        return 1
    new = text[:first] + frozen_lines(names) + text[last + 1:]
    summary = f"{len(names)} buffers on {ports} response ports"
    if args.check:
        if new != text:
            print(f"rsp_port_buffers: FAIL {args.toml} does not list the base's {summary}")
            return 1
        print(f"rsp_port_buffers: PASS {args.toml} lists the base's {summary}")
        return 0
    open(args.toml, "w").write("\n".join(new))
    print(f"rsp_port_buffers: wrote {summary} to {args.toml}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
