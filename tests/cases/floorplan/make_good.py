#!/usr/bin/env python3
"""Writes good.def, a small placed and partly routed oarlock floorplan that passes every check."""
import os

SCALE = 1000
DIE = (297810, 214110)
CORE = (2160, 2160, 295650, 211950)
ROW_HEIGHT = 270
MACROS = {"buffer": "fakeram7_64x256", "waiter": "fakeregfile_128x64", "filter": "fakeram7_256x32",
          "pred0": "fakeram_256x64", "pred1": "fakeram_256x64"}
# Tile origins and the macro places inside a south tile (north tiles mirror them about the spine)
COLUMNS_X = (17118, 82944, 158760, 224586)
SOUTH_PLACES = {"buffer": (0, 44976), "waiter": (24840, 11376), "filter": (0, 2976),
                "pred0": (49086, 49776), "pred1": (49086, 7776)}
NORTH_PLACES = {"buffer": (0, 122304), "waiter": (24840, 169104), "filter": (0, 169104),
                "pred0": (49086, 122304), "pred1": (49086, 164304)}
SIZES = {"buffer": (33250, 46800), "waiter": (8360, 33600), "filter": (8360, 42000),
         "pred0": (16720, 42000), "pred1": (16720, 42000)}
HALO = 5000


def main():
    lines = ["# written by tests/cases/floorplan/make_good.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN oarlock ;", f"UNITS DISTANCE MICRONS {SCALE} ;",
             f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    sites = (CORE[2] - CORE[0]) // 54
    rows = (CORE[3] - CORE[1]) // ROW_HEIGHT
    lines.append(f"ROW ROW_0 asap7sc7p5t {CORE[0]} {CORE[1]} FS DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"ROW ROW_{rows - 1} asap7sc7p5t {CORE[0]} {CORE[1] + (rows - 1) * ROW_HEIGHT} N "
                 f"DO {sites} BY 1 STEP 54 0 ;")

    # Macros, flops and two area cells that stand for the logic
    components = []
    blockages = []
    for bank in range(8):
        north = bank >= 4
        x0 = COLUMNS_X[bank % 4]
        for use, master in MACROS.items():
            dx, y = (NORTH_PLACES if north else SOUTH_PLACES)[use]
            x = x0 + dx
            orient = "N" if use.startswith("pred") else "FN"
            components.append(f"- u_bank\\[{bank}\\].u_tile.u_{use}.u_macro {master} + FIXED ( {x} {y} ) {orient} ;")
            width, height = SIZES[use]
            pin_x = x - HALO if orient == "N" else x + width
            blockages.append(f"- PLACEMENT + SOFT RECT ( {pin_x} {y} ) ( {pin_x + HALO} {y + height} ) ;")
    flops = []
    for chain in range(32):
        for position in range(2):
            index = 2 * chain + position
            name = f"u_chain_{chain}_{position}"
            x = 3024 + 1404 * (index % 8)
            y = 5130 + ROW_HEIGHT * (index // 8)
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            flops.append(name)
    components.append("- u_area_spine AREA_FILL_SPINE + PLACED ( 16200 93150 ) N ;")
    components.append("- u_area_strip AREA_FILL_STRIP + PLACED ( 3240 40230 ) N ;")

    # Pins: clocks and resets lowest on the west edge, then scan and the rest
    pins = []
    west = ["core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n", "scan_en", "test_mode"]
    west += [f"scan_in[{i}]" for i in range(32)] + [f"scan_out[{i}]" for i in range(32)]
    west += ["axi_awvalid", "vrd_valid", "req_valid"]
    for index, name in enumerate(west):
        direction = "OUTPUT" if name.startswith(("scan_out", "vrd_")) else "INPUT"
        y = 3180 + 480 * index + (60000 if name in ("vrd_valid", "req_valid") else 0)
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                    f"+ PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 {y} ) N ;")
    pins.append("- lin_valid + NET lin_valid + DIRECTION INPUT + USE SIGNAL "
                "+ PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 153756 42 ) N ;")
    pins.append("- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL "
                f"+ PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 244476 {DIE[1] - 42} ) N ;")

    # Chains of two flops, the middle nets routed on M2 and M3
    nets = []
    for chain in range(32):
        first, second = flops[2 * chain], flops[2 * chain + 1]
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) + USE SIGNAL ;")
        x = 3024 + 1404 * ((2 * chain) % 8) + 600
        y = 5130 + ROW_HEIGHT * ((2 * chain) // 8) + 135
        nets.append(f"- chain_{chain}_link ( {first} QN ) ( {second} SI ) + USE SIGNAL "
                    f"+ ROUTED M2 ( {x} {y} ) ( {x + 1404} * ) VIA23 NEW M3 ( {x + 1404} {y} ) ( * {y + 270} ) ;")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {second} QN ) + USE SIGNAL ;")
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(f"( {f} CLK )" for f in flops) + " + USE CLOCK ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(f"( {f} SE )" for f in flops) + " + USE SIGNAL ;")

    for title, body in (("COMPONENTS", components), ("PINS", pins), ("BLOCKAGES", blockages), ("NETS", nets)):
        lines.append(f"{title} {len(body)} ;")
        lines += [f"    {line}" for line in body]
        lines.append(f"END {title}")
    lines.append("END DESIGN")
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "good.def"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
