#!/usr/bin/env python3
import argparse
import re
import sys

import floorplan

# PIN GROUPS
# Each edge span takes its ports in the order given here, then in the netlist's order, bit 0 first.
WEST_SOUTH = ("dma_ccmd_", "dma_in_", "dma_crsp_")
WEST_NORTH = ("dma_xcmd_", "dma_out_", "dma_xrsp_")
EAST_SOUTH = ("axi_aw", "axi_w", "axi_b")
EAST_NORTH = ("axi_ar", "axi_r")
SOUTH = ("axil_", "irq", "clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_in", "scan_out")

EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M5", "M7")}
LAYER_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH = 0.2


def group_of(name, prefixes):
    for rank, prefix in enumerate(prefixes):
        if name == prefix or (prefix.endswith("_") or prefix.startswith("axi_")) and name.startswith(prefix):
            return rank
    return None


def edge_of(name):
    for edge, part, prefixes in (("west", "south", WEST_SOUTH), ("west", "north", WEST_NORTH),
                                 ("east", "south", EAST_SOUTH), ("east", "north", EAST_NORTH),
                                 ("south", None, SOUTH)):
        if group_of(name, prefixes) is not None:
            return edge, part, group_of(name, prefixes)
    return None


# TRACKS
def tracks(values):
    grid = {}
    path = floorplan.platform_dir(values) / "openRoad" / "make_tracks.tcl"
    for line in open(path):
        match = re.match(r"\s*make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
        if match and match.group(1) not in grid:
            grid[match.group(1)] = tuple(float(value) for value in match.group(2, 3, 4, 5))
    return grid


def snap(position, offset, pitch):
    return offset + round((position - offset) / pitch) * pitch


def spread(bits, low, high):
    step = (high - low) / len(bits)
    return [low + (index + 0.5) * step for index in range(len(bits))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    values = floorplan.settings()
    shape = floorplan.netlist_outline(values, args.netlist)
    grid = tracks(values)
    die_x0, die_y0, die_x1, die_y1 = shape["die"]
    core_x0, core_y0, core_x1, core_y1 = shape["core"]
    east_top = shape["keepout"][1] - float(values["FP_DIE_MARGIN_UM"])

    # SORT PORTS ONTO EDGES
    spans = {("west", "south"): [], ("west", "north"): [], ("east", "south"): [], ("east", "north"): [], ("south", None): []}
    for index, (name, _, low, high, is_bus) in enumerate(floorplan.ports(args.netlist)):
        place = edge_of(name)
        if place is None:
            sys.exit(f"port {name} has no edge")
        edge, part, rank = place
        for bit in range(low, high + 1):
            pin = f"{name}[{bit}]" if is_bus else name
            spans[(edge, part)].append((rank, index, bit, pin))
    for bits in spans.values():
        bits.sort()

    # EDGE SPANS
    middle = (die_y0 + die_y1) / 2
    east_total = len(spans[("east", "south")]) + len(spans[("east", "north")])
    east_split = core_y0 + (east_top - core_y0) * len(spans[("east", "south")]) / east_total
    south_pitch = float(values["FP_SOUTH_PIN_PITCH_UM"])
    south_center = die_x0 + (die_x1 - die_x0) * float(values["FP_SOUTH_PIN_CENTER"])
    south_half = south_pitch * len(spans[("south", None)]) / 2
    ranges = {
        ("west", "south"): (core_y0, middle),
        ("west", "north"): (middle, core_y1),
        ("east", "south"): (core_y0, east_split),
        ("east", "north"): (east_split, east_top),
        ("south", None): (south_center - south_half, south_center + south_half),
    }

    # PLACE_PIN COMMANDS
    lines = []
    for key, bits in spans.items():
        edge = key[0]
        for order, ((_, _, _, pin), position) in enumerate(zip(bits, spread(bits, *ranges[key]))):
            layer = EDGE_LAYERS[edge][order % 2]
            x_offset, x_pitch, y_offset, y_pitch = grid[layer]
            width = LAYER_WIDTH[layer]
            if edge == "south":
                x = snap(position, x_offset, x_pitch)
                y = die_y0 + PIN_LENGTH / 2
                size = (width, PIN_LENGTH)
            else:
                y = snap(position, y_offset, y_pitch)
                x = die_x0 + PIN_LENGTH / 2 if edge == "west" else die_x1 - PIN_LENGTH / 2
                size = (PIN_LENGTH, width)
            lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    for key, bits in spans.items():
        low, high = ranges[key]
        print(f"{key[0]} {key[1] or ''}: {len(bits)} pins over {low:.1f} to {high:.1f} um")


if __name__ == "__main__":
    main()
