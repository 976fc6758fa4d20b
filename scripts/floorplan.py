#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# SETTINGS
def settings(path=ROOT / "flow" / "config.mk"):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^#\n]*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    for name in values:
        if name in os.environ:
            values[name] = os.environ[name]
    return values


def platform_dir(values):
    path = os.environ.get("PLATFORM_DIR") or values.get("PLATFORM_DIR", "")
    return Path(path.replace("$(FLOW_HOME)", os.environ.get("FLOW_HOME", "")))


# LEF SIZES
def lef_sizes(path, kind="MACRO"):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == kind:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
            name = None
    return sizes


def site_size(values):
    lef = platform_dir(values) / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
    return lef_sizes(lef, "SITE")[values["SITE"]]


def macro_sizes(values):
    sizes = {}
    for master in values["MACRO_MASTERS"].split():
        sizes.update(lef_sizes(platform_dir(values) / "lef" / f"{master}.lef"))
    return sizes


# NETLIST
def macro_instances(netlist, masters):
    found = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def ports(netlist):
    found = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                high = int(match.group(2)) if match.group(2) else 0
                low = int(match.group(3)) if match.group(3) else 0
                found.append((match.group(4), match.group(1), low, high, match.group(2) is not None))
            elif line.lstrip().startswith(("assign", "endmodule")):
                break
    return found


# OUTLINE
def keepout(core, site, values):
    site_width, row_height = site
    size = float(values["FP_KEEPOUT_UM"])
    x0 = core[0] + math.floor((core[2] - core[0] - size) / site_width + 1e-6) * site_width
    y0 = core[1] + math.floor((core[3] - core[1] - size) / row_height + 1e-6) * row_height
    return (x0, y0, core[2], core[3])


def outline(values, macro_area):
    site = site_size(values)
    keepout_size = float(values["FP_KEEPOUT_UM"])
    free_area = float(values["FP_CELL_AREA_UM2"]) / float(values["FP_UTILIZATION"])
    core_area = free_area + macro_area + keepout_size * keepout_size
    aspect = float(values["FP_ASPECT"])
    width = round(math.sqrt(core_area * aspect) / site[0]) * site[0]
    height = round(core_area / width / site[1]) * site[1]
    margin = float(values["FP_DIE_MARGIN_UM"])
    core = (margin, margin, margin + width, margin + height)
    return {
        "site": site,
        "macro_area": macro_area,
        "free_area": free_area,
        "core_area": width * height,
        "die": (0.0, 0.0, width + 2 * margin, height + 2 * margin),
        "core": core,
        "keepout": keepout(core, site, values),
    }


def netlist_outline(values, netlist):
    sizes = macro_sizes(values)
    macros = macro_instances(netlist, sizes)
    if not macros:
        sys.exit(f"no macros found in {netlist}")
    shape = outline(values, sum(sizes[master][0] * sizes[master][1] for master, _ in macros))
    shape["macros"] = len(macros)
    return shape


def box(values):
    return " ".join(f"{value:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    values = settings()
    shape = netlist_outline(values, args.netlist)
    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{{box(shape['die'])}}}\n")
        out.write(f"set core_area {{{box(shape['core'])}}}\n")
        out.write(f"set keepout_area {{{box(shape['keepout'])}}}\n")

    core = shape["core"]
    print(f"macros {shape['macros']}, {shape['macro_area']:.0f} um2")
    print(f"cells {float(values['FP_CELL_AREA_UM2']):.0f} um2 at {float(values['FP_UTILIZATION']):.2f} needs {shape['free_area']:.0f} um2")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {shape['core_area']:.0f} um2")


if __name__ == "__main__":
    main()
