# ==============================================================================
# fill.py
# Metal and Activ fill of a routed level's GDS
# ==============================================================================

import argparse
import time
import json
import re
import sys
from pathlib import Path

import klayout.db as db

# ------------------------------------------------------------------------------
# Kit layers and fill rules
# ------------------------------------------------------------------------------

DRAWING_GRID    = 0.005
FILL_DATATYPE   = 22
NOFILL_DATATYPE = 23
TEXT_DATATYPE   = 25

ACTIV    = 1
GATPOLY  = 5
CONT     = 6
NSD_BLOCK = (7, 21)
PSD      = 14
SALBLOCK = 28
TRANS    = 26
NWELL    = 31
NBULAY   = 32
PWELL_BLOCK = (46, 21)

# Layer, GDS number, preferred direction, fill space (MFil.b, TM1Fil.b),
# space to drawn metal (MFil.c, TM1Fil.c), space to TRANS (MFil.d), widest
# fill (MFil.a2, TM1Fil.a1).
METALS = {
    "Metal1":    (8,   "x", 0.42, 0.42, 1.0, 5.0),
    "Metal2":    (10,  "y", 0.42, 0.42, 1.0, 5.0),
    "Metal3":    (30,  "x", 0.42, 0.42, 1.0, 5.0),
    "Metal4":    (50,  "y", 0.42, 0.42, 1.0, 5.0),
    "Metal5":    (67,  "x", 0.42, 0.42, 1.0, 5.0),
    "TopMetal1": (126, "y", 3.0,  3.0,  4.9, 10.0),
    "TopMetal2": (134, "x", 3.0,  3.0,  4.9, 10.0),
}
METAL_ORDER = list(METALS)

# Activ fill: squares of 1 to 5 um (AFil.a1, AFil.a) 0.42 um apart (AFil.b),
# 0.42 um from Activ (AFil.c1), 1.1 um from Cont and GatPoly (AFil.c), 1.0 um
# from NWell and nBuLay (AFil.d) and TRANS (AFil.e), 1.5 um from PWell:block
# (AFil.i).
ACTIV_SPACE = 0.42
ACTIV_KEEPOFF = [((ACTIV, 0), 0.42), ((CONT, 0), 1.1), ((GATPOLY, 0), 1.1),
                 ((NWELL, 0), 1.0), ((NBULAY, 0), 1.0), ((TRANS, 0), 1.0),
                 (PWELL_BLOCK, 1.5)]

# GatPoly fill: 0.7 to 5 um wide (GFil.b, GFil.a), 0.8 um apart (GFil.c),
# 1.1 um from Activ, GatPoly, Cont, pSD, nSD:block and SalBlock (GFil.d),
# from NWell and nBuLay (GFil.e) and from TRANS (GFil.f). It lies inside the
# Activ fill, at least the end cap of GFil.j in from its edges, so that no
# Activ fill edge runs under it.
GATPOLY_WIDTH = 0.7
GATPOLY_SPACE = 0.8
GATPOLY_END_CAP = 0.18
GATPOLY_KEEPOFF = [((ACTIV, 0), 1.1), ((GATPOLY, 0), 1.1), ((CONT, 0), 1.1), ((PSD, 0), 1.1),
                   (NSD_BLOCK, 1.1), ((SALBLOCK, 0), 1.1), ((NWELL, 0), 1.1), ((NBULAY, 0), 1.1),
                   ((TRANS, 0), 1.1)]

DEVICE_LAYERS = [(ACTIV, 0), (GATPOLY, 0), (NWELL, 0)]

