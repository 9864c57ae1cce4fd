#!/usr/bin/env python3
"""Writes the floorplan check's good cases, their area cells and netlists, and the bad cases that move macros."""
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SCALE = 1000
SITE = 54
ROW_HEIGHT = 270
MARGIN = 2160
MASTERS = {"buffer": "fakeram7_64x256", "waiter": "fakeregfile_128x64", "filter": "fakeram7_256x32",
           "predictor": "fakeram_256x64"}
SIZES = {"buffer": (33250, 46800), "waiter": (8360, 33600), "filter": (8360, 42000), "predictor": (16720, 42000)}
HALO = 5000
STACK_GAP = 480
TILE_HEIGHT = 89370
TILE_SPARE = 1000
WEST_STRIP, LINE_CHANNEL, EAST_STRIP = 15000, 10000, 5000
UTILIZATION = 0.623
# Plain flops of the netlist, which stand where the DEF has scan flops
FLOP_MASTER, FLOP_SIZE = "DFFHQNx1_ASAP7_75t_R", (1080, 270)
CHAINS = 32
FLOPS_PER_CHAIN = 2
# The bad netlist takes area cells until its starting utilization passes this
BAD_UTILIZATION = 0.65

# Core sizes in sites and rows: the five-bank die of the floorplan, and a larger one at the same aspect
CASES = {"good.def": (5, 5001, 715), "good_6.def": (6, 6112, 873), "good_7.def": (7, 6112, 873)}

# Area cells keep this far from every halo, so that the bad cases can move a macro a little
FILL_CLEARANCE = 600


