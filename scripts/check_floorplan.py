#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

import floorplan

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}

# PIN RULES
# Port prefix, edge, and the part of that edge it must keep to.
PIN_RULES = [
    (("dma_in_", "dma_ccmd_", "dma_crsp_"), "west", "south half"),
    (("dma_out_", "dma_xcmd_", "dma_xrsp_"), "west", "north half"),
    (("axi_aw", "axi_w", "axi_b"), "east", "below read"),
    (("axi_ar", "axi_r"), "east", "below keep-out"),
    (("axil_", "irq", "clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_in", "scan_out"), "south", "any"),
]
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M5", "M7")}

# MACRO RULES
# Each pair stands back to back with its pins facing outward: the west macro unmirrored, the
# east one mirrored about the y axis (pins turned east).
MACRO_PAIRS = [("u_rob0", "u_rob1"), ("u_hdr_line0", "u_hdr_line1"), ("u_wr_stage0", "u_wr_stage1")]
SINGLE_MACROS = {"u_hdr_tag0": "N", "u_hdr_tag1": "N", "u_hdr_tag2": "N", "u_hdr_tag3": "N"}

ROTATED = {"E", "W", "FE", "FW"}


# LEF
def read_lefs(folder):
    masters = {}
    widths = {}
    name = pin = layer = None
    for path in sorted(folder.glob("*.lef")):
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                layer = None
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters, widths


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def path_shapes(tokens, widths, special):
    shapes = []
    layer = width = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            point = None
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            else:
                width = None
            continue
        if token == "(" and layer:
            x, y = tokens[index + 1], tokens[index + 2]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            index += 3
            while tokens[index] != ")":
                index += 1
            if point is not None:
                shapes.append(("wire", layer, width, point, (x, y)))
            point = (x, y)
        elif token == "RECT" and layer and tokens[index + 1] == "(" and point is not None:
            # A routed patch: RECT ( dx1 dy1 dx2 dy2 ) around the last point.
            numbers = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append(("rect", layer, None, (point[0] + numbers[0], point[1] + numbers[1]),
                           (point[0] + numbers[2], point[1] + numbers[3])))
        elif token == "RECT" and layer:
            numbers = [int(value) for value in tokens[index + 2:index + 8] if value not in "()"]
            shapes.append(("rect", layer, None, (numbers[0], numbers[1]), (numbers[2], numbers[3])))
        elif layer and point is not None and tokens[index - 1] == ")" and token not in ("+", "NEW", "(", ";"):
            shapes.append(("via", token, None, point, point))
        index += 1
    return shapes


def via_rects(tokens):
    rects = []
    if "VIARULE" in tokens:
        def numbers(key, count):
            start = tokens.index(key) + 1
            return [int(value) for value in tokens[start:start + count]]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        enclosure = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
        bottom, _, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        rects.append((bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]))
        rects.append((top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]))
    for index, token in enumerate(tokens):
        if token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
            rects.append((tokens[index + 1], *values[:4]))
    return rects


def read_def(path, widths):
    design = {"components": {}, "pins": {}, "shapes": [], "nets": {}, "vias": {}, "net_layers": set(),
              "rows": [], "blockages": []}
    section = None
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                design["die"] = tuple(values[:4])
            elif words[0] == "ROW" and words[6:11:2] == ["DO", "BY", "STEP"]:
                count_x, count_y, step_x, step_y = (int(words[index]) for index in (7, 9, 11, 12))
                design["rows"].append((int(words[3]), int(words[4]), count_x, count_y, step_x, step_y))
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
                body = []
                for inner in lines:
                    if inner.strip().startswith("END " + section):
                        break
                    body.append(inner)
                read_section(design, section, body, widths)
    return design


