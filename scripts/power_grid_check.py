#!/usr/bin/env python3
# ==============================================================================
# power_grid_check.py
# Flat static IR drop and current density of the block
# ==============================================================================

import argparse
import math
import struct
import sys
import time
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

try:
    import scipy.sparse
    import scipy.sparse.csgraph
    import scipy.sparse.linalg
except ImportError:
    sys.exit("power_grid_check: FAIL: scipy is not installed")

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Design, LayoutError, Technology, read_macros, transform_point, transform_rect  # noqa: E402

# SRAM datasheet figures at the slow corner: typical power in uW per MHz and
# leakage in mW. They stand in, with an access in every cycle, wherever no
# power table gives the macro's power.
SRAM_DATASHEET = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (71.40, 2.613e-3),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (30.36, 0.953e-3),
}

# Node spacing along a wire, by layer
STEP_LOWER = 10.0
STEP_TOP = 20.0
BUCKET = 20.0
EPSILON = 1e-6


def fail(message):
    print(f"power_grid_check: FAIL: {message}")
    return 1


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))


# ==============================================================================
# Mesh of one net
# ==============================================================================

class Mesh:
    def __init__(self, technology, net):
        self.technology = technology
        self.net = net
        self.wires = []
        self.buckets = defaultdict(list)
        self.attachments = defaultdict(set)
        self.vias = []
        self.links = []
        self.cut_area = {}
        self.sources = []
        self.shorts = []

    # ------------------------------------------------------------------------------
    # Shapes
    # ------------------------------------------------------------------------------

    def add_wire(self, layer, rect, owner, pin=False):
        x1, y1, x2, y2 = rect
        horizontal = (x2 - x1) >= (y2 - y1)
        index = len(self.wires)
        self.wires.append((layer, rect, horizontal, owner, pin))
        for bx in range(int(math.floor(x1 / BUCKET)), int(math.floor(x2 / BUCKET)) + 1):
            for by in range(int(math.floor(y1 / BUCKET)), int(math.floor(y2 / BUCKET)) + 1):
                self.buckets[(layer, bx, by)].append(index)
        return index

    def find(self, layer, x, y):
        found = []
        for index in self.buckets.get((layer, int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), ()):
            x1, y1, x2, y2 = self.wires[index][1]
            if x1 - EPSILON <= x <= x2 + EPSILON and y1 - EPSILON <= y <= y2 + EPSILON:
                found.append(index)
        return found

    def position(self, index, x, y):
        _, (x1, y1, x2, y2), horizontal, _, _ = self.wires[index]
        if horizontal:
            return round(min(max(x, x1), x2), 3)
        return round(min(max(y, y1), y2), 3)

    def attach(self, layer, x, y):
        """Wire positions at a point, or a pad of its own where no wire is."""
        ends = [(index, self.position(index, x, y)) for index in self.find(layer, x, y)]
        for index, position in ends:
            self.attachments[index].add(position)
        if not ends:
            ends = [("pad", (layer, round(x, 3), round(y, 3)))]
        return ends

    def add_via(self, cut, count, ends, owner):
        self.vias.append((cut, count, ends, owner))

    def add_link(self, ends, conductance, owner):
        self.links.append((ends, conductance, owner))

    def join_overlaps(self):
        """Shorts between touching wires of one layer."""
        seen = set()
        for members in self.buckets.values():
            for first in range(len(members)):
                for second in range(first + 1, len(members)):
                    a, b = members[first], members[second]
                    if (a, b) in seen:
                        continue
                    seen.add((a, b))
                    ra, rb = self.wires[a][1], self.wires[b][1]
                    x1, y1 = max(ra[0], rb[0]), max(ra[1], rb[1])
                    x2, y2 = min(ra[2], rb[2]), min(ra[3], rb[3])
                    if x1 > x2 + EPSILON or y1 > y2 + EPSILON:
                        continue
                    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
                    pa, pb = self.position(a, cx, cy), self.position(b, cx, cy)
                    self.attachments[a].add(pa)
                    self.attachments[b].add(pb)
                    self.shorts.append(((a, pa), (b, pb)))

    # ------------------------------------------------------------------------------
    # Nodes and branches
    # ------------------------------------------------------------------------------

    def build(self):
        technology = self.technology
        node_x, node_y, node_layer, node_owner = [], [], [], []
        self.node_of = []
        branch_a, branch_b, branch_g, branch_kind, branch_layer, branch_measure = [], [], [], [], [], []
        layer_ids = {layer: number for number, layer in enumerate(technology.layers)}

        def new_node(x, y, layer, owner):
            node_x.append(x)
            node_y.append(y)
            node_layer.append(layer_ids[layer])
            node_owner.append(owner)
            return len(node_x) - 1

        for index, (layer, (x1, y1, x2, y2), horizontal, owner, pin) in enumerate(self.wires):
            start, end = (x1, x2) if horizontal else (y1, y2)
            width = (y2 - y1) if horizontal else (x2 - x1)
            step = STEP_TOP if layer.startswith("Top") else STEP_LOWER
            count = int((end - start) // step)
            positions = {round(start + k * step, 3) for k in range(count + 1)} | {round(end, 3)}
            positions |= self.attachments.get(index, set())
            positions = sorted(positions)
            ids = {}
            center = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            for position in positions:
                ids[position] = new_node(position, center, layer, owner) if horizontal else \
                    new_node(center, position, layer, owner)
            for left, right in zip(positions, positions[1:]):
                length = right - left
                if length <= 0:
                    continue
                branch_a.append(ids[left])
                branch_b.append(ids[right])
                branch_g.append(width / (technology.sheet[layer] * length))
                branch_kind.append(1 if pin else 0)
                branch_layer.append(layer_ids[layer])
                branch_measure.append(width)
            self.node_of.append((ids, positions, step, start))

        pad_ids = {}

        def end_node(end, owner):
            kind, value = end
            if kind == "pad":
                if value not in pad_ids:
                    pad_ids[value] = new_node(value[1], value[2], value[0], owner)
                return pad_ids[value]
            return self.node_of[kind][0][value]

        via_ends = [([end_node(end, owner) for end in lower], [end_node(end, owner) for end in upper])
                    for cut, count, (lower, upper), owner in self.vias]
        link_ends = [[[end_node(end, owner) for end in side] for side in ends] for ends, _, owner in self.links]

        # Touching wires and the wires under one via end become one node
        parent = list(range(len(node_x)))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def union(a, b):
            ra, rb = root(a), root(b)
            if ra != rb:
                parent[max(ra, rb)] = min(ra, rb)

        for (a, pa), (b, pb) in self.shorts:
            union(self.node_of[a][0][pa], self.node_of[b][0][pb])
        for (cut, count, _, owner), (lower_nodes, upper_nodes) in zip(self.vias, via_ends):
            for nodes in (lower_nodes, upper_nodes):
                for node in nodes[1:]:
                    union(nodes[0], node)
            branch_a.append(lower_nodes[0])
            branch_b.append(upper_nodes[0])
            branch_g.append(count / technology.cut_ohms[cut])
            branch_kind.append(2)
            branch_layer.append(layer_ids[cut])
            branch_measure.append(count)

        # Links belong to no layer, so the density figures leave them out
        for (_, conductance, _), nodes in zip(self.links, link_ends):
            for side in nodes:
                for node in side[1:]:
                    union(side[0], node)
            branch_a.append(nodes[0][0])
            branch_b.append(nodes[1][0])
            branch_g.append(conductance)
            branch_kind.append(3)
            branch_layer.append(-1)
            branch_measure.append(1.0)

        # Merged nodes take one number each
        roots = np.array([root(node) for node in range(len(node_x))])
        unique, merged = np.unique(roots, return_inverse=True)
        self.node_count = len(unique)
        self.merged = merged
        self.x = np.zeros(self.node_count)
        self.y = np.zeros(self.node_count)
        self.layer = np.zeros(self.node_count, dtype=int)
        self.owner = np.empty(self.node_count, dtype=object)
        self.x[merged] = node_x
        self.y[merged] = node_y
        self.layer[merged] = node_layer
        self.owner[merged] = node_owner
        self.branch_a = merged[np.array(branch_a, dtype=int)]
        self.branch_b = merged[np.array(branch_b, dtype=int)]
        self.branch_g = np.array(branch_g)
        self.branch_kind = np.array(branch_kind)
        self.branch_layer = np.array(branch_layer)
        self.branch_measure = np.array(branch_measure, dtype=float)
        self.pad_ids = {key: merged[value] for key, value in pad_ids.items()}

    def node_at(self, index, x, y):
        """Nearest existing node along a wire, so that loads add no nodes."""
        ids, positions, step, start = self.node_of[index]
        position = self.position(index, x, y)
        snapped = round(start + round((position - start) / step) * step, 3)
        if snapped not in ids:
            snapped = positions[min(np.searchsorted(positions, position), len(positions) - 1)]
        return self.merged[ids[snapped]]

    # ------------------------------------------------------------------------------
    # Solution
    # ------------------------------------------------------------------------------

    def matrix(self, keep):
        a, b, g = self.branch_a[keep], self.branch_b[keep], self.branch_g[keep]
        count = self.node_count
        return scipy.sparse.coo_matrix((np.concatenate([-g, -g, g, g]),
                                        (np.concatenate([a, b, a, b]), np.concatenate([b, a, a, b]))),
                                       shape=(count, count)).tocsr()

    def solve(self, load_nodes, load_amps, source_nodes):
        count = self.node_count
        matrix = self.matrix(self.branch_a != self.branch_b)
        current = np.zeros(count)
        np.add.at(current, load_nodes, load_amps)

        # Islands without a tap
        _, labels = scipy.sparse.csgraph.connected_components(matrix, directed=False)
        fed = np.zeros(labels.max() + 1, dtype=bool)
        fed[labels[source_nodes]] = True
        floating = ~fed[labels]
        self.floating_nodes = int(np.count_nonzero(floating))
        self.floating_amps = current[floating].sum()
        self.floating_loads = int(np.count_nonzero(floating[load_nodes]))

        fixed = np.zeros(count, dtype=bool)
        fixed[source_nodes] = True
        free = ~fixed & ~floating
        drop = np.zeros(count)
        drop[free] = scipy.sparse.linalg.spsolve(matrix[free][:, free].tocsc(), current[free])
        drop[floating] = np.nan
        self.drop = drop

        branch_current = self.branch_g * np.abs(drop[self.branch_a] - drop[self.branch_b])
        branch_current[np.isnan(branch_current)] = 0.0
        self.branch_current = branch_current
        self.tap_amps = np.zeros(count)
        self.tap_amps[fixed] = -(matrix[fixed] @ np.nan_to_num(drop))
        return drop

    def alone(self, load_nodes, load_amps, members, pins):
        """Drop of one part fed at ideal pins, as a sign-off run of that part alone sees it."""
        keep = members[self.branch_a] & members[self.branch_b] & (self.branch_a != self.branch_b)
        matrix = self.matrix(keep)
        current = np.zeros(self.node_count)
        inside = members[load_nodes]
        np.add.at(current, load_nodes[inside], load_amps[inside])
        _, labels = scipy.sparse.csgraph.connected_components(matrix, directed=False)
        fed = np.zeros(labels.max() + 1, dtype=bool)
        fed[labels[pins]] = True
        free = members & ~pins & fed[labels]
        drop = np.full(self.node_count, np.nan)
        drop[pins] = 0.0
        drop[free] = scipy.sparse.linalg.spsolve(matrix[free][:, free].tocsc(), current[free])
        return drop

    def dangling(self):
        """Via ends that land on no metal of their net, by cut layer and level."""
        keep = self.branch_a != self.branch_b
        degree = np.bincount(np.concatenate([self.branch_a[keep], self.branch_b[keep]]), minlength=self.node_count)
        counts = defaultdict(int)
        for cut, count, ends, owner in self.vias:
            for end in (ends[0][0], ends[1][0]):
                if end[0] == "pad" and degree[self.pad_ids[end[1]]] <= 1:
                    counts[(cut, "top" if owner == "top" else "lane")] += 1
        return counts


# ==============================================================================
# Block
# ==============================================================================

def supply_nets(design):
    nets = {}
    for _, net, use, _, _ in design.pins:
        if use in ("POWER", "GROUND"):
            nets[net] = use
    return nets


def via_geometry(technology, design, name):
    shapes = design.vias.get(name) or technology.vias.get(name)
    if not shapes:
        raise LayoutError(f"{design.path}: via {name} is not defined")
    cuts = [(layer, rect) for layer, rect in shapes if technology.kind.get(layer) == "CUT"]
    if not cuts:
        raise LayoutError(f"via {name} has no cut")
    cut = cuts[0][0]
    order = technology.order(cut)
    lower, upper = technology.layers[order - 1], technology.layers[order + 1]

    def center(layer):
        rects = [rect for shape_layer, rect in shapes if shape_layer == layer]
        if not rects:
            return (0.0, 0.0)
        return ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)

    cut_rect = cuts[0][1]
    cut_area = (cut_rect[2] - cut_rect[0]) * (cut_rect[3] - cut_rect[1])
    return cut, len(cuts), cut_area, (lower, center(lower)), (upper, center(upper))