def snap(value, grid, up=False):
    return -(-value // grid) * grid if up else value // grid * grid


def macro_name(bank, use, index):
    if use == "predictor":
        return f"u_bank\\[{bank}\\].u_tile.u_predictor.g_array\\[{index}\\].u_array.u_macro"
    return f"u_bank\\[{bank}\\].u_tile.u_{use}.u_array.u_macro"


def layout(banks, sites, rows):
    core = (MARGIN, MARGIN, MARGIN + sites * SITE, MARGIN + rows * ROW_HEIGHT)
    columns = banks // 2 + 1
    centre = sum(([column + 0.5 for column in range(columns)] * 2)[:banks]) / banks
    after = min(range(1, columns), key=lambda boundary: abs(boundary - centre))
    tile_w = snap((core[2] - core[0] - WEST_STRIP - LINE_CHANNEL - EAST_STRIP) // columns, SITE)

    # Macros stack from the spine end of each tile
    macros = []
    tiles = []
    for bank in range(banks):
        column, north = bank % columns, bank >= columns
        x0 = snap(core[0] + WEST_STRIP + column * tile_w + (LINE_CHANNEL if column >= after else 0), SITE)
        y0 = core[3] - TILE_HEIGHT if north else core[1]
        east_x = x0 + tile_w - TILE_SPARE - SIZES["predictor"][0]
        lower = SIZES["buffer"][1] + STACK_GAP

        def at_spine(height, below=0):
            return y0 + below if north else y0 + TILE_HEIGHT - below - height

        places = [("buffer", 0, x0, at_spine(SIZES["buffer"][1])),
                  ("filter", 0, x0, at_spine(SIZES["filter"][1], lower)),
                  ("waiter", 0, x0 + SIZES["buffer"][0] - SIZES["waiter"][0], at_spine(SIZES["waiter"][1], lower)),
                  ("predictor", 0, east_x, at_spine(SIZES["predictor"][1])),
                  ("predictor", 1, east_x, at_spine(SIZES["predictor"][1], SIZES["predictor"][1] + STACK_GAP))]
        # The tiles of the column east of the line channel are mirrored as a whole
        mirrored = column == after
        for use, index, x, y in places:
            orient = "N" if use == "predictor" else "FN"
            if mirrored:
                x = 2 * x0 + tile_w - x - SIZES[use][0]
                orient = "FN" if orient == "N" else "N"
            macros.append({"bank": bank, "use": use, "index": index, "x": x, "y": y, "orient": orient})
        tiles.append((x0, y0, x0 + tile_w, y0 + TILE_HEIGHT))
    return {"core": core, "columns": columns, "after": after, "tile_w": tile_w, "tiles": tiles, "macros": macros}


def component(macro, dx=0, dy=0, orient=None, halo=False):
    line = (f"- {macro_name(macro['bank'], macro['use'], macro['index'])} {MASTERS[macro['use']]} "
            f"+ FIXED ( {macro['x'] + dx} {macro['y'] + dy} ) {orient or macro['orient']}")
    # a moved macro carries its own halo, since the good case's blockages stay where they were
    return line + (f" + HALO {HALO} {HALO} {HALO} {HALO} ;" if halo else " ;")


def fill_regions(plan):
    core, tiles, columns = plan["core"], plan["tiles"], plan["columns"]
    spine = (tiles[0][3], tiles[columns][1] if len(tiles) > columns else core[3])
    strip_end = min(t[0] for t in tiles) - FILL_CLEARANCE
    regions = [(core[0], core[1] + 10 * ROW_HEIGHT + 3000, strip_end, core[3]),
               (strip_end + FILL_CLEARANCE, spine[0] + FILL_CLEARANCE, core[2], spine[1] - FILL_CLEARANCE)]
    for bank, (x0, y0, x1, y1) in enumerate(tiles):
        channel_x0 = x0 + SIZES["buffer"][0] + HALO + FILL_CLEARANCE
        channel_x1 = x1 - TILE_SPARE - SIZES["predictor"][0] - HALO - FILL_CLEARANCE
        if bank % columns == plan["after"]:
            channel_x0 = x0 + TILE_SPARE + SIZES["predictor"][0] + HALO + FILL_CLEARANCE
            channel_x1 = x1 - SIZES["buffer"][0] - HALO - FILL_CLEARANCE
        regions.append((channel_x0, y0 + FILL_CLEARANCE, channel_x1, y1 - FILL_CLEARANCE))
    regions.append((core[2] - EAST_STRIP + FILL_CLEARANCE, core[1] + FILL_CLEARANCE, core[2], core[3] - FILL_CLEARANCE))
    return regions


def fills(plan):
    """Area cells in the free regions until the cells and macros reach the starting utilization."""
    core = plan["core"]
    macro_area = sum(SIZES[m["use"]][0] * SIZES[m["use"]][1] for m in plan["macros"])
    wanted = UTILIZATION * (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    cells = []
    for x0, y0, x1, y1 in fill_regions(plan):
        if wanted <= 0:
            break
        x0 = core[0] + snap(x0 - core[0], SITE, up=True)
        y0 = core[1] + snap(y0 - core[1], ROW_HEIGHT, up=True)
        width = snap(x1 - x0, SITE)
        height = min(snap(y1 - y0, ROW_HEIGHT), snap(int(wanted // width) + ROW_HEIGHT, ROW_HEIGHT))
        if width <= 0 or height <= 0:
            continue
        cells.append((x0, y0, width, height))
        wanted -= width * height
    if wanted > 0:
        raise SystemExit(f"the free regions hold {wanted / 1e6:.0f} um2 too little area")
    return cells


def write_def(name, plan, fill_cells):
    core, die = plan["core"], (plan["core"][2] + MARGIN, plan["core"][3] + MARGIN)
    lines = ["# written by tests/cases/floorplan/make_good.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN oarlock ;", f"UNITS DISTANCE MICRONS {SCALE} ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    sites = (core[2] - core[0]) // SITE
    rows = (core[3] - core[1]) // ROW_HEIGHT
    lines.append(f"ROW ROW_0 asap7sc7p5t {core[0]} {core[1]} FS DO {sites} BY 1 STEP {SITE} 0 ;")
    lines.append(f"ROW ROW_{rows - 1} asap7sc7p5t {core[0]} {core[3] - ROW_HEIGHT} N DO {sites} BY 1 STEP {SITE} 0 ;")

    # Macros with a soft blockage over each pin edge
    components = []
    blockages = []
    for macro in plan["macros"]:
        components.append(component(macro))
        width, height = SIZES[macro["use"]]
        pin_x = macro["x"] - HALO if macro["orient"] == "N" else macro["x"] + width
        blockages.append(f"- PLACEMENT + SOFT RECT ( {pin_x} {macro['y']} ) ( {pin_x + HALO} {macro['y'] + height} ) ;")

    # Scan flops in the west strip, and area cells for the rest of the logic
    flops = []
    for chain in range(CHAINS):
        for position in range(FLOPS_PER_CHAIN):
            index = FLOPS_PER_CHAIN * chain + position
            flop = f"u_chain_{chain}_{position}"
            x = 3024 + 1404 * (index % 8)
            y = 5130 + ROW_HEIGHT * (index // 8)
            components.append(f"- {flop} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            flops.append(flop)
    for index, (x, y, width, height) in enumerate(fill_cells):
        components.append(f"- u_area_{index} AREA_FILL_{width}_{height} + PLACED ( {x} {y} ) N ;")

    # Clocks and resets lowest on the west edge, lin at the line channel, rsp above the free north-east slot
    pins = []
    west = ["core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n", "scan_en", "test_mode"]
    west += [f"scan_in[{i}]" for i in range(32)] + [f"scan_out[{i}]" for i in range(32)]
    west += ["axi_awvalid", "vrd_valid", "req_valid"]
    for index, pin in enumerate(west):
        direction = "OUTPUT" if pin.startswith(("scan_out", "vrd_")) else "INPUT"
        y = 3180 + 480 * index + (60000 if pin in ("vrd_valid", "req_valid") else 0)
        pins.append(f"- {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL "
                    f"+ PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 {y} ) N ;")
    tiles, after, columns = plan["tiles"], plan["after"], plan["columns"]
    lin_x = (tiles[after - 1][2] + tiles[after][0]) // 2
    rsp_x = (tiles[columns - 1][0] + tiles[columns - 1][2]) // 2
    pins.append("- lin_valid + NET lin_valid + DIRECTION INPUT + USE SIGNAL "
                f"+ PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( {lin_x} 42 ) N ;")
    pins.append("- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL "
                f"+ PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( {rsp_x} {die[1] - 42} ) N ;")

    # Chains of two flops, the middle nets routed on M2 and M3
    nets = []
    for chain in range(32):
        first, second = flops[2 * chain], flops[2 * chain + 1]
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) + USE SIGNAL ;")
        x = 3024 + 1404 * ((2 * chain) % 8) + 600
        y = 5130 + ROW_HEIGHT * ((2 * chain) // 8) + 135
        nets.append(f"- chain_{chain}_link ( {first} QN ) ( {second} SI ) + USE SIGNAL "
                    f"+ ROUTED M2 ( {x} {y} ) RECT ( -9 -9 9 9 ) NEW M2 ( {x} {y} ) ( {x + 1404} * ) VIA23 "
                    f"NEW M3 ( {x + 1404} {y} ) ( * {y + 270} ) NEW M3 ( {x + 1404} {y + 270} ) RECT ( -9 -9 9 9 ) ;")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {second} QN ) + USE SIGNAL ;")
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(f"( {f} CLK )" for f in flops) + " + USE CLOCK ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(f"( {f} SE )" for f in flops) + " + USE SIGNAL ;")

    for title, body in (("COMPONENTS", components), ("PINS", pins), ("BLOCKAGES", blockages), ("NETS", nets)):
        lines.append(f"{title} {len(body)} ;")
        lines += [f"    {line}" for line in body]
        lines.append(f"END {title}")
    lines.append("END DESIGN")
    with open(os.path.join(HERE, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def write_lef(sizes):
    lines = ["# written by tests/cases/floorplan/make_good.py",
             "# Core cells that stand for the placed logic of the good cases, so that they reach 62% utilization",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    for width, height in sorted(sizes):
        name = f"AREA_FILL_{width}_{height}"
        lines += [f"MACRO {name}", "  CLASS CORE ;", "  ORIGIN 0 0 ;",
                  f"  SIZE {width / SCALE:g} BY {height / SCALE:g} ;", "  SITE asap7sc7p5t ;", f"END {name}", ""]
    lines.append("END LIBRARY")
    with open(os.path.join(HERE, "area_fill.lef"), "w") as out:
        out.write("\n".join(lines) + "\n")


def netlist_cells(plan, fill_cells):
    """Master, instance, clock pin and area of each cell that synthesis would give for a case."""
    cells = []
    for macro in plan["macros"]:
        width, height = SIZES[macro["use"]]
        name = "\\" + macro_name(macro["bank"], macro["use"], macro["index"]).replace("\\", "") + " "
        cells.append((MASTERS[macro["use"]], name, "clk", width * height))
    for chain in range(CHAINS):
        for position in range(FLOPS_PER_CHAIN):
            cells.append((FLOP_MASTER, f"u_chain_{chain}_{position}", "CLK", FLOP_SIZE[0] * FLOP_SIZE[1]))
    for index, (_, _, width, height) in enumerate(fill_cells):
        cells.append((f"AREA_FILL_{width}_{height}", f"u_area_{index}", None, width * height))
    return cells


def utilization(plan, cells):
    core = plan["core"]
    return sum(cell[3] for cell in cells) / ((core[2] - core[0]) * (core[3] - core[1]))


def write_netlist(name, comment, cells):
    lines = ["// written by tests/cases/floorplan/make_good.py", f"// {comment}",
             "module oarlock(core_clk);", "  input core_clk;"]
    for master, instance, clock, _ in cells:
        lines.append(f"  {master} {instance} ({f'.{clock}(core_clk)' if clock else ''});")
    lines.append("endmodule")
    with open(os.path.join(HERE, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def write_fragment(name, expect, message, comment, components=(), blockages=(), base=None, netlist=None):
    lines = [f"# expect: {expect}", f"# message: {message}"] + ([f"# base: {base}"] if base else [])
    lines += [f"# netlist: {netlist}"] if netlist else []
    lines += [f"# {comment}", "# written by tests/cases/floorplan/make_good.py"]
    for title, body in (("COMPONENTS", components), ("BLOCKAGES", blockages)):
        if body:
            lines.append(f"{title} {len(body)} ;")
            lines += [f"    {line}" for line in body]
            lines.append(f"END {title}")
    with open(os.path.join(HERE, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def bad_netlist(plan, fill_cells):
    cells = netlist_cells(plan, fill_cells)
    width, height = min(((w, h) for _, _, w, h in fill_cells), key=lambda size: size[0] * size[1])
    extra = 0
    while utilization(plan, cells) <= BAD_UTILIZATION:
        cells.append((f"AREA_FILL_{width}_{height}", f"u_area_extra_{extra}", None, width * height))
        extra += 1
    figure = 100 * utilization(plan, cells)
    write_netlist("bad_utilization.v", f"The netlist of good.def with {extra} more area cells, "
                  f"{figure:.2f}% of its core", cells)
    write_fragment("bad_utilization.def", "utilization", f"starting utilization {figure:.2f}% is above the band",
                   "The good floorplan over a netlist that grew past the core fixed at RTL freeze",
                   netlist="bad_utilization.v")


def bad_cases(plan):
    macros = {(m["bank"], m["use"], m["index"]): m for m in plan["macros"]}
    bank_macros = lambda bank: [m for m in plan["macros"] if m["bank"] == bank]
    tiles = plan["tiles"]

    write_fragment("bad_macro_orientation.def", "macro orientation", "is FN, not N",
                   "A predictor of bank 0 mirrored like the west column, so its pins face the line channel",
                   [component(macros[0, "predictor", 0], orient="FN", halo=True)])

    waiter = macros[4, "waiter", 0]
    x = waiter["x"] + SIZES["waiter"][0] + 1000 if waiter["orient"] == "FN" else waiter["x"] - 2000
    y = waiter["y"] + 10 * ROW_HEIGHT
    write_fragment("bad_halo_cell.def", "halo cells", "in the halo of",
                   "A buffer inside the pin-edge halo of bank 4's waiter queue",
                   [f"- u_stray_buffer BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;"])

    write_fragment("bad_pocket.def", "macro columns", "filter pocket 7.00 um is narrower",
                   "Bank 1's waiter queue 9.53 um east, which narrows the mirrored tile's filter pocket to 7.00 um",
                   [component(macros[1, "waiter", 0], dx=9530, halo=True)])

    write_fragment("bad_pocket_west.def", "macro columns", "filter pocket 7.00 um is narrower",
                   "Bank 2's waiter queue 9.53 um west, which narrows the filter pocket to 7.00 um",
                   [component(macros[2, "waiter", 0], dx=-9530, halo=True)])

    write_fragment("bad_unmirrored.def", "macro orientation", "is FN, not N",
                   "Bank 1, east of the line channel, laid out like the other tiles instead of mirrored",
                   [component(m, dx=2 * tiles[1][0] + plan["tile_w"] - 2 * m["x"] - SIZES[m["use"]][0],
                              orient="N" if m["orient"] == "FN" else "FN", halo=True) for m in bank_macros(1)])

    write_fragment("bad_logic_channel.def", "macro columns", "logic channel 23.50 um is narrower",
                   "Bank 2's predictors 5.5 um west, which narrows its logic channel to 23.50 um",
                   [component(macros[2, "predictor", i], dx=-5500, halo=True) for i in range(2)])

    write_fragment("bad_spine.def", "macro tiles", "spine 14.04 um is narrower",
                   "A predictor of bank 4 one row lower, into the spine",
                   [component(macros[4, "predictor", 0], dy=-ROW_HEIGHT, halo=True)])

    write_fragment("bad_tile_order.def", "macro tiles", "is not west of",
                   "Banks 1 and 2 trade tiles, so the south row is out of bank order",
                   [component(m, dx=tiles[3 - m["bank"]][0] - tiles[m["bank"]][0])
                    for m in bank_macros(1) + bank_macros(2)])

    shift = tiles[2][0] - tiles[1][0]
    write_fragment("bad_north_row.def", "macro tiles", "is not above",
                   "Bank 4 in the free north-east slot, above bank 2 instead of bank 1",
                   [component(m, dx=shift, halo=True) for m in bank_macros(4)])

    bottom, top = tiles[0][1], tiles[0][3]
    write_fragment("bad_buffer_end_south.def", "macro columns", "bank 0: line buffer is not at the spine end",
                   "Bank 0's west column upside down, with the line buffer at the south edge",
                   [component(macros[0, "buffer", 0], dy=bottom - macros[0, "buffer", 0]["y"], halo=True),
                    component(macros[0, "filter", 0], dy=top - SIZES["filter"][1] - macros[0, "filter", 0]["y"], halo=True),
                    component(macros[0, "waiter", 0], dy=top - SIZES["waiter"][1] - macros[0, "waiter", 0]["y"], halo=True)])

    top = tiles[3][3]
    write_fragment("bad_buffer_end_north.def", "macro columns", "bank 3: line buffer is not at the spine end",
                   "Bank 3's west column upside down, with the line buffer at the north edge",
                   [component(macros[3, "buffer", 0], dy=top - SIZES["buffer"][1] - macros[3, "buffer", 0]["y"], halo=True),
                    component(macros[3, "filter", 0], dy=tiles[3][1] - macros[3, "filter", 0]["y"], halo=True),
                    component(macros[3, "waiter", 0], dy=tiles[3][1] - macros[3, "waiter", 0]["y"], halo=True)])

    write_fragment("bad_east_strip.def", "macro tiles", "east strip 4.78 um is narrower",
                   "Bank 2's predictors 1.4 um east, into the free strip along the east edge",
                   [component(macros[2, "predictor", i], dx=1400, halo=True) for i in range(2)])

    predictors = [m for m in bank_macros(1) if m["use"] == "predictor"]
    write_fragment("bad_line_channel.def", "macro tiles", "line channel 9.79 um between banks 0 and 1 is narrower",
                   "The predictors of bank 1, mirrored beside the line channel, 2.2 um west, which narrows the "
                   "line channel to 9.79 um", [component(m, dx=-2200, halo=True) for m in predictors])

    write_fragment("bad_west_strip.def", "macro tiles", "west strip 14.76 um is narrower",
                   "Bank 0's filter 0.2 um west, into the west strip",
                   [component(macros[0, "filter", 0], dx=-200, halo=True)])

    extra = []
    for m in plan["macros"]:
        copy = dict(m, bank=m["bank"] + 5)
        extra.append(component(copy, halo=True))
    write_fragment("bad_bank_count.def", "macro tiles", "legal 5 to 9",
                   "Ten banks, the second five over the first", extra)


def bad_cases_7(plan):
    macros = {(m["bank"], m["use"], m["index"]): m for m in plan["macros"]}
    write_fragment("bad_7_spine.def", "macro tiles", "spine 56.70 um is narrower",
                   "A predictor of bank 5 one row lower, into the spine of the seven-bank die",
                   [component(macros[5, "predictor", 0], dy=-ROW_HEIGHT, halo=True)], base="good_7.def")


def main():
    sizes = set()
    for name, (banks, sites, rows) in CASES.items():
        plan = layout(banks, sites, rows)
        cells = fills(plan)
        sizes.update((width, height) for _, _, width, height in cells)
        write_def(name, plan, cells)
        netlist = netlist_cells(plan, cells)
        write_netlist(name.replace(".def", ".v"), f"Cells and macros that stand for the synthesized netlist of "
                      f"{name}, {100 * utilization(plan, netlist):.2f}% of its core", netlist)
        if name == "good.def":
            bad_cases(plan)
            bad_netlist(plan, cells)
        if name == "good_7.def":
            bad_cases_7(plan)
    write_lef(sizes)


if __name__ == "__main__":
    main()