def read_section(design, section, body, widths):
    for tokens in statements(body):
        if tokens[0] != "-":
            continue
        name = tokens[1]
        if section == "VIAS":
            design["vias"][name] = via_rects(tokens)
        elif section == "COMPONENTS":
            placed = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")]
            place = None
            if placed:
                index = placed[0]
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            design["components"][name] = {"master": tokens[2], "place": place}
        elif section == "BLOCKAGES":
            if name == "PLACEMENT":
                for index, token in enumerate(tokens):
                    if token == "RECT":
                        design["blockages"].append(tuple(int(tokens[index + k]) for k in (2, 3, 6, 7)))
        elif section == "PINS":
            pin = {"use": "SIGNAL", "direction": "INPUT", "ports": []}
            layer = None
            for index, token in enumerate(tokens):
                if token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "LAYER":
                    layer = (tokens[index + 1], *[int(tokens[index + k]) for k in (3, 4, 7, 8)])
                elif token in ("PLACED", "FIXED") and layer:
                    pin["ports"].append((layer, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]))
                    layer = None
            design["pins"][name] = pin
        elif section in ("SPECIALNETS", "NETS"):
            split = tokens.index("+") if "+" in tokens else len(tokens)
            if section == "NETS":
                connections = []
                index = 2
                while index < split:
                    if tokens[index] == "(":
                        connections.append((tokens[index + 1], tokens[index + 2]))
                        index += 4
                    else:
                        index += 1
                design["nets"][name] = connections
            for shape in path_shapes(tokens[split:], widths, section == "SPECIALNETS"):
                design["shapes"].append((name, section == "SPECIALNETS", shape))
                if section == "NETS" and shape[0] != "via":
                    design["net_layers"].add(shape[1])


def shape_rects(shape, design, widths):
    kind, layer, width, start, end = shape
    if kind == "via":
        return [(rect[0], start[0] + rect[1], start[1] + rect[2], start[0] + rect[3], start[1] + rect[4])
                for rect in design["vias"].get(layer, [])]
    if kind == "rect":
        return [(layer, start[0], start[1], end[0], end[1])]
    special = width is not None
    half = (width if special else round(widths.get(layer, 0) * design["dbu"])) / 2
    extend = 0 if special else half
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if y0 == y1:
        return [(layer, x0 - extend, y0 - half, x1 + extend, y1 + half)]
    return [(layer, x0 - half, y0 - extend, x1 + half, y1 + extend)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters, dbu):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


# CHECKS
class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def find_macro(components, masters, name):
    pattern = re.compile(r"(^|[./])" + re.escape(name) + r"([./\\]|$)")
    found = [key for key, component in components.items()
             if masters[component["master"]]["class"].startswith("BLOCK") and pattern.search(key.replace("\\", ""))]
    return found[0] if len(found) == 1 else None


def check_macros(check, design, masters, core):
    components = design["components"]
    dbu = design["dbu"]
    site = round(floorplan.site_size(floorplan.settings())[0] * dbu)
    for west_name, east_name in MACRO_PAIRS:
        west = find_macro(components, masters, west_name)
        east = find_macro(components, masters, east_name)
        if not check.expect(west and east, f"macro pair {west_name}/{east_name} not found"):
            continue
        west_box = component_box(components[west], masters, dbu)
        east_box = component_box(components[east], masters, dbu)
        check.expect(components[west]["place"][2] == "N", f"{west_name} is {components[west]['place'][2]}, not N")
        check.expect(components[east]["place"][2] == "FN", f"{east_name} is {components[east]['place'][2]}, not FN")
        check.expect(0 <= east_box[0] - west_box[2] < 4 * site and west_box[1] == east_box[1],
                     f"{west_name} and {east_name} are not back to back")
    for name, orient in SINGLE_MACROS.items():
        instance = find_macro(components, masters, name)
        if check.expect(instance, f"macro {name} not found"):
            check.expect(components[instance]["place"][2] == orient,
                         f"{name} is {components[instance]['place'][2]}, not {orient}")
    for name, component in components.items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            box = component_box(component, masters, dbu)
            check.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                         f"macro {name} lies outside the core")


def pin_rule(name):
    base = name.split("[")[0]
    return next((rule for rule in PIN_RULES if any(base == prefix or base.startswith(prefix)
                                                    and (prefix.endswith("_") or prefix.startswith("axi_"))
                                                    for prefix in rule[0])), None)