# Density rules: global minimum and maximum, 800 um window minimum and
# maximum, in percent (AFil.g to g3, M1.j to M5.k and MnFil.h to k, TM1.c,
# TM2.c).
WINDOW = 800.0
WINDOW_STEP = 400.0
DENSITY_RULES = {
    "Activ":     (35.0, 55.0, 25.0, 65.0),
    "GatPoly":   (15.0, None, None, None),
    "Metal1":    (35.0, 60.0, 25.0, 75.0),
    "Metal2":    (35.0, 60.0, 25.0, 75.0),
    "Metal3":    (35.0, 60.0, 25.0, 75.0),
    "Metal4":    (35.0, 60.0, 25.0, 75.0),
    "Metal5":    (35.0, 60.0, 25.0, 75.0),
    "TopMetal1": (25.0, 70.0, None, None),
    "TopMetal2": (25.0, 70.0, None, None),
}


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def um(layout, value):
    return int(round(value / layout.dbu))


# ------------------------------------------------------------------------------
# Reading the level
# ------------------------------------------------------------------------------

def read_nets(tech_file, map_file, lefs, def_file, wanted):
    """Shapes of the wanted nets on each metal, from the level's DEF."""
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.map_file = map_file
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    numbers = {number: name for name, (number, *_rest) in METALS.items()}
    shapes = {name: db.Region() for name in METALS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers and info.datatype == 0:
            for shape in top.shapes(index).each():
                if shape.property("net") in wanted:
                    shapes[numbers[info.layer]].insert(shape.polygon)

    # Vias are cells placed on the net, and their pads count as the net's.
    for instance in top.each_inst():
        if instance.property("net") not in wanted:
            continue
        cell = instance.cell
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers and info.datatype == 0:
                region = db.Region(cell.begin_shapes_rec(index))
                if not region.is_empty():
                    shapes[numbers[info.layer]].insert(region.transformed(instance.cplx_trans))
    for name in shapes:
        shapes[name].merge()
    return shapes, layout.dbu


def def_facts(def_file):
    """Die area, clock nets and every net's name from the DEF's text."""
    die = None
    clocks = set()
    names = set()
    net = None
    section = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("NETS", "SPECIALNETS", "PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    names.add(net.replace("\\", ""))
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    clocks.add(net.replace("\\", ""))
    if die is None:
        fail(f"{def_file} has no DIEAREA")
    return die, clocks, names


def layer_region(layout, cell, number, datatypes=None, skip=()):
    """Merged shapes of one layer, without the cells under skip."""
    excluded = (FILL_DATATYPE, NOFILL_DATATYPE, TEXT_DATATYPE)
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        if datatypes is None and info.datatype in excluded:
            continue
        shapes = cell.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region += db.Region(shapes)
    return region.merged()


def device_cells(layout):
    """Cells that draw a device layer anywhere below them."""
    indexes = [layout.find_layer(number, datatype) for number, datatype in DEVICE_LAYERS]
    indexes = [index for index in indexes if index is not None]
    result = set()
    for cell in layout.each_cell():
        for index in indexes:
            if not cell.bbox_per_layer(index).empty():
                result.add(cell.cell_index())
                break
    return result


# ------------------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------------------

def grid_lines(layout, area, piece, gap):
    """Lines of the given gap on a square grid, which cut the area into pieces."""
    box = area.bbox()
    lines = db.Region()
    pitch = um(layout, piece + gap)
    g = um(layout, gap)
    x = box.left + um(layout, piece)
    while x < box.right:
        lines.insert(db.Box(x, box.bottom, x + g, box.top))
        x += pitch
    y = box.bottom + um(layout, piece)
    while y < box.top:
        lines.insert(db.Box(box.left, y, box.right, y + g))
        y += pitch
    return lines


def open_to(layout, region, width):
    """Only the parts that hold a square a little over the given width."""
    half = um(layout, width) // 2 + 1
    return region.sized(-half, -half, 4).sized(half, half, 4) & region


def violations(layout, region, width, space):
    """Markers where the region breaks its width or space rule, measured as
    the kit's deck measures them."""
    metrics = db.Region.Euclidian
    narrow = region.width_check(um(layout, width), False, metrics)
    close = region.space_check(um(layout, space), False, metrics)
    return narrow.polygons() + close.polygons()


def pieces(layout, free, outline, piece, gap, narrowest):
    """Free area cut on a grid into pieces no wider than the piece size.

    Where the cut leaves a neck or a staircase, the corner of one piece can
    come closer than the rules allow to another piece or to itself. Such
    spots are cut away twice, and the pieces still at fault are dropped.
    """
    fill = open_to(layout, free - grid_lines(layout, outline, piece, gap), narrowest)
    for _ in range(2):
        bad = violations(layout, fill, narrowest, gap)
        if bad.is_empty():
            return fill
        fill = open_to(layout, fill - on_grid_boxes(layout, bad, gap), narrowest)
    bad = violations(layout, fill, narrowest, gap)
    return fill.not_interacting(bad)


def on_grid_boxes(layout, markers, margin):
    """Each marker's box grown by the margin and out to the drawing grid."""
    grid = um(layout, DRAWING_GRID)
    grow = um(layout, margin)
    boxes = db.Region()
    for marker in markers.each():
        box = marker.bbox()
        left = (box.left - grow) // grid * grid
        bottom = (box.bottom - grow) // grid * grid
        right = -((-(box.right + grow)) // grid) * grid
        top = -((-(box.top + grow)) // grid) * grid
        boxes.insert(db.Box(left, bottom, right, top))
    return boxes


# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


def density(layout, top, number, outline, threads):
    """Global density and the lowest and highest 800 um window, by 400 um tiles."""
    box = outline.bbox()
    processor = db.TilingProcessor()
    processor.frame = box.to_dtype(layout.dbu)
    processor.dbu = layout.dbu
    processor.tile_size(WINDOW_STEP, WINDOW_STEP)
    processor.tile_origin(box.left * layout.dbu, box.bottom * layout.dbu)
    processor.threads = threads
    for datatype in (0, FILL_DATATYPE):
        layout.layer(number, datatype)
    processor.input("drawn", layout, top.cell_index(), db.LayerInfo(number, 0))
    processor.input("fill", layout, top.cell_index(), db.LayerInfo(number, FILL_DATATYPE))
    areas = TileAreas()
    drawn_areas = TileAreas()
    processor.output("areas", areas)
    processor.output("drawn_areas", drawn_areas)
    processor.queue("_output(areas, ((drawn + fill).merged & _tile).area); _output(drawn_areas, (drawn.merged & _tile).area)")
    processor.execute(f"density of layer {number}")

    step = um(layout, WINDOW_STEP)
    columns = max(ix for ix, _ in areas.areas) + 1
    rows = max(iy for _, iy in areas.areas) + 1

    def tile_box(ix, iy):
        return db.Box(box.left + ix * step, box.bottom + iy * step,
                      min(box.left + (ix + 1) * step, box.right), min(box.bottom + (iy + 1) * step, box.top))

    total = sum(areas.areas.values()) / box.area() * 100.0
    drawn_total = sum(drawn_areas.areas.values()) / box.area() * 100.0
    values = []
    for iy in range(max(rows - 1, 1)):
        for ix in range(max(columns - 1, 1)):
            tiles = [(ix + dx, iy + dy) for dx in (0, 1) for dy in (0, 1) if ix + dx < columns and iy + dy < rows]
            area = sum(tile_box(*tile).area() for tile in tiles)
            value = sum(areas.areas.get(tile, 0) for tile in tiles) / area * 100.0
            values.append((value, (ix * WINDOW_STEP, iy * WINDOW_STEP)))
    return drawn_total, total, min(values), max(values)


# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

def owned_boxes(layout, top, owners):
    """Instance outlines of cells that own some layers, by layer."""
    result = {name: db.Region() for name in METALS}
    for instance in top.each_inst():
        name = instance.cell.name
        for pattern, layers in owners.items():
            if re.fullmatch(pattern, name):
                for layer in layers:
                    result[layer].insert(instance.bbox())
    return result


def pin_region(layout, top, number):
    index = layout.find_layer(number, 2)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def fill_metal(layout, top, name, outline, settings, owned, nets, skip):
    number, direction, space, to_drawn, to_trans, widest = METALS[name]
    layer = settings["layers"][name]
    keepoff = settings["keepoff"]
    clearance = settings["clearance"]
    top_metal = name.startswith("Top")

    drawn = layer_region(layout, top, number, skip=skip)
    inner = outline.sized(-um(layout, keepoff["top_metal" if top_metal else "metal"]))
    pins = pin_region(layout, top, number).sized(um(layout, keepoff["pin_top_metal" if top_metal else "pin"]))

    signal = max(to_drawn, clearance["top_metal" if top_metal else "signal"])
    blocked = drawn.sized(um(layout, signal), um(layout, signal), 2)
    blocked += pins
    blocked += owned[name].sized(um(layout, to_drawn))
    trans = layer_region(layout, top, TRANS, datatypes=(0,), skip=skip)
    if not trans.is_empty():
        blocked += trans.sized(um(layout, to_trans))

    # Clock nets and the nets of the paths near the worst keep fill beyond the
    # extractor's reach on their own layer, and off their footprint above and
    # below. Each list runs from the wire's own layer outwards, its last entry
    # serving every layer further away.
    here = METAL_ORDER.index(name)
    for kind, top_kind in (("clock", "clock_top_metal"), ("critical", "critical"), ("closest", "closest"),
                           ("hold", "hold")):
        for other in METAL_ORDER:
            wires = nets.get(kind, {}).get(other)
            if wires is None or wires.is_empty():
                continue
            reach = clearance[top_kind if other.startswith("Top") else kind]
            reach = reach[min(abs(METAL_ORDER.index(other) - here), len(reach) - 1)]
            blocked += wires.sized(um(layout, reach))

    free = inner - blocked
    free.merge()

    fill = pieces(layout, free, outline, layer["piece"], layer.get("gap", space), 1.0)
    return fill


def fill_activ(layout, top, outline, settings, skip):
    keepoff = settings["keepoff"]
    inner = outline.sized(-um(layout, keepoff["activ"]))
    devices = device_cells(layout)
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in devices:
            cells.insert(instance.bbox())
    blocked = cells.sized(um(layout, settings["clearance"]["activ_cell"]))

    # A block that is not looked into keeps Activ fill off by the widest
    # Activ rule, since its wells and diffusion may reach its outline.
    widest = max(distance for _, distance in ACTIV_KEEPOFF)
    for instance in top.each_inst():
        if instance.cell_index in skip:
            blocked.insert(instance.bbox().enlarged(um(layout, widest), um(layout, widest)))
    for (number, datatype), distance in ACTIV_KEEPOFF:
        region = layer_region(layout, top, number, datatypes=(datatype,), skip=skip)
        if not region.is_empty():
            blocked += region.sized(um(layout, distance))
    free = inner - blocked
    free.merge()
    layer = settings["layers"]["Activ"]
    fill = pieces(layout, free, outline, layer["piece"], layer.get("gap", ACTIV_SPACE), 1.0)
    return fill


def fill_gatpoly(layout, top, activ_fill, settings, skip):
    """GatPoly fill inside the Activ fill pieces, set in from their edges."""
    inset = um(layout, settings["layers"]["GatPoly"]["inset"])
    free = activ_fill.sized(-inset)
    blocked = db.Region()
    widest = max(distance for _, distance in GATPOLY_KEEPOFF)
    for instance in top.each_inst():
        if instance.cell_index in skip:
            blocked.insert(instance.bbox().enlarged(um(layout, widest), um(layout, widest)))

    # Only the drawn shapes within reach of the Activ fill matter
    reach = free.sized(um(layout, widest) + 1)
    for (number, datatype), distance in GATPOLY_KEEPOFF:
        region = layer_region(layout, top, number, datatypes=(datatype,), skip=skip) & reach
        if not region.is_empty():
            blocked += region.sized(um(layout, distance))
    free -= blocked
    free.merge()
    fill = open_to(layout, free, GATPOLY_WIDTH)
    for _ in range(2):
        bad = violations(layout, fill, GATPOLY_WIDTH, GATPOLY_SPACE)
        if bad.is_empty():
            break
        fill = open_to(layout, fill - on_grid_boxes(layout, bad, GATPOLY_SPACE), GATPOLY_WIDTH)
    fill = fill.not_interacting(violations(layout, fill, GATPOLY_WIDTH, GATPOLY_SPACE))

    # The rules once more, on what is drawn
    faults = violations(layout, fill, GATPOLY_WIDTH, GATPOLY_SPACE).count()
    faults += (fill & blocked).count() + (fill - activ_fill.sized(-um(layout, GATPOLY_END_CAP))).count()
    if faults:
        fail(f"GatPoly fill breaks the kit's GFil rules at {faults} places")
    return fill


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--critical", help="nets of the paths near the worst: name, and setup slack "
                                           "above the worst in ns or 'hold', one a line")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a filled block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--filled-def", required=True, help="the level's DEF with the metal fill")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    import tomllib
    settings = tomllib.loads(Path(args.settings).read_text())

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)

    die, clock_names, net_names = def_facts(args.def_file)
    outline = db.Region(die)
    if not clock_names:
        fail(f"{args.def_file} marks no net as a clock")
    # Nets of setup paths within closest_slack_ns of the worst keep the wider
    # closest clearance, the rest the critical one. Where the settings give a
    # hold clearance, nets that lie on hold paths alone take it instead, since
    # they are kept off only to spare them the coupling through floating fill.
    critical_names = set()
    closest_names = set()
    hold_names = set()
    if args.critical:
        closest_ns = settings["clearance"].get("closest_slack_ns")
        setup_names = set()
        listed = set()
        for number, line in enumerate(open(args.critical), 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{args.critical}:{number} is not a net and its slack")
            listed.add(fields[0])
            if fields[1] == "hold":
                hold_names.add(fields[0])
                continue
            setup_names.add(fields[0])
            try:
                margin = float(fields[1])
            except ValueError:
                fail(f"{args.critical}:{number} holds no slack")
            if closest_ns is not None and margin <= closest_ns:
                closest_names.add(fields[0])
        if not listed:
            fail(f"{args.critical} names no net")
        unknown = sorted(listed - net_names)
        if unknown:
            fail(f"{args.critical} names {len(unknown)} nets that the DEF lacks, such as {unknown[0]}")
        if "hold" in settings["clearance"]:
            hold_names -= setup_names
            critical_names = setup_names
        else:
            critical_names = listed
            hold_names = set()
    lefs = [str(Path(path).resolve()) for path in args.lef]
    clock_shapes, def_dbu = read_nets(args.tech, str(Path(args.map).resolve()), lefs, args.def_file, clock_names)
    critical_shapes = {}
    closest_shapes = {}
    if critical_names:
        critical_shapes, _ = read_nets(args.tech, str(Path(args.map).resolve()), lefs, args.def_file, critical_names)
    if closest_names:
        closest_shapes, _ = read_nets(args.tech, str(Path(args.map).resolve()), lefs, args.def_file, closest_names)
    hold_shapes = {}
    if hold_names:
        hold_shapes, _ = read_nets(args.tech, str(Path(args.map).resolve()), lefs, args.def_file, hold_names)
    if abs(def_dbu - layout.dbu) > 1e-9:
        fail(f"the DEF's unit {def_dbu} differs from the GDS's {layout.dbu}")
    nets = {"clock": clock_shapes, "critical": critical_shapes, "closest": closest_shapes, "hold": hold_shapes}

    # Filled blocks bring their own fill into their cells.
    for entry in args.block:
        name, path = entry.split("=", 1)
        if not layout.has_cell(name):
            fail(f"{args.gds} places no cell {name}")
        block = db.Layout()
        block.read(path)
        if not block.has_cell(name):
            fail(f"{path} has no cell {name}")
        source = block.cell(name)
        target = layout.cell(name)
        for index in block.layer_indexes():
            info = block.get_info(index)
            if info.datatype != FILL_DATATYPE:
                continue
            target.shapes(layout.layer(info.layer, FILL_DATATYPE)).insert(source.shapes(index))

    owned = owned_boxes(layout, top, settings.get("owned", {}))

    # Filled blocks are not looked into: their outlines keep the top's fill
    # out on the layers that they own.
    skip = [layout.cell(name).cell_index() for name in settings.get("opaque", []) if layout.has_cell(name)]
    results = {}
    fills = {}
    for name in settings["layers"]:
        if name == "Activ":
            fill = fill_activ(layout, top, outline, settings, skip)
            number = ACTIV
        elif name == "GatPoly":
            if "Activ" not in fills:
                fail("GatPoly fill needs the Activ fill, listed before it")
            fill = fill_gatpoly(layout, top, fills["Activ"], settings, skip)
            number = GATPOLY
        else:
            fill = fill_metal(layout, top, name, outline, settings, owned, nets, skip)
            number = METALS[name][0]
        off_grid = [polygon for polygon in fill.each()
                    if any(point.x % um(layout, DRAWING_GRID) or point.y % um(layout, DRAWING_GRID)
                           for point in polygon.each_point_hull())]
        if off_grid:
            fail(f"{name}: {len(off_grid)} fill shapes off the {DRAWING_GRID} um grid, "
                 f"such as {off_grid[0].bbox().to_dtype(layout.dbu)}")
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
        fills[name] = fill
        print(f"fill: {time.strftime('%H:%M:%S')} {name} {fill.count()} shapes, {fill.area() * layout.dbu ** 2:.0f} um2", flush=True)

    # Density of each judged layer, fill of blocks below included.
    lines = []
    missed = []
    targets = settings["targets"]
    for name, (gmin, gmax, wmin, wmax) in DENSITY_RULES.items():
        number = {"Activ": ACTIV, "GatPoly": GATPOLY}.get(name) or METALS[name][0]
        drawn_only, total, low, high = density(layout, top, number, outline, args.threads)
        target = targets.get(name, {})
        line = {"layer": name, "drawn": drawn_only, "total": total,
                "window_min": low[0], "window_min_at": low[1], "window_max": high[0], "window_max_at": high[1],
                "target": target}
        results[name] = line
        lines.append(f"{name:<10} drawn {drawn_only:6.2f}%  filled {total:6.2f}%  "
                     f"windows {low[0]:6.2f}% to {high[0]:6.2f}%")
        checks = [("global_min", total, lambda v, t: v >= t), ("global_max", total, lambda v, t: v <= t),
                  ("window_min", low[0], lambda v, t: v >= t), ("window_max", high[0], lambda v, t: v <= t)]
        for key, value, good in checks:
            if key in target and not good(value, target[key]):
                missed.append(f"{name} {key} {value:.2f}% against the target {target[key]:.2f}%")

    if settings.get("markers"):
        for number in settings["markers"]["layers"]:
            top.shapes(layout.layer(number, NOFILL_DATATYPE)).insert(die)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)

    write_filled_def(args.def_file, fills, args.filled_def)
    text = "\n".join(lines) + "\n"
    for miss in missed:
        text += f"MISS {miss}\n"
    text += f"RESULT {args.top}: {len(missed)} targets missed\n"
    Path(args.report).write_text(text)
    Path(args.report).with_suffix(".json").write_text(json.dumps(results, indent=1))
    print(text, end="")
    if missed:
        sys.exit(1)


def write_filled_def(def_file, fills, path):
    """The level's DEF with the metal fill as its FILLS, for the timing copy."""
    rows = []
    for name, fill in fills.items():
        if name in ("Activ", "GatPoly"):
            continue
        for part in fill.decompose_trapezoids_to_region(0).each():
            box = part.bbox()
            rows.append(f"- LAYER {name} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;\n")
    text = Path(def_file).read_text()
    end = text.rindex("END DESIGN")
    if "\nFILLS " in text[:end]:
        fail(f"{def_file} has fill already")
    with open(path, "w") as stream:
        stream.write(text[:end])
        stream.write(f"FILLS {len(rows)} ;\n")
        stream.writelines(rows)
        stream.write("END FILLS\n\n")
        stream.write(text[end:])


if __name__ == "__main__":
    main()