def read_power_table(path):
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\t"):
        raise LayoutError(f"{path} has no instance table header")
    columns = lines[0].split("\t")
    total = columns.index("total_w")
    for line in lines[1:]:
        fields = line.split("\t")
        table[fields[0]] = float(fields[total])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
    parser.add_argument("--top-power", help="instance power table of the top's sign-off run")
    parser.add_argument("--lane-power", help="instance power table of the lane's sign-off run")
    parser.add_argument("--estimate-mw", type=float, help="block power spread by cell area, without power tables")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=1.08)
    parser.add_argument("--frequency-mhz", type=float, default=117.5)
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--density-fraction", type=float, default=0.70)
    parser.add_argument("--taps", type=int, default=5, help="taps per net on the south edge")
    parser.add_argument("--tap-layer", default="TopMetal2")
    parser.add_argument("--lane-model", choices=("grid", "pins"), default="grid",
                        help="pins: each lane is its abstract's supply pins with its current at one node")
    parser.add_argument("--lane-lef", help="lane abstract, for --lane-model pins")
    parser.add_argument("--cell-drops", action="store_true", help="write the drop at every load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.lane_model == "pins" and not args.lane_lef:
        parser.error("--lane-model pins needs --lane-lef")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        return run(args, out)
    except LayoutError as error:
        return fail(str(error))


def run(args, out):
    technology = Technology([args.tech_lef])
    macros = read_macros(args.lef)
    top = Design(args.top_def)
    lane = Design(args.lane_def)
    errors = []

    print(f"top DEF   {top.path} ({stamp(top.path)})")
    print(f"lane DEF  {lane.path} ({stamp(lane.path)})")
    for layer in technology.layers:
        if layer != "Cont" and layer not in technology.current_density:
            raise LayoutError(f"{args.tech_lef} gives no DCCURRENTDENSITY for {layer}")

    # ------------------------------------------------------------------------------
    # Placement of the lanes
    # ------------------------------------------------------------------------------

    lane_size = (lane.die[2] - lane.die[0], lane.die[3] - lane.die[1])
    placements = {name: (x, y, orientation) for name, (master, x, y, orientation) in top.components.items()
                  if master == lane.name}
    if not placements:
        raise LayoutError(f"the top places no {lane.name}")
    for name, (x, y, orientation) in sorted(placements.items()):
        print(f"lane      {name} at ({x:.2f}, {y:.2f}) {orientation}")

    nets = supply_nets(top)
    lane_nets = supply_nets(lane)
    if sorted(nets.items()) != sorted(lane_nets.items()):
        raise LayoutError(f"supply nets differ: top {nets}, lane {lane_nets}")

    def to_die(owner, x, y):
        if owner == "top":
            return x, y
        px, py, orientation = placements[owner]
        return transform_point(x - lane.die[0], y - lane.die[1], orientation, lane_size[0], lane_size[1], (px, py))

    def rect_to_die(owner, rect):
        if owner == "top":
            return rect
        px, py, orientation = placements[owner]
        local = (rect[0] - lane.die[0], rect[1] - lane.die[1], rect[2] - lane.die[0], rect[3] - lane.die[1])
        return transform_rect(local, orientation, lane_size[0], lane_size[1], (px, py))

    levels = [("top", top)] + [(name, lane) for name in sorted(placements)]

    # ------------------------------------------------------------------------------
    # Power of each instance
    # ------------------------------------------------------------------------------

    def is_load_cell(master):
        macro = macros.get(master)
        if macro is None:
            return False
        if "SPACER" in macro.kind or "ANTENNA" in macro.kind or "WELLTAP" in macro.kind:
            return False
        return macro.kind.startswith("CORE") and not master.startswith(("sg13g2_decap", "sg13g2_fill"))

    def is_sram(master):
        return master in macros and macros[master].kind.startswith("BLOCK")

    for design in (top, lane):
        missing = sorted({master for master, *_ in design.components.values()
                          if master not in macros and master != lane.name})
        if missing:
            raise LayoutError(f"{design.path}: no LEF for {', '.join(missing[:5])}")

    sram_watts = {}
    for master in {m for _, d in levels for m, *_ in d.components.values() if is_sram(m)}:
        if master not in SRAM_DATASHEET:
            raise LayoutError(f"no datasheet power for SRAM {master}")
        per_mhz, leakage = SRAM_DATASHEET[master]
        sram_watts[master] = (per_mhz * args.frequency_mhz * 1e-3 + leakage) * 1e-3

    power = {}
    if args.top_power and args.lane_power:
        tables = {"top": read_power_table(args.top_power), "lane": read_power_table(args.lane_power)}
        print(f"power     {args.top_power} ({stamp(args.top_power)}), {args.lane_power} ({stamp(args.lane_power)})")
        missing = 0
        sram_floor = set()
        for owner, design in levels:
            table = tables["top" if owner == "top" else "lane"]
            for name, (master, *_rest) in design.components.items():
                key = name.replace("\\", "")
                if is_sram(master):
                    if table.get(key, 0.0) <= 0.0:
                        sram_floor.add(master)
                    power[(owner, name)] = table.get(key, 0.0) or sram_watts[master]
                elif is_load_cell(master):
                    if key not in table:
                        missing += 1
                        continue
                    power[(owner, name)] = table[key]
        if missing:
            errors.append(f"{missing} cells have no figure in the power tables")
        source = "sign-off power tables" + (f", datasheet power for {', '.join(sorted(sram_floor))}, which the tables "
                                            "give none" if sram_floor else "")
    elif args.estimate_mw:
        area = {}
        for owner, design in levels:
            for name, (master, *_rest) in design.components.items():
                if is_load_cell(master):
                    width, height = macros[master].size
                    area[(owner, name)] = width * height
                elif is_sram(master):
                    power[(owner, name)] = sram_watts[master]
        spread = args.estimate_mw * 1e-3 - sum(power.values())
        if spread <= 0:
            raise LayoutError("the SRAMs alone exceed the power estimate")
        total_area = sum(area.values())
        for key, value in area.items():
            power[key] = spread * value / total_area
        source = (f"ESTIMATE {args.estimate_mw:g} mW for the block: SRAMs at their datasheet power "
                  f"({sum(power[k] for k in power if k not in area) * 1e3:.1f} mW), the rest by cell area")
        print(f"power     {source}")
    else:
        raise LayoutError("no power tables and no estimate given")

    block_watts = sum(power.values())
    print(f"power     {block_watts * 1e3:.1f} mW at the workload, {block_watts * args.scale * 1e3:.1f} mW "
          f"at {args.scale}x, {block_watts * args.scale / args.supply * 1e3:.1f} mA per rail")

    # ------------------------------------------------------------------------------
    # Lanes as their abstracts
    # ------------------------------------------------------------------------------

    # Each lane's wires, vias and cells give way to the supply pins of its
    # abstract, and its whole current is drawn at one node tied through 1 mOhm
    # to the centre of every pin shape. This is how the sign-off solver
    # attaches a hardened block, so the two can be compared node by node.
    pins_only = args.lane_model == "pins"
    lane_watts = {}
    if pins_only:
        abstract = read_macros([args.lane_lef]).get(lane.name)
        if abstract is None:
            raise LayoutError(f"{args.lane_lef} has no macro {lane.name}")
        if any(abs(a - b) > EPSILON for a, b in zip(abstract.size, lane_size)):
            raise LayoutError(f"{args.lane_lef} gives {lane.name} the size {abstract.size}, the DEF {lane_size}")
        for owner in placements:
            lane_watts[owner] = sum(power.pop(key) for key in [key for key in power if key[0] == owner])
        lanes_text = (f"pins of {Path(args.lane_lef).name} only, each lane's "
                      f"{max(lane_watts.values()) * 1e3:.2f} mW at one node on every pin")
    else:
        lanes_text = "each lane's own grid and cells"
    print(f"lanes     {lanes_text}")

    def star(owner):
        px, py, _ = placements[owner]
        return ("pad", ("TopMetal1", round(px + lane_size[0] / 2, 3), round(py + lane_size[1] / 2, 3), "star"))

    # ------------------------------------------------------------------------------
    # Meshes
    # ------------------------------------------------------------------------------

    meshes = {net: Mesh(technology, net) for net in nets}
    for owner, design in levels:
        if pins_only and owner != "top":
            continue
        for net, layer, rect, shape in design.special_wires:
            if net in meshes and layer in technology.sheet:
                meshes[net].add_wire(layer, rect_to_die(owner, rect), owner)

    lane_pins = defaultdict(list)
    if pins_only:
        for owner in sorted(placements):
            px, py, orientation = placements[owner]
            for pin, (use, shapes) in abstract.supply_pins.items():
                net = next(n for n, u in nets.items() if u == use)
                for layer, rect in shapes:
                    placed = transform_rect(rect, orientation, lane_size[0], lane_size[1], (px, py))
                    meshes[net].add_wire(layer, placed, owner)
                    lane_pins[(owner, net)].append((layer, placed))

    # SRAM supply pins become wires of their net
    sram_pins = defaultdict(list)
    for owner, design in levels:
        if pins_only and owner != "top":
            continue
        for name, (master, x, y, orientation) in design.components.items():
            if not is_sram(master):
                continue
            width, height = macros[master].size
            for pin, (use, shapes) in macros[master].supply_pins.items():
                net = next(n for n, u in nets.items() if u == use)
                for layer, rect in shapes:
                    placed = transform_rect(rect, orientation, width, height, (x, y))
                    index = meshes[net].add_wire(layer, rect_to_die(owner, placed), owner, pin=True)
                    sram_pins[(owner, name, net)].append(index)

    for net, mesh in meshes.items():
        mesh.join_overlaps()

    # Vias
    geometry = {}
    for owner, design in levels:
        if pins_only and owner != "top":
            continue
        for net, name, x, y in design.special_vias:
            if net not in meshes:
                continue
            key = (id(design), name)
            if key not in geometry:
                geometry[key] = via_geometry(technology, design, name)
            cut, count, cut_area, (lower, lower_center), (upper, upper_center) = geometry[key]
            if cut not in technology.cut_ohms:
                continue
            mesh = meshes[net]
            ends = []
            for layer, (dx, dy) in ((lower, lower_center), (upper, upper_center)):
                px, py = to_die(owner, x + dx, y + dy)
                ends.append(mesh.attach(layer, px, py))
            mesh.add_via(cut, count, ends, owner)
            mesh.cut_area[cut] = cut_area

    for (owner, net), shapes in lane_pins.items():
        for layer, rect in shapes:
            ends = [end for end in meshes[net].attach(layer, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                    if end[0] != "pad"]
            meshes[net].add_link(([star(owner)], ends), 1e3, owner)

    # Taps
    taps = defaultdict(list)
    for name, net, use, layer, rect in top.pins:
        if net not in meshes:
            continue
        south = abs(rect[1] - top.die[1]) < EPSILON
        if layer != args.tap_layer or not south:
            errors.append(f"{net} pin on {layer} at ({rect[0]:.2f}, {rect[1]:.2f}) is not a south-edge tap")
            continue
        taps[net].append(rect)
    for net in meshes:
        print(f"taps      {net}: {len(taps[net])} on {args.tap_layer} at x = "
              + ", ".join(f"{(r[0] + r[2]) / 2:.1f}" for r in sorted(taps[net])))
        if len(taps[net]) != args.taps:
            errors.append(f"{net} has {len(taps[net])} south-edge taps, the specification gives {args.taps}")

    for net, mesh in meshes.items():
        for rect in sorted(taps[net]):
            cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            ends = [end for end in mesh.attach(args.tap_layer, cx, cy) if end[0] != "pad"]
            if not ends:
                errors.append(f"{net} tap at ({cx:.2f}, {cy:.2f}) touches no wire of its net")
            mesh.sources.append((rect, ends))

    # ------------------------------------------------------------------------------
    # Loads
    # ------------------------------------------------------------------------------

    results = {}
    for net, mesh in meshes.items():
        use = nets[net]
        started = time.time()
        mesh.build()
        load_nodes, load_amps, load_owner, load_names = [], [], [], []
        unplaced = 0
        for owner, design in levels:
            for name, (master, x, y, orientation) in design.components.items():
                watts = power.get((owner, name))
                if watts is None:
                    continue
                amps = watts * args.scale / args.supply
                macro = macros[master]
                width, height = macro.size
                if is_sram(master):
                    pins = sram_pins[(owner, name, net)]
                    nodes = []
                    for index in pins:
                        ids, positions, _, _ = mesh.node_of[index]
                        nodes.extend(mesh.merged[ids[p]] for p in positions)
                    if not nodes:
                        errors.append(f"SRAM {name} has no {net} pin")
                        continue
                    load_nodes.extend(nodes)
                    load_amps.extend([amps / len(nodes)] * len(nodes))
                    load_owner.extend([owner] * len(nodes))
                    load_names.extend([name] * len(nodes))
                    continue
                pins = [shapes for pin, (pin_use, shapes) in macro.supply_pins.items() if pin_use == use]
                if not pins:
                    raise LayoutError(f"cell {master} has no {use} pin")
                layer, rect = max(pins[0], key=lambda s: (s[1][2] - s[1][0]) * (s[1][3] - s[1][1]))
                placed = transform_rect(rect, orientation, width, height, (x, y))
                cx, cy = to_die(owner, (placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2)
                found = mesh.find(layer, cx, cy)
                if not found:
                    unplaced += 1
                    continue
                load_nodes.append(mesh.node_at(found[0], cx, cy))
                load_amps.append(amps)
                load_owner.append(owner)
                load_names.append(name)
        for owner in sorted(lane_watts):
            load_nodes.append(mesh.pad_ids[star(owner)[1]])
            load_amps.append(lane_watts[owner] * args.scale / args.supply)
            load_owner.append(owner)
            load_names.append(f"{owner} pins")
        if unplaced:
            errors.append(f"{unplaced} cells touch no {net} rail")
        tap_nodes = [(rect, np.unique([mesh.merged[mesh.node_of[index][0][position]] for index, position in ends]))
                     for rect, ends in mesh.sources if ends]
        source_nodes = np.unique(np.concatenate([nodes for _, nodes in tap_nodes])) if tap_nodes \
            else np.array([], dtype=int)
        if not len(source_nodes):
            raise LayoutError(f"{net} has no tap on its grid")
        load_nodes = np.array(load_nodes, dtype=int)
        load_amps = np.array(load_amps)
        mesh.solve(load_nodes, load_amps, source_nodes)
        if mesh.floating_loads:
            errors.append(f"{net}: {mesh.floating_loads} loads with {mesh.floating_amps * 1e3:.2f} mA "
                          "sit on grid islands that reach no tap")
        print(f"mesh      {net}: {mesh.node_count} nodes, {len(mesh.branch_g)} branches, "
              f"{len(load_nodes)} loads, {load_amps.sum() * 1e3:.1f} mA, solved in {time.time() - started:.1f} s")
        mesh.tap_nodes = tap_nodes
        mesh.load_names = load_names
        results[net] = (mesh, load_nodes, load_amps, np.array(load_owner, dtype=object), source_nodes)

    # ==============================================================================
    # Figures
    # ==============================================================================

    limit_mv = args.drop_limit_pct / 100 * args.supply * 1e3
    report = [f"Flat static IR drop and current density at {args.scale}x",
              f"top DEF   {top.path} ({stamp(top.path)})",
              f"lane DEF  {lane.path} ({stamp(lane.path)})",
              f"power     {source}",
              f"block     {block_watts * 1e3:.1f} mW, {block_watts * args.scale / args.supply * 1e3:.1f} mA per rail "
              f"at {args.scale}x",
              f"lanes     {lanes_text}", ""]
    report.append(f"{'net':<6}{'worst drop':>12}{'pct':>8}{'limit':>10}  {'x':>9}{'y':>9}  {'layer':<10}{'where'}")
    layers = technology.layers
    for net, (mesh, load_nodes, load_amps, load_owner, source_nodes) in results.items():
        drop = mesh.drop
        worst_load = int(np.nanargmax(drop[load_nodes]))
        worst = int(load_nodes[worst_load])
        worst_mv = drop[worst] * 1e3
        report.append(f"{net:<6}{worst_mv:>9.2f} mV{worst_mv / args.supply / 10:>7.2f}%{limit_mv:>7.1f} mV  "
                      f"{mesh.x[worst]:>9.2f}{mesh.y[worst]:>9.2f}  {layers[mesh.layer[worst]]:<10}{mesh.owner[worst]} "
                      f"{mesh.load_names[worst_load].replace(chr(92), '')}")
        if worst_mv > limit_mv:
            errors.append(f"{net} drop {worst_mv:.2f} mV over the limit of {limit_mv:.1f} mV")
        tap_current = mesh.tap_amps.sum() * 1e3
        report.append(f"{'':6}taps deliver {tap_current:.1f} mA against {load_amps.sum() * 1e3:.1f} mA of load: "
                      + ", ".join(f"{mesh.tap_amps[nodes].sum() * 1e3:.1f} at x = {(rect[0] + rect[2]) / 2:.0f}"
                                  for rect, nodes in mesh.tap_nodes))

    # Tap map for integration
    tap_rows = [f"# evp_top supply taps, written by power_grid_check.py from {top.path}",
                f"# die origin at the lower left corner, um; current at {args.scale}x the workload power",
                "tap,net,layer,x0_um,y0_um,x1_um,y1_um,current_ma"]
    for net, (mesh, *_rest) in results.items():
        for index, (rect, nodes) in enumerate(sorted(mesh.tap_nodes, key=lambda tap: tap[0][0])):
            tap_rows.append(f"{net}_{index},{net},{args.tap_layer},{rect[0]:.2f},{rect[1]:.2f},{rect[2]:.2f},"
                            f"{rect[3]:.2f},{mesh.tap_amps[nodes].sum() * 1e3:.2f}")
    (out / "tap_map.csv").write_text("\n".join(tap_rows) + "\n")
    report.append(f"tap map   {out / 'tap_map.csv'}")

    # Shares of the levels
    top_layer = technology.order("TopMetal1")
    report += ["", "Drop by level, in mV. Flat: worst at the level's cells, and at the lane's TopMetal1 straps "
               "where the top's TopVia2 land.",
               "Alone: the lane fed at its TopMetal1 straps with ideal supplies, as its own sign-off run sees it.",
               f"{'net':<6}{'level':<10}{'flat':>8}{'at pins':>9}{'alone':>8}"]
    for net, (mesh, load_nodes, load_amps, load_owner, source_nodes) in results.items():
        pins_drop = defaultdict(float)
        for cut, count, (lower, upper), owner in mesh.vias:
            if owner != "top" or cut != "TopVia2":
                continue
            for end in lower:
                if end[0] != "pad" and mesh.wires[end[0]][3] != "top":
                    node = mesh.merged[mesh.node_of[end[0]][0][end[1]]]
                    pins_drop[mesh.wires[end[0]][3]] = max(pins_drop[mesh.wires[end[0]][3]], mesh.drop[node])
        for owner in ["top"] + sorted(placements):
            mask = load_owner == owner
            if not mask.any():
                continue
            worst = np.nanmax(mesh.drop[load_nodes[mask]]) * 1e3
            if owner == "top":
                report.append(f"{net:<6}{owner:<10}{worst:>8.2f}{'':>9}{'':>8}")
                continue
            if pins_only:
                report.append(f"{net:<6}{owner:<10}{worst:>8.2f}{pins_drop.get(owner, 0.0) * 1e3:>9.2f}{'':>8}")
                continue
            members = mesh.owner == owner
            alone = mesh.alone(load_nodes, load_amps, members, members & (mesh.layer == top_layer))
            alone_worst = np.nanmax(alone[load_nodes[mask]]) * 1e3
            report.append(f"{net:<6}{owner:<10}{worst:>8.2f}{pins_drop.get(owner, 0.0) * 1e3:>9.2f}{alone_worst:>8.2f}")

    if args.cell_drops:
        rows = ["net,level,instance,x_um,y_um,drop_mv"]
        for net, (mesh, load_nodes, load_amps, load_owner, source_nodes) in results.items():
            for node, owner, name in zip(load_nodes, load_owner, mesh.load_names):
                rows.append(f"{net},{owner},{name.replace(chr(92), '')},{mesh.x[node]:.3f},{mesh.y[node]:.3f},"
                            f"{mesh.drop[node] * 1e3:.4f}")
        (out / "cell_drops.csv").write_text("\n".join(rows) + "\n")
        report.append(f"cell drops {out / 'cell_drops.csv'}")

    # Connectivity
    report += ["", "Connectivity"]
    for net, (mesh, *_rest) in results.items():
        report.append(f"{net:<6}{mesh.floating_nodes} nodes reach no tap")
        for (cut, level), count in sorted(mesh.dangling().items()):
            report.append(f"{net:<6}{count} {cut} via ends of the {level} land on no metal of the net")

    # Current density
    report += ["", f"Worst current density by layer, against {args.density_fraction:.0%} of DCCURRENTDENSITY",
               f"{'layer':<11}{'net':<6}{'density':>16}{'limit':>16}{'of limit':>10}  {'x':>9}{'y':>9}  "
               f"{'where':<18}{'over':>6}"]
    over_rows = ["layer,net,x_um,y_um,level,density,limit,unit"]
    for layer in layers:
        if layer not in technology.current_density or layer == "Cont":
            continue
        best = None
        over = 0
        for net, (mesh, *_rest) in results.items():
            index = technology.order(layer)
            mask = (mesh.branch_layer == index)
            if not mask.any():
                continue
            if technology.kind[layer] == "CUT":
                area = mesh.cut_area.get(layer, 0.0)
                limit = args.density_fraction * technology.current_density[layer] * area
                value = mesh.branch_current * 1e3 / np.maximum(mesh.branch_measure, 1)
                unit = "mA/cut"
            else:
                limit = args.density_fraction * technology.current_density[layer]
                value = mesh.branch_current * 1e3 / np.maximum(mesh.branch_measure, EPSILON)
                unit = "mA/um"
            value = np.where(mask, value, -1.0)
            for branch in np.flatnonzero(value > limit):
                a = mesh.branch_a[branch]
                over_rows.append(f"{layer},{net},{mesh.x[a]:.2f},{mesh.y[a]:.2f},{mesh.owner[a]},{value[branch]:.5f},"
                                 f"{limit:.5f},{unit}")
                over += 1
            worst = int(np.argmax(value))
            ratio = value[worst] / limit if limit > 0 else float("inf")
            if best is None or ratio > best[0]:
                a = mesh.branch_a[worst]
                kind = "SRAM pin" if mesh.branch_kind[worst] == 1 else ""
                best = (ratio, net, value[worst], limit, unit, mesh.x[a], mesh.y[a], f"{mesh.owner[a]} {kind}".strip())
        if best is None:
            continue
        ratio, net, value, limit, unit, x, y, where = best
        report.append(f"{layer:<11}{net:<6}{value:>9.4f} {unit:<6}{limit:>9.4f} {unit:<6}{ratio:>9.1%}  "
                      f"{x:>9.2f}{y:>9.2f}  {where:<18}{over:>6}")
        if over:
            errors.append(f"{over} {layer} {'arrays' if unit == 'mA/cut' else 'segments'} over the limit, "
                          f"worst {value:.4f} {unit} on {net} against {limit:.4f} {unit}")
    (out / "ir_density_over.csv").write_text("\n".join(over_rows) + "\n")
    report.append(f"over-limit segments and arrays: {out / 'ir_density_over.csv'}")

    picture = out / "ir_drop.png"
    draw(results, top.die, [rect_to_die(name, lane.die) for name in sorted(placements)], limit_mv, picture)
    report += ["", f"drop map  {picture} (VDD left, VSS right, 8 um pixels, ticks at quarters of {limit_mv:.1f} mV, "
               "magenta over it)"]
    report += [""] + [f"FAIL: {error}" for error in errors] + ["PASS" if not errors else "FAIL"]
    text = "\n".join(report) + "\n"
    (out / "ir_flat.rpt").write_text(text)
    print(text, end="")
    return 1 if errors else 0


# ==============================================================================
# Drop map
# ==============================================================================

def draw(results, die, outlines, limit_mv, path, pixel=8.0):
    columns = int(math.ceil((die[2] - die[0]) / pixel))
    rows = int(math.ceil((die[3] - die[1]) / pixel))
    panels = []
    for net, (mesh, *_rest) in results.items():
        image = np.full((rows, columns), np.nan)
        valid = ~np.isnan(mesh.drop)
        cx = np.clip(((mesh.x[valid] - die[0]) / pixel).astype(int), 0, columns - 1)
        cy = np.clip(((mesh.y[valid] - die[1]) / pixel).astype(int), 0, rows - 1)
        flat = np.full(rows * columns, -np.inf)
        np.maximum.at(flat, (rows - 1 - cy) * columns + cx, mesh.drop[valid] * 1e3)
        image = flat.reshape(rows, columns)
        image[np.isinf(image)] = np.nan

        # Rails lie 7.56 um apart, so fill the empty pixels between them
        for _ in range(3):
            empty = np.isnan(image)
            if not empty.any():
                break
            padded = np.pad(image, 1, constant_values=np.nan)
            neighbours = np.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                   for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
            with np.errstate(all="ignore"):
                fill = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
            fill[np.isinf(fill)] = np.nan
            image[empty] = fill[empty]
        rgb = colour(image / limit_mv)
        for rect in outlines:
            x1, x2 = int((rect[0] - die[0]) / pixel), min(int((rect[2] - die[0]) / pixel), columns - 1)
            y1, y2 = rows - 1 - min(int((rect[3] - die[1]) / pixel), rows - 1), rows - 1 - int((rect[1] - die[1]) / pixel)
            rgb[y1, x1:x2 + 1] = 0
            rgb[y2, x1:x2 + 1] = 0
            rgb[y1:y2 + 1, x1] = 0
            rgb[y1:y2 + 1, x2] = 0
        panels.append(rgb)
        panels.append(np.full((rows, 8, 3), 255, dtype=np.uint8))
    picture = np.concatenate(panels[:-1], axis=1)
    scale = colour(np.tile(np.linspace(0, 1.1, picture.shape[1]), (12, 1)))
    for quarter in range(5):
        scale[:4, min(int(quarter / 4 / 1.1 * picture.shape[1]), picture.shape[1] - 1)] = 0
    picture = np.concatenate([picture, np.full((6, picture.shape[1], 3), 255, dtype=np.uint8), scale])
    write_png(path, picture)


def colour(fraction):
    stops = np.array([[0.0, 40, 40, 160], [0.35, 40, 150, 220], [0.6, 60, 190, 80],
                      [0.8, 240, 220, 40], [1.0, 220, 40, 30]])
    rgb = np.zeros(fraction.shape + (3,), dtype=np.uint8)
    clipped = np.clip(np.nan_to_num(fraction), 0, 1)
    for channel in range(3):
        rgb[..., channel] = np.interp(clipped, stops[:, 0], stops[:, channel + 1]).astype(np.uint8)
    rgb[fraction > 1.0] = (230, 0, 230)
    rgb[np.isnan(fraction)] = (235, 235, 235)
    return rgb


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    sys.exit(main())