def pin_edge(port, die):
    _, x, y, _ = port
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(check, design, keepout):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    placed = defaultdict(list)
    bus_bits = defaultdict(list)
    edge_pins = defaultdict(list)
    spans = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = pin_rule(name)
        if not check.expect(rule and pin["ports"], f"pin {name} has no rule or no place"):
            continue
        port = pin["ports"][0]
        layer = port[0][0]
        edge = pin_edge(port, die)
        check.expect(layer not in SUPPLY_LAYERS, f"signal pin {name} on {layer}")
        check.expect(edge == rule[1], f"pin {name} on the {edge} edge, not {rule[1]}")
        check.expect(layer in EDGE_LAYERS.get(edge, ()), f"pin {name} on {layer} at the {edge} edge")
        position = port[2] if edge in ("west", "east") else port[1]
        placed[rule[2]].append((position, name))
        edge_pins[edge].append(name)
        spans[rule[2]].append((position, layer))
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bus_bits[match.group(1)].append((int(match.group(2)), position))
    for position, name in placed["south half"]:
        check.expect(position < middle, f"pin {name} not in the south half")
    for position, name in placed["north half"]:
        check.expect(position > middle, f"pin {name} not in the north half")
    read_low = min((position for position, _ in placed["below keep-out"]), default=None)
    for position, name in placed["below read"]:
        check.expect(read_low is not None and position < read_low, f"pin {name} not south of the read channels")
    for position, name in placed["below keep-out"]:
        check.expect(position < keepout[1], f"pin {name} not below the keep-out")
    for bus, bits in bus_bits.items():
        positions = [position for _, position in sorted(bits)]
        check.expect(positions == sorted(positions), f"bus {bus} is not in bit order")
    for part, pins in spans.items():
        layers = [layer for _, layer in sorted(pins)]
        check.expect(all(a != b for a, b in zip(layers, layers[1:])), f"pin layers do not alternate ({part})")
    return {edge: len(pins) for edge, pins in edge_pins.items()}


def check_keepout(check, design, masters, widths, keepout):
    for name, component in design["components"].items():
        if component["place"]:
            box = component_box(component, masters, design["dbu"])
            check.expect(not overlaps(box, keepout), f"cell {name} in the keep-out")
    for net, _, shape in design["shapes"]:
        for rect in shape_rects(shape, design, widths):
            if rect[0] in SIGNAL_LAYERS:
                check.expect(not overlaps(rect[1:], keepout), f"{rect[0]} shape of {net} in the keep-out")
    for name, pin in design["pins"].items():
        for (layer, x0, y0, x1, y1), x, y, _ in pin["ports"]:
            if layer in SIGNAL_LAYERS:
                check.expect(not overlaps((x + x0, y + y0, x + x1, y + y1), keepout), f"pin {name} in the keep-out")


