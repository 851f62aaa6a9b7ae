#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed lane held to its floorplan and scan targets, layers to the outline
# ==============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

# A placed lane carries repair buffers on top of the scanned netlist, so its
# utilization may rise this far over the floorplan's target, never fall below.
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.10

ORIENTATION_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PIN_EDGE_AT_BOTTOM = {"N", "FN"}

# Shapes are drawn on a 5 nm grid, so anything past the outline is a fault.
OUTLINE_TOLERANCE = 0.0005


def read_settings(folder):
    files = sorted(Path(folder).glob("*.tcl"))
    script = "".join(f"source {{{path}}}\n" for path in files)
    script += 'foreach name [lsort [info vars]] { if {[array exists $name]} continue; puts "$name\\t[set $name]\\n\\0" }\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for record in result.stdout.split("\n\0"):
        record = record.strip("\n")
        if "\t" in record:
            name, value = record.split("\t", 1)
            settings[name] = value
    return settings


def tcl_list(text):
    return text.split()


def read_lef_sizes(paths):
    sizes = {}
    layers = []
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        layers += re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)
    return sizes, layers


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components[name] = (master, float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3))
        else:
            components[name] = (master, None, None, None)

    pins = {}
    for name, rest in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section("PINS"), re.S | re.M):
        use = re.search(r"\+ USE (\S+)", rest)
        ports = []
        for port in re.split(r"\+ PORT", rest):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", port)
            if not place:
                continue
            px, py = float(place.group(1)), float(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                xs = sorted([float(x1), float(x2)])
                ys = sorted([float(y1), float(y2)])
                if place.group(3) in ("N", "S", "FN", "FS"):
                    box = (px + xs[0], py + ys[0], px + xs[1], py + ys[1])
                else:
                    box = (px + ys[0], py + xs[0], px + ys[1], py + xs[1])
                ports.append((layer, tuple(v / scale for v in box)))
        pins[name] = (use.group(1) if use else "SIGNAL", ports)

    nets = {}
    routed_layers = set()
    for name, rest in re.findall(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
        head = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))

    special_vias = []
    for body in re.findall(r"^\s*- \S+(.*?);", section("SPECIALNETS"), re.S | re.M):
        for x, y, via in re.findall(r"\( (\S+) (\S+) \) (\S*[Vv][Ii][Aa]\S*)", body):
            special_vias.append((float(x) / scale, float(y) / scale, via))
    return dict(die=die, components=components, pins=pins, nets=nets,
                routed_layers=routed_layers, special_vias=special_vias)


def read_die(path):
    with open(path) as handle:
        head = handle.read(1 << 20)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    return [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head).groups()]


def check_layers(gds_path, def_path):
    """Bounding box of every layer of a GDS against the outline of its DEF."""
    import klayout.db

    die = read_die(def_path)
    layout = klayout.db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {gds_path} has {len(tops)} top cells")
        return 1
    top = tops[0]
    print(f"outline of {top.name} ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um")
    print(f"{'layer':<10} {'x min':>10} {'y min':>10} {'x max':>10} {'y max':>10} {'past':>7}")
    failures = 0
    layers = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        layers += 1
        info = layout.get_info(index)
        past = max(die[0] - box.left, die[1] - box.bottom, box.right - die[2], box.top - die[3])
        mark = ""
        if past > OUTLINE_TOLERANCE:
            failures += 1
            mark = "  FAIL"
        print(f"{info.layer}/{info.datatype:<7} {box.left:10.3f} {box.bottom:10.3f} {box.right:10.3f} {box.top:10.3f} "
              f"{max(past, 0.0):7.3f}{mark}")
    if not layers:
        print(f"FAIL {gds_path} holds no shapes")
        return 1
    if failures:
        print(f"check_floorplan: {failures} layers reach past the outline of {top.name}")
        return 1
    print(f"check_floorplan: all {layers} layers of {top.name} lie inside the outline")
    return 0


