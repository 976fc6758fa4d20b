#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

import check_floorplan
import floorplan

KEEPOUT_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}


# LEF
# Only the statements that the abstract writer uses are known; any other line inside the macro stops the check,
# because a shape kind it cannot read would otherwise go unchecked.
def read_abstract(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    dbu = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO" and dbu is None:
                    sys.exit(f"{path}: no database units ahead of the macro")
                if key == "MACRO":
                    macro = macros.setdefault(words[1], {"pins": {}, "obstructions": defaultdict(list)})
                    name = words[1]
                elif key == "DATABASE":
                    dbu = int(words[2])
                continue
            if key == "END" and len(words) == 2 and words[1] == name and pin is None:
                macro = None
            elif key in ("FOREIGN", "CLASS", "ORIGIN") and section is None and pin is None:
                macro[key.lower()] = words[1:words.index(";")]
            elif key == "SIZE" and pin is None:
                macro["size"] = (microns(words[1], dbu), microns(words[3], dbu))
            elif key == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
                pin_name = words[1]
            elif pin is not None and key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
            elif pin is not None and key == "PORT":
                section = "port"
            elif pin is not None and key == "END" and len(words) == 2 and words[1] == pin_name:
                pin = None
                section = None
            elif key == "END" and len(words) == 1:
                section = None
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif key == "RECT" and section in ("port", "obs"):
                rect = tuple(microns(value, dbu) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"][layer].append(rect)
            else:
                sys.exit(f"{path}:{number}: statement not read by this check: {line.strip()}")
    return macros, dbu


def microns(word, dbu):
    return round(float(word) * dbu)


# DEF
# The die and the pins, which come ahead of the nets.
def read_def_pins(path):
    design = {"pins": {}}
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(value) for value in words if value.lstrip("-").isdigit())[:4]
            elif words[0] == "PINS":
                body = []
                for inner in lines:
                    if inner.strip().startswith("END PINS"):
                        break
                    body.append(inner)
                check_floorplan.read_section(design, "PINS", body, {})
                return design
    sys.exit(f"{path}: no PINS section")


def def_shape(port):
    (layer, x0, y0, x1, y1), x, y, orient = port
    if orient != "N":
        sys.exit(f"pin orientation {orient} is not read by this check")
    return layer, (x + x0, y + y0, x + x1, y + y1)


# GEOMETRY
def uncovered(region, rects):
    left = [region]
    for rect in rects:
        pieces = []
        for piece in left:
            if not check_floorplan.overlaps(piece, rect):
                pieces.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if rect[1] > y0:
                pieces.append((x0, y0, x1, rect[1]))
            if rect[3] < y1:
                pieces.append((x0, rect[3], x1, y1))
            low, high = max(y0, rect[1]), min(y1, rect[3])
            if rect[0] > x0:
                pieces.append((x0, low, rect[0], high))
            if rect[2] < x1:
                pieces.append((rect[2], low, x1, high))
        left = pieces
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in left)


def edges_touched(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touched = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
    return [edge for edge, touches in touched.items() if touches]


def shapes_text(shapes, dbu):
    return ", ".join(f"{layer} ({' '.join(f'{value / dbu:.3f}' for value in rect)})" for layer, rect in shapes)


# CHECKS
def check_pins(check, macro, design, dbu):
    size = macro["size"]
    counts = defaultdict(int)
    signal = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    layout = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(layout) - set(signal)):
        check.expect(False, f"pin {name} of the layout is missing from the abstract")
    for name, pin in sorted(signal.items()):
        rule = check_floorplan.pin_rule(name)
        if not check.expect(rule and pin["shapes"], f"pin {name} has no rule or no shape"):
            continue
        check.expect(pin["use"] == "SIGNAL", f"pin {name} is USE {pin['use']}")
        for layer, rect in pin["shapes"]:
            edges = edges_touched(rect, size)
            check.expect("north" not in edges, f"pin {name} on the north edge")
            if check.expect(len(edges) == 1, f"pin {name} shape {rect} touches edges {edges}"):
                edge = edges[0]
                check.expect(edge == rule[1], f"pin {name} on the {edge} edge, not {rule[1]}")
                check.expect(layer in check_floorplan.EDGE_LAYERS.get(edge, ()), f"pin {name} on {layer} at the {edge} edge")
                counts[(edge, layer)] += 1
        if check.expect(name in layout, f"pin {name} is not in the layout"):
            placed = sorted(def_shape(port) for port in layout[name]["ports"])
            check.expect(sorted(pin["shapes"]) == placed,
                         f"pin {name} is {shapes_text(pin['shapes'], dbu)} in the abstract, {shapes_text(placed, dbu)} in the layout")
    return counts


