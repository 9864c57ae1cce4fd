#!/usr/bin/env python3
"""Use of the upper signal layers in a routed DEF, as the basis of the global router's reserve.

For M5, M6 and M7 it counts the via landings that carry no wire of their own on the layer (a net
that only passes through it between the layers below and above), over the macros and over logic,
and gives them as a share of the layer's tracks in a gcell. For M6, the only east-west signal
layer over the macros, it counts the signal wires that cross each vertical gcell boundary in each
gcell row, against the M6 tracks of that row that the power straps leave free, and tells how many
boundaries detailed routing filled to every free track.

Usage: upper_layer_use.py --def ROUTED.def --lefs MACRO.lef ... [--gcell 0.57]
It fails when the DEF has no M5 to M7 tracks, no macro whose size a LEF gives, or no routed net.
"""
import argparse
import collections
import re
import sys

LAYERS = ('M5', 'M6', 'M7')


def fail(msg):
    print(f'upper_layer_use: {msg}', file=sys.stderr)
    sys.exit(1)


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for m in re.finditer(r'^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)', text, re.S | re.M):
            sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    return sizes


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--def', dest='deff', required=True)
    ap.add_argument('--lefs', nargs='+', required=True)
    ap.add_argument('--gcell', type=float, default=0.57, help='gcell side in um (the router prints it)')
    args = ap.parse_args()
    sizes = macro_sizes(args.lefs)
    units = None
    tracks = {}
    macros = []
    straps = []
    die = None
    net_count = 0
    land = collections.Counter()
    per_gcell = collections.Counter()
    cross = collections.Counter()
    section = None
    segs = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = []

    def flush():
        for layer, x, y in vias:
            key, pos = (y, x) if layer == 'M6' else (x, y)
            if not any(a <= pos <= b and b - a > units // 10 for a, b in segs[layer].get(key, ())):
                land[(layer, kind_of(x, y))] += 1
                per_gcell[(layer, x // G, y // G)] += 1
        segs.clear()
        vias.clear()

    def kind_of(x, y):
        return 'macro' if any(a <= x <= c and b <= y <= d for a, b, c, d in macros) else 'logic'

    with open(args.deff) as f:
        for line in f:
            if units is None:
                m = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if m:
                    units = int(m.group(1))
                    G = int(round(args.gcell * units))
                continue
            m = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if m:
                die = tuple(int(v) for v in m.groups())
            m = re.match(r'TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (M\d)', line)
            if m and m.group(5) in LAYERS:
                tracks[(m.group(5), m.group(1))] = (int(m.group(2)), int(m.group(3)), int(m.group(4)))
            m = re.search(r'^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if m and m.group(2) in sizes:
                w, h = sizes[m.group(2)]
                if m.group(5) in ('E', 'W', 'FE', 'FW'):
                    w, h = h, w
                x, y = int(m.group(3)), int(m.group(4))
                macros.append((x, y, x + int(round(w * units)), y + int(round(h * units))))
            if line.startswith('SPECIALNETS'):
                section = 'special'
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END SPECIALNETS') or line.startswith('END NETS'):
                if section == 'nets':
                    flush()
                section = None
                continue
            if section == 'special':
                m = re.search(r'(?:ROUTED|NEW) M6 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)', line)
                if m:
                    width, x1, y = int(m.group(1)), int(m.group(2)), int(m.group(3))
                    x2 = x1 if m.group(4) == '*' else int(m.group(4))
                    straps.append((min(x1, x2), max(x1, x2), y - width // 2, y + width // 2))
            elif section == 'nets':
                if line.lstrip().startswith('- '):
                    flush()
                    net_count += 1
                    continue
                m = re.search(r'(?:ROUTED|NEW) (M\d)\s+(.*)', line)
                if not m:
                    continue
                layer, rest = m.group(1), m.group(2)
                pts = []
                px = py = None
                for a, b in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', rest):
                    x = px if a == '*' else int(a)
                    y = py if b == '*' else int(b)
                    pts.append((x, y))
                    px, py = x, y
                if len(pts) >= 2 and 'RECT' not in rest:
                    (x1, y1), (x2, y2) = pts[0], pts[-1]
                    if layer in LAYERS:
                        if y1 == y2:
                            segs[layer][y1].append((min(x1, x2), max(x1, x2)))
                        elif x1 == x2:
                            segs[layer][x1].append((min(y1, y2), max(y1, y2)))
                    if layer == 'M6' and y1 == y2 and x1 != x2:
                        a, b = min(x1, x2), max(x1, x2)
                        for k in range(a // G + 1, b // G + 1):
                            if a < k * G < b:
                                cross[(k, y1 // G)] += 1
                v = re.search(r'\)\s+VIA(\d)(\d)\S*', rest)
                if v and pts:
                    for level in v.groups():
                        if 'M' + level in LAYERS:
                            vias.append(('M' + level, pts[-1][0], pts[-1][1]))
    if units is None or die is None:
        fail('no UNITS or DIEAREA in the DEF')
    if not macros:
        fail('no macro of the given LEFs is placed in the DEF')
    if net_count == 0 or not cross:
        fail('no routed signal net with M6 wires in the DEF')
    for layer in LAYERS:
        if (layer, 'X') not in tracks and (layer, 'Y') not in tracks:
            fail(f'no {layer} tracks in the DEF')
    gcells = collections.Counter()
    for gx in range(die[0] // G, die[2] // G):
        for gy in range(die[1] // G, die[3] // G):
            gcells[kind_of(gx * G + G // 2, gy * G + G // 2)] += 1
    print(f'gcell {G / units:.3f} um; gcells over macros {gcells["macro"]}, over logic {gcells["logic"]}')
    print('via landings without a wire of their own, per gcell and as a share of the tracks of a gcell:')
    for layer in LAYERS:
        _, _, step = tracks.get((layer, 'Y')) or tracks[(layer, 'X')]
        tracks_per_gcell = G / step
        for kind in ('macro', 'logic'):
            n = land[(layer, kind)]
            share = n / gcells[kind] / tracks_per_gcell if gcells[kind] else 0.0
            print(f'  {layer} over {kind:5s}: {n:7d} landings, {n / max(gcells[kind], 1):.3f} a gcell, '
                  f'{share:.2%} of {tracks_per_gcell:.1f} tracks')
        counts = sorted((c for (L, _, _), c in per_gcell.items() if L == layer), reverse=True)
        total = gcells['macro'] + gcells['logic']
        if counts:
            at = lambda share: counts[int(total * share)] if int(total * share) < len(counts) else 0
            print(f'  {layer} landings in one gcell: most {counts[0]}, at the 99.9th percentile {at(0.001)}, '
                  f'at the 99th {at(0.01)}, in {len(counts)} of {total} gcells')
    origin, count, step = tracks[('M6', 'Y')]

    def free(k, j):
        x = k * G
        n = 0
        for i in range(max(0, (j * G - origin) // step), min(count, ((j + 1) * G - origin) // step + 2)):
            y = origin + i * step
            if j * G <= y < (j + 1) * G and not any(
                    x1 <= x <= x2 and y1 - step // 2 < y < y2 + step // 2 for x1, x2, y1, y2 in straps):
                n += 1
        return n
    stats = collections.defaultdict(collections.Counter)
    for (k, j), c in cross.items():
        stats[kind_of(k * G, j * G + G // 2)][(c, free(k, j))] += 1
    print('M6 wires across vertical gcell boundaries, against the free M6 tracks of the gcell row:')
    for kind in ('macro', 'logic'):
        total = sum(stats[kind].values())
        full = sum(v for (c, f), v in stats[kind].items() if c >= f)
        most = max((c for c, f in stats[kind]), default=0)
        print(f'  over {kind:5s}: {total} boundaries with M6 wires, {full} filled to every free track, '
              f'most wires on one {most}')


if __name__ == '__main__':
    main()