def check_chains(check, design, masters, chain_count):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                direction = "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
            else:
                direction = masters[components[instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master_of(instance):
        return masters[components[instance]["master"]]

    def is_repeater(instance):
        master = master_of(instance)
        signal = [pin for pin in master["pins"] if pin not in ("VDD", "VSS")]
        return len(signal) == 2 and components[instance]["master"].startswith(("BUF", "INV", "CKINV", "HB"))

    def clock_root(net, depth=0):
        while net and depth < 64:
            depth += 1
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = master_of(instance)
            if "CLK" in master["pins"]:
                net = pin_net.get((instance, "CLK"))
            else:
                inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
                if len(inputs) != 1:
                    return None
                net = pin_net.get((instance, inputs[0]))
        return None

    def reachable(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif is_repeater(instance):
                    outputs = [name for name, direction in master_of(instance)["pins"].items() if direction == "OUTPUT"]
                    queue.append(pin_net.get((instance, outputs[0])))
        return found

    lengths = []
    for index in range(chain_count):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        net = start
        flops = []
        while net is not None and len(flops) <= len(components):
            ends = reachable(net)
            scan_inputs = [end for end in ends if end[1] == "SI"]
            if len(scan_inputs) == 1:
                flops.append(scan_inputs[0][0])
                output = "QN" if "QN" in master_of(flops[-1])["pins"] else "Q"
                net = pin_net.get((flops[-1], output))
                continue
            check.expect(not scan_inputs, f"chain {index} branches after {len(flops)} flops")
            check.expect(("PIN", f"scan_out[{index}]") in ends, f"chain {index} does not reach scan_out[{index}]")
            break
        if not check.expect(flops, f"chain {index} has no flops"):
            continue
        roots = {clock_root(pin_net.get((flop, "CLK"))) for flop in flops}
        check.expect(len(roots) == 1 and None not in roots, f"chain {index} mixes clocks {sorted(map(str, roots))}")
        check.expect(not re.search(r"(^|[./])u_[^./]*sync", flops[-1]), f"chain {index} ends on a synchronizer")
        lengths.append((index, next(iter(roots)), len(flops)))
    scan_flops = sum(1 for component in components.values() if component["master"].startswith("SDF"))
    check.expect(sum(length for _, _, length in lengths) == scan_flops,
                 f"chains hold {sum(length for _, _, length in lengths)} of {scan_flops} scan flops")
    return lengths


def check_reference(check, design, reference, masters):
    check.expect(design["die"] == reference["die"], "die differs from the reference")
    for name, component in reference["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            check.expect(design["components"].get(name) == component, f"macro {name} differs from the reference")
    for name, pin in reference["pins"].items():
        check.expect(design["pins"].get(name, {}).get("ports") == pin["ports"], f"pin {name} differs from the reference")


# SPARE CELLS
SPARE_SETTINGS = ("SPARE_PITCH_UM", "SPARE_BOX_UM", "SPARE_RASTER_UM", "SPARE_PREFIX", "SPARE_VT", "SPARE_CELLS")


def tcl_round(value):
    # Halves are rounded away from zero as the spare-cell stage does, not to even as Python does.
    fraction, whole = math.modf(abs(value))
    return int(math.copysign(whole + (fraction >= 0.5), value))


def spare_settings(check):
    missing = [name for name in SPARE_SETTINGS if not os.environ.get(name, "").strip()]
    if not check.expect(not missing, f"spare check impossible: {', '.join(missing)} not set"):
        return None
    spares = {name: os.environ[name].strip() for name in SPARE_SETTINGS}
    spares["kinds"] = {}
    for pair in spares["SPARE_CELLS"].split():
        kind, _, cell = pair.partition(":")
        if not check.expect(kind and cell, f"spare check impossible: SPARE_CELLS entry {pair} is not NAME:CELL"):
            return None
        spares["kinds"][kind] = f"{cell}_ASAP7_75t_{spares['SPARE_VT']}"
    return spares


def spare_instances(design, prefix):
    pattern = re.compile(re.escape(prefix) + r"_(x(\d+)y(\d+))_([A-Za-z0-9]+)")
    found = {}
    odd = []
    for name, component in design["components"].items():
        if not name.startswith(prefix + "_"):
            continue
        match = pattern.fullmatch(name)
        if match and component["place"]:
            found[name] = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
        else:
            odd.append(name)
    return found, odd


def pin_nets(design):
    return {(instance, pin): net for net, connections in design["nets"].items() for instance, pin in connections}


def spare_use(design, masters, found, pin_net):
    uses = {}
    for name, (_, _, _, kind) in found.items():
        cluster = name[:-len(kind) - 1]
        master = design["components"][name]["master"]
        tie = f"{cluster}_tie_{'hi' if master.startswith(('NAND2', 'AO22')) else 'lo'}"
        uses[name] = None
        for pin, direction in masters[master]["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and kind in ("lo", "hi"):
                # A tie cell always drives its own tie net. It counts as used once that net leaves the cluster.
                own = f"{cluster}_tie_{kind}"
                outside = [instance for instance, _ in design["nets"].get(own, [])
                           if not instance.startswith(cluster + "_")]
                if net != own or outside:
                    uses[name] = f"{pin} on {net}" if net != own else f"{own} reaches {outside[0]}"
            elif direction == "OUTPUT" and net:
                uses[name] = f"{pin} on {net}"
            elif direction == "INPUT" and pin != "CLK" and net != tie:
                uses[name] = f"{pin} on {net or 'no net'}"
    return uses


def spare_grid(design, masters, values, spares):
    dbu = design["dbu"]
    site = [round(value * dbu) for value in floorplan.site_size(values)]
    rows = [(x, y, x + (count_x - 1) * step_x + site[0], y + (count_y - 1) * step_y + site[1])
            for x, y, count_x, count_y, step_x, step_y in design["rows"]]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))

    # Steps and raster
    pitch = float(spares["SPARE_PITCH_UM"]) * dbu
    columns = max(1, tcl_round((core[2] - core[0]) / pitch))
    lines = max(1, tcl_round((core[3] - core[1]) / pitch))
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / lines
    half = tcl_round(float(spares["SPARE_BOX_UM"]) * dbu / 2)
    raster = tcl_round(float(spares["SPARE_RASTER_UM"]) * dbu)

    # Macro halos and placement blockages
    halo = tcl_round(float(values["FP_MACRO_HALO_UM"]) * dbu)
    blocked = list(design["blockages"])
    for component in design["components"].values():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            box = component_box(component, masters, dbu)
            blocked.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))

    # Cluster points, nearest to the grid cell centre first
    span_x = int(step_x / 2 / raster)
    span_y = int(step_y / 2 / raster)
    offsets = sorted(((i, j) for i in range(-span_x, span_x + 1) for j in range(-span_y, span_y + 1)),
                     key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset[1], offset[0]))
    points = {}
    for row in range(lines):
        for column in range(columns):
            centre_x = core[0] + (column + 0.5) * step_x
            centre_y = core[1] + (row + 0.5) * step_y
            for i, j in offsets:
                x = tcl_round(centre_x + i * raster)
                y = tcl_round(centre_y + j * raster)
                box = (x - half, y - half, x + half, y + half)
                inside = core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
                if inside and not any(overlaps(box, other) for other in blocked):
                    points[(column, row)] = (x, y)
                    break
    return {"core": core, "size": (columns, lines), "step": (step_x, step_y), "blocked": blocked, "points": points}