def check_supply(check, macro):
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if not check.expect(pin, f"supply pin {name} is missing"):
            continue
        check.expect(pin["use"] == use, f"{name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        check.expect(layers == SUPPLY_LAYERS, f"{name} has shapes on {sorted(layers)}, not M8 and M9")


def check_keepout(check, macro, dbu, values):
    width, height = macro["size"]
    margin = float(values["FP_DIE_MARGIN_UM"])
    core = (margin, margin, width / dbu - margin, height / dbu - margin)
    box = floorplan.keepout(core, floorplan.site_size(values), values)
    # The layout's routing blockage runs on to the die's corner, so the abstract must block that much.
    region = (round(box[0] * dbu), round(box[1] * dbu), width, height)
    for layer in KEEPOUT_LAYERS:
        left = uncovered(region, macro["obstructions"].get(layer, []))
        check.expect(left == 0, f"keep-out {region} open on {layer}: {left / dbu / dbu:.3f} um2 not obstructed")
    return region


def check_reference(check, macro, reference):
    check.expect(macro["size"] == reference["size"], f"outline {macro['size']} differs from the reference {reference['size']}")
    for name in sorted(set(macro["pins"]) | set(reference["pins"])):
        ours = macro["pins"].get(name)
        theirs = reference["pins"].get(name)
        if not check.expect(ours and theirs, f"pin {name} is in only one of the two abstracts"):
            continue
        check.expect(sorted(ours["shapes"]) == sorted(theirs["shapes"]) and ours["direction"] == theirs["direction"],
                     f"pin {name} differs from the reference")


def only_macro(macros, path, top):
    if list(macros) != [top]:
        sys.exit(f"{path}: expected the one macro {top}, found {sorted(macros)}")
    return macros[top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_file", help="abstract of one revision")
    parser.add_argument("def_file", help="layout of the same revision")
    parser.add_argument("--reference", help="abstract of the base, whose pins and outline must match")
    parser.add_argument("--top", default="tce")
    args = parser.parse_args()

    values = floorplan.settings()
    macros, dbu = read_abstract(args.lef_file)
    macro = only_macro(macros, args.lef_file, args.top)
    design = read_def_pins(args.def_file)
    check = check_floorplan.Check()

    # OUTLINE
    check.expect(design["dbu"] == dbu, f"database units {dbu} differ from the layout's {design['dbu']}")
    check.expect(macro.get("class") == ["BLOCK"], f"class {macro.get('class')}, not BLOCK")
    check.expect(macro.get("foreign") == [args.top, "0", "0"] and macro.get("origin", ["0", "0"]) == ["0", "0"],
                 "foreign cell or origin is not the block at 0 0")
    die = design["die"]
    check.expect(die[:2] == (0, 0) and macro.get("size") == (die[2], die[3]),
                 f"outline {macro.get('size')} is not the die {die}")

    counts = check_pins(check, macro, design, dbu)
    check_supply(check, macro)
    region = check_keepout(check, macro, dbu, values)
    if args.reference:
        reference_macros, _ = read_abstract(args.reference)
        check_reference(check, macro, only_macro(reference_macros, args.reference, args.top))

    # REPORT
    width, height = macro["size"]
    print(f"outline {width / dbu:.3f} x {height / dbu:.3f} um")
    print("signal pins " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items())))
    print(f"keep-out {' '.join(f'{value / dbu:.3f}' for value in region)} um checked on {KEEPOUT_LAYERS[0]} to "
          f"{KEEPOUT_LAYERS[-1]}")
    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    if len(check.failures) > 40:
        print(f"FAIL ... {len(check.failures) - 40} more")
    print(f"abstract check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} faults)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