def read_spare_map(path):
    if not Path(path).is_file():
        raise SystemExit(f"check_floorplan: spare cell map {path} is missing")
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"]:
        raise SystemExit(f"check_floorplan: {path} is no spare cell map")
    return [tuple(line.split("\t")[:2]) for line in lines[1:] if line]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--gds", help="check only that every layer of this GDS lies inside the DEF's outline")
    parser.add_argument("--spare-map", help="spare cells of the level, whose flops stay off the chains")
    parser.add_argument("--fault-off-chain", type=int, help="take the middle flop of this chain off it")
    args = parser.parse_args()
    if args.gds:
        return check_layers(args.gds, args.def_path)
    if not args.settings or not args.lef:
        parser.error("--settings and --lef are required without --gds")

    settings = read_settings(args.settings)
    sizes, routing_layers = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    # ------------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------------

    width = float(settings["die_width"])
    height = float(settings["die_height"])
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    die = design["die"]
    if abs(die[2] - die[0] - width) > 0.01 or abs(die[3] - die[1] - height) > 0.01:
        fail(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, settings {width} x {height} um")
    core = (margin_x, margin_y, width - margin_x, height - margin_y)

    # ------------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------------

    halo_pin = float(settings["sram_halo_pin_edge"])
    halo_side = float(settings["sram_halo_side"])
    keepouts = []
    bands = []
    macro_area = 0.0
    srams = [(name, parts) for name, parts in design["components"].items()
             if parts[0] in sizes and sizes[parts[0]][1] > 50]
    for prefix, orientation, north in zip(tcl_list(settings["sram_instances"]),
                                          tcl_list(settings["sram_orientations"]), (True, False)):
        found = [(name, parts) for name, parts in srams if name.replace("\\", "").startswith(prefix + ".")]
        if len(found) != 1:
            fail(f"{len(found)} SRAMs match {prefix}")
            continue
        name, (master, x, y, placed) = found[0]
        sram_width, sram_height = sizes[master]
        macro_area += sram_width * sram_height
        if placed != ORIENTATION_NAMES[orientation]:
            fail(f"SRAM {name} is placed {placed}, the floorplan wants {ORIENTATION_NAMES[orientation]}")
        pin_edge_at_bottom = placed in PIN_EDGE_AT_BOTTOM
        if pin_edge_at_bottom != north:
            fail(f"SRAM {name} turns its pin edge away from the middle of the lane")
        want_y = core[3] - sram_height if north else core[1]
        if abs(x - core[0]) > 0.01 or abs(y - want_y) > 0.01:
            fail(f"SRAM {name} at ({x:.2f}, {y:.2f}), not flush with the west and {'north' if north else 'south'} core edges")
        box = (x, y, x + sram_width, y + sram_height)
        if north:
            keepouts.append((x, y - halo_pin, x + sram_width + halo_side, y + sram_height))
            bands.append((x, y - halo_pin, x + sram_width, y))
        else:
            keepouts.append((x, y, x + sram_width + halo_side, y + sram_height + halo_pin))
            bands.append((x, y + sram_height, x + sram_width, y + sram_height + halo_pin))

    # ------------------------------------------------------------------------------
    # Keep-outs and utilization
    # ------------------------------------------------------------------------------

    cell_area = 0.0
    intruders = []
    for name, (master, x, y, placed) in design["components"].items():
        if master not in sizes or (master, x, y, placed) in [parts for _, parts in srams]:
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if x is None:
            fail(f"cell {name} is not placed")
            continue
        cell_width, cell_height = sizes[master]
        cell_area += cell_width * cell_height
        box = (x, y, x + cell_width, y + cell_height)
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    if intruders:
        fail(f"{len(intruders)} cells inside SRAM halos, such as {intruders[0]}")

    vias = [via for via in design["special_vias"] if any(
        band[0] <= via[0] <= band[2] and band[1] <= via[1] <= band[3] for band in bands)]
    if vias:
        fail(f"{len(vias)} supply vias in the SRAM pin-edge bands, such as {vias[0][2]} at ({vias[0][0]}, {vias[0][1]})")

    free = (core[2] - core[0]) * (core[3] - core[1]) - sum(
        (k[2] - k[0]) * (k[3] - k[1]) for k in keepouts)
    target = float(settings["utilization_target"])
    utilization = cell_area / free if free > 0 else 0.0
    print(f"utilization {utilization:.3f} (target {target})")
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        fail(f"utilization {utilization:.3f} outside {target - UTILIZATION_BELOW:.2f} to {target + UTILIZATION_ABOVE:.2f}")

    # ------------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------------

    strip = float(settings["port_strip"])
    port_layers = tcl_list(settings["port_layers"])
    south_start = max([die[2] - strip] + [keepout[2] for keepout in keepouts if keepout[1] <= core[1] + 0.01])
    groups = tcl_list(settings["port_order"])
    placed_ports = []
    for name, (use, ports) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            straps = {}
            for layer, box in ports:
                full = box[1] <= die[1] + 0.01 and box[3] >= die[3] - 0.01
                straps[(layer, box[0], box[2])] = straps.get((layer, box[0], box[2]), False) or full
            for (layer, left, right), full in straps.items():
                if layer != "TopMetal1" or not full:
                    fail(f"supply pin {name} at x {left:.2f} on {layer} is no full-height TopMetal1 strap")
            continue
        for layer, box in ports:
            if not (box[1] <= die[1] + 0.01 and box[0] >= south_start and layer in port_layers):
                fail(f"port {name} on {layer} at ({box[0]:.2f}, {box[1]:.2f}) lies outside the south edge's port strip")
            plain = name.replace("\\", "")
            group = next((index for index, pattern in enumerate(groups) if fnmatch.fnmatchcase(plain, pattern)), None)
            if group is None:
                fail(f"port {name} has no place in the port order")
            else:
                placed_ports.append((-box[0], group, name))

    # From the southeast corner westward the ports follow the order of the settings.
    placed_ports.sort()
    for (_, group, name), (_, next_group, next_name) in zip(placed_ports, placed_ports[1:]):
        if next_group < group:
            fail(f"port {next_name} stands west of {name}, against the port order")
            break

    # ------------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------------

    lowest = settings["routing_layer_min"]
    highest = settings["routing_layer_max"]
    if highest != "TopMetal1" or lowest not in routing_layers:
        fail(f"routing layers {lowest} to {highest}, the lane routes up to TopMetal1")
    allowed = routing_layers[:routing_layers.index("TopMetal1") + 1] if "TopMetal1" in routing_layers else []
    above = sorted(layer for layer in design["routed_layers"] if layer in routing_layers and layer not in allowed)
    if above:
        fail(f"signal wires on {', '.join(above)}, above TopMetal1")

    # ------------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------------

    scan_masters = set(tcl_list(settings["scan_twins"])[1::2])
    flops = {name for name, parts in design["components"].items() if parts[0] in scan_masters}
    first_stage = settings["synchronizer_first"].replace("*", ".*")
    chains = int(settings["scan_chains"])

    # The spare flops of the map stay off the chains; every other scan flop
    # must be on one.
    spares = set()
    if args.spare_map:
        for name, cell in read_spare_map(args.spare_map):
            if design["components"].get(name, ("",))[0] != cell:
                fail(f"spare {name} ({cell}) of the map is not in the layout")
            elif name in flops:
                spares.add(name)

    pin_net = {}
    loads = {}

    def index_nets():
        pin_net.clear()
        loads.clear()
        for net, connections in design["nets"].items():
            loads[net] = connections
            for instance, pin in connections:
                pin_net[(instance, pin)] = net

    def follow(net, port):
        """The next scan flop behind a net, through buffers and inverters, with the inversions on the way."""
        queue, visited, found, reached = [(net, 0)], set(), None, False
        while queue:
            current, inversions = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                master = design["components"].get(instance, ("",))[0]
                if (instance, pin) == ("PIN", port):
                    reached = True
                elif pin == "SCD" and instance in flops and found is None:
                    found = (instance, inversions)
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    queue.append((pin_net.get((instance, "X")), inversions))
                elif pin == "A" and re.match(r"sg13g2_inv", master):
                    queue.append((pin_net.get((instance, "Y")), inversions + 1))
        return found, reached

    def trace(chain):
        """Flops of one chain in order, whether it reaches its port, and its inversions."""
        port = f"{settings['scan_out_port']}[{chain}]"
        net = pin_net.get(("PIN", f"{settings['scan_in_port']}[{chain}]"))
        members, inverted, reached = [], 0, False
        while net is not None:
            found, reached = follow(net, port)
            if found is None or reached:
                break
            flop, inversions = found
            inverted += inversions % 2
            if flop in members:
                break
            members.append(flop)
            net = pin_net.get((flop, "Q"))
        return members, reached, inverted

    index_nets()

    # Bad input: the middle flop of a chain leaves it, and the flop after it
    # takes over its scan input, so the chain still runs from port to port.
    if args.fault_off_chain is not None:
        members, _, _ = trace(args.fault_off_chain)
        if len(members) < 3:
            fail(f"chain {args.fault_off_chain} is too short to take a flop off")
        else:
            victim, after = members[len(members) // 2], members[len(members) // 2 + 1]
            entry = pin_net[(victim, "SCD")]
            design["nets"][entry].remove((victim, "SCD"))
            design["nets"][pin_net[(after, "SCD")]].remove((after, "SCD"))
            design["nets"][entry].append((after, "SCD"))
            index_nets()
            print(f"fault: {victim} taken off chain {args.fault_off_chain}, {after} takes its scan input")

    seen = set()
    lengths = []
    for chain in range(chains):
        port = f"{settings['scan_out_port']}[{chain}]"
        members, reached, inverted = trace(chain)
        twice = [flop for flop in members if flop in seen]
        if twice:
            fail(f"flop {twice[0]} sits in two chains")
        seen.update(members)
        if not reached:
            fail(f"chain {chain} does not reach {port}")
        if members and re.fullmatch(first_stage, members[-1].replace("\\", "")):
            fail(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        lengths.append(len(members))
        if inverted:
            print(f"chain {chain} inverts between {inverted} pairs of flops")
    functional = flops - spares
    print(f"scan chains {lengths}, {len(functional)} scan flops, {len(spares)} spare flops left out")
    chained_spares = sorted(seen & spares)
    if chained_spares:
        fail(f"{len(chained_spares)} spare flops of the map sit in a chain, such as {chained_spares[0]}")
    unchained = sorted(functional - seen)
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    if lengths and max(lengths) - min(lengths) > 2:
        fail(f"chains of {lengths} flops are not balanced")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
