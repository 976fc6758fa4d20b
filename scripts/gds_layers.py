#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 50.0


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def layer_names(tech_path):
    names = {}
    tech = ElementTree.parse(tech_path).getroot()
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.text or ""):
            names[(int(layer), int(datatype))] = name

    # The layer properties name more layers than the LEF/DEF map, so they take precedence.
    properties = tech.findtext("layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(tech_path), properties)
        for node in ElementTree.parse(path).getroot().iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", node.findtext("source", ""))
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", node.findtext("name", ""))
            if source and name:
                names[(int(source[1]), int(source[2]))] = name.removesuffix(" drawing")
    return names


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise RuntimeError(f"{path} has no cell {top_name or 'at the top'}")
    return layout, top


def flat_shapes(layout, top, index):
    if index is None:
        return db.Region(), 0, []
    shapes = top.begin_shapes_rec(index)
    labels = sorted(str(text.to_dtype(layout.dbu)) for text in db.Texts(shapes).each())
    return shapes, db.Region(shapes).count(), labels


def xor_area(shapes_a, shapes_b, dbu, threads):
    processor = db.TilingProcessor()
    processor.input("a", shapes_a)
    processor.input("b", shapes_b)
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    area = AreaSum()
    processor.output("area", area)

    # A layout that fits in one tile, or a layer without polygons, runs untiled with no _tile.
    processor.queue("_output(area, _tile ? (a ^ b).area(_tile.bbox) : (a ^ b).area)")
    processor.execute("layer XOR")
    return area.total * dbu * dbu


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    default_tech = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--tech", help=f"KLayout technology for layer names ({default_tech})")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out")
    args = parser.parse_args()

    # INPUTS
    try:
        if args.tech or os.path.exists(default_tech):
            names = layer_names(args.tech or default_tech)
        else:
            names = {}
            print(f"note: {default_tech} not found, layers are shown without names")
        layout_a, top_a = load(args.gds_a, args.top)
        layout_b, top_b = load(args.gds_b, args.top)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # LAYER TABLE
    # Merged geometry decides the result, so a layer whose shape counts differ can still be
    # the same (redundant or overlapping shapes). Labels are compared as text and position.
    specs = sorted({(info.layer, info.datatype)
                    for layout in (layout_a, layout_b)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    lines = [f"A {args.gds_a}", f"B {args.gds_b}", f"top {top_a.name}",
             f"{'layer':<8} {'name':<14} {'shapes_A':>9} {'shapes_B':>9} {'xor_um2':>12}  result"]
    for line in lines:
        print(line)
    differing = []
    for layer, datatype in specs:
        shapes_a, count_a, labels_a = flat_shapes(layout_a, top_a, layout_a.find_layer(layer, datatype))
        shapes_b, count_b, labels_b = flat_shapes(layout_b, top_b, layout_b.find_layer(layer, datatype))
        area = xor_area(shapes_a, shapes_b, layout_a.dbu, args.threads)
        same = area == 0 and labels_a == labels_b
        name = names.get((layer, datatype), "")
        line = (f"{f'{layer}/{datatype}':<8} {name:<14} {count_a + len(labels_a):>9} "
                f"{count_b + len(labels_b):>9} {area:>12.6f}  {'same' if same else 'differs'}")
        if not same:
            differing.append(f"{layer}/{datatype} {name}".strip())
        if labels_a != labels_b:
            line += " (labels)"
        print(line, flush=True)
        lines.append(line)

    # SUMMARY
    lines.append("differs: " + (", ".join(differing) if differing else "none"))
    print(lines[-1])
    if args.out:
        with open(args.out, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