def spare_reach(grid, centres, dbu):
    core = grid["core"]
    farthest = (0, None)
    for x in range(core[0], core[2] + 1, dbu):
        blocked = [box for box in grid["blocked"] if box[0] < x < box[2]]
        for y in range(core[1], core[3] + 1, dbu):
            if any(box[1] < y < box[3] for box in blocked):
                continue
            distance = min(((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres), default=math.inf)
            if distance > farthest[0]:
                farthest = (distance, (x, y))
    return math.sqrt(farthest[0]) / dbu, farthest[1]


def check_spares(check, design, masters, values, cell_area, free):
    spares = spare_settings(check)
    if spares is None:
        return []
    if not check.expect(design["rows"], "spare check impossible: the DEF has no rows"):
        return []
    components = design["components"]
    dbu = design["dbu"]
    grid = spare_grid(design, masters, values, spares)
    found, odd = spare_instances(design, spares["SPARE_PREFIX"])
    for name in odd:
        check.expect(False, f"spare {name} is unplaced or not named {spares['SPARE_PREFIX']}_xCCyRR_KIND")

    # Clusters against the grid
    clusters = defaultdict(dict)
    for name, (_, column, row, kind) in found.items():
        clusters[(column, row)][kind] = name
    for column, row in sorted(set(grid["points"]) - set(clusters)):
        check.expect(False, f"spare cluster x{column:02d}y{row:02d} missing")
    for column, row in sorted(set(clusters) - set(grid["points"])):
        check.expect(False, f"spare cluster x{column:02d}y{row:02d} is not on the grid")

    # Places
    # A cluster's point may lie at the edge of its grid cell, so its cells are held to the cluster
    # box around the point, grown by a box again for legalization.
    spread = round(float(spares["SPARE_BOX_UM"]) * dbu)
    centres = defaultdict(list)
    for name, (label, column, row, _) in found.items():
        box = component_box(components[name], masters, dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        centres[label].append(centre)
        point = grid["points"].get((column, row))
        if point:
            check.expect(abs(centre[0] - point[0]) <= spread and abs(centre[1] - point[1]) <= spread,
                         f"spare {name} lies over {spares['SPARE_BOX_UM']} um from its cluster point")
        check.expect(not any(overlaps(box, other) for other in grid["blocked"]),
                     f"spare {name} in a macro halo or placement blockage")

    # Kinds and masters
    pin_net = pin_nets(design)
    for (column, row), cells in sorted(clusters.items()):
        for kind, master in spares["kinds"].items():
            name = cells.get(kind)
            if check.expect(name, f"spare cluster x{column:02d}y{row:02d} has no {kind}"):
                # The flop is left free for the clock tree builder, so repair may change its threshold.
                same = components[name]["master"] == master
                if "CLK" in masters[master]["pins"]:
                    same = components[name]["master"].rsplit("_", 1)[0] == master.rsplit("_", 1)[0]
                check.expect(same, f"spare {name} is {components[name]['master']}, not {master}")
                if "CLK" in masters[components[name]["master"]]["pins"]:
                    check.expect(pin_net.get((name, "CLK")), f"spare flop {name} has no clock net")
        for kind in sorted(cells.keys() - spares["kinds"].keys()):
            check.expect(False, f"spare {cells[kind]} is of no kind in SPARE_CELLS")

    # Reach
    means = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
             for points in centres.values()]
    reach, point = spare_reach(grid, means, dbu)
    limit = os.environ.get("SPARE_REACH_UM", "").strip()
    if check.expect(limit, "SPARE_REACH_UM not set, so the spare reach is unchecked"):
        check.expect(reach <= float(limit), f"spare reach {reach:.2f} um over {limit} um")

    # Use
    uses = spare_use(design, masters, found, pin_net)
    used = sorted(name for name, use in uses.items() if use)
    if free:
        for name in used:
            check.expect(False, f"spare {name} is used ({uses[name]})")

    # Report
    cells = [masters[components[name]["master"]] for name in found]
    spare_area = sum(master["size"][0] * master["size"][1] for master in cells if master["class"] == "CORE")
    columns, lines = grid["size"]
    where = f" at ({point[0] / dbu:.1f}, {point[1] / dbu:.1f}) um" if point else ""
    return [
        f"spare grid {columns} x {lines} (steps {grid['step'][0] / dbu:.3f} x {grid['step'][1] / dbu:.3f} um): "
        f"{len(clusters)} clusters, {len(grid['points'])} expected",
        f"spare cells {len(found)}, {len(used)} used: {spare_area:.0f} um2 without the tie cells, "
        f"{spare_area / cell_area:.1%} of the cell area",
        f"spare reach {reach:.2f} um{where}, limit {limit or 'not set'}",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reference", help="DEF of the other revision, whose macros and pins must match")
    parser.add_argument("--spares", action="store_true", help="check the spare-cell grid set by the SPARE_* variables")
    parser.add_argument("--spares-free", action="store_true", help="as --spares, and every spare must still be unused")
    args = parser.parse_args()

    values = floorplan.settings()
    masters, widths = read_lefs(floorplan.platform_dir(values) / "lef")
    design = read_def(args.def_file, widths)
    dbu = design["dbu"]
    check = Check()

    # OUTLINE
    macro_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for component in design["components"].values()
                     if masters[component["master"]]["class"].startswith("BLOCK"))
    shape = floorplan.outline(values, macro_area)
    die = design["die"]
    check.expect(all(abs(a - round(b * dbu)) <= 1 for a, b in zip(die, shape["die"])),
                 f"die {die} does not follow the settings {shape['die']}")
    core = tuple(round(value * dbu) for value in shape["core"])
    keepout = tuple(round(value * dbu) for value in shape["keepout"])

    # UTILIZATION
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "CORE" and not component["master"].startswith(("DECAP", "FILLER")):
            cell_area += master["size"][0] * master["size"][1]
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) / dbu / dbu
    free_area = shape["core_area"] - macro_area - keepout_area
    utilization = cell_area / free_area
    ceiling = float(values["FP_UTILIZATION_CEILING"])
    check.expect(utilization <= ceiling, f"utilization {utilization:.1%} over {ceiling:.0%}")

    # THRESHOLD VOLTAGES
    # The specification allows SLVT on at most 35% of the cells.
    flavours = {"L": 0, "R": 0, "SL": 0}
    for component in design["components"].values():
        name = component["master"]
        if masters[name]["class"] == "CORE" and not name.startswith(("DECAP", "FILLER")):
            flavour = name.rsplit("_", 1)[-1]
            flavours[flavour] = flavours.get(flavour, 0) + 1
    cell_count = sum(flavours.values())
    slvt_share = flavours["SL"] / cell_count if cell_count else 1.0
    check.expect(slvt_share <= 0.35, f"SLVT share {slvt_share:.1%} over 35%")

    check_macros(check, design, masters, core)
    pin_counts = check_pins(check, design, keepout)
    check_keepout(check, design, masters, widths, keepout)
    lengths = check_chains(check, design, masters, int(values["SCAN_CHAINS"]))

    if args.reference:
        check_reference(check, design, read_def(args.reference, widths), masters)

    spare_lines = []
    if args.spares or args.spares_free:
        spare_lines = check_spares(check, design, masters, values, cell_area, args.spares_free)

    # ROUTING LAYERS
    check.expect(design["net_layers"] <= SIGNAL_LAYERS,
                 f"signal wires on {sorted(design['net_layers'] - SIGNAL_LAYERS)}")

    # REPORT
    print(f"die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, "
          f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um")
    print(f"cells {cell_area:.0f} um2 in {free_area:.0f} um2 (core less {macro_area:.0f} um2 of macros "
          f"and {keepout_area:.0f} um2 of keep-out): utilization {utilization:.1%}")
    print(f"cells {cell_count}: " + ", ".join(f"{flavour} {count} ({count / max(cell_count, 1):.1%})"
                                           for flavour, count in flavours.items()))
    print("pins " + ", ".join(f"{edge} {count}" for edge, count in sorted(pin_counts.items())))
    print(f"chains {len(lengths)}: " + ", ".join(f"{index}:{root}:{length}" for index, root, length in lengths))
    for line in spare_lines:
        print(line)
    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    if len(check.failures) > 40:
        print(f"FAIL ... {len(check.failures) - 40} more")
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} faults)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
