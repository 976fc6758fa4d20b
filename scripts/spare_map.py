#!/usr/bin/env python3
import argparse
import os
import sys

import check_floorplan
import floorplan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="spare map (TSV)")
    parser.add_argument("--prefix", default=os.environ.get("SPARE_PREFIX"),
                        help="spare name prefix, SPARE_PREFIX if not given")
    args = parser.parse_args()
    if not args.prefix:
        sys.exit("spare map: SPARE_PREFIX is not set")

    values = floorplan.settings()
    masters, widths = check_floorplan.read_lefs(floorplan.platform_dir(values) / "lef")
    design = check_floorplan.read_def(args.def_file, widths)
    found, odd = check_floorplan.spare_instances(design, args.prefix)
    unknown = sorted(name for name in found if design["components"][name]["master"] not in masters)
    if odd or unknown:
        sys.exit(f"spare map: {len(odd) + len(unknown)} spare rows unplaced, misnamed or of an unknown cell, "
                 f"the first {(odd + unknown)[0]}")
    if not found:
        sys.exit(f"spare map: no spares named {args.prefix}_xCCyRR_KIND in {args.def_file}")
    uses = check_floorplan.spare_use(design, masters, found, check_floorplan.pin_nets(design))

    # MAP
    dbu = design["dbu"]
    with open(args.out, "w") as out:
        out.write("instance\tcell\tx_um\ty_um\torientation\tcluster\tstate\n")
        for name in sorted(found):
            component = design["components"][name]
            x, y, orientation = component["place"]
            state = "used" if uses[name] else "free"
            fields = [name, component["master"], f"{x / dbu:.3f}", f"{y / dbu:.3f}", orientation, found[name][0], state]
            out.write("\t".join(fields) + "\n")

    used = sum(1 for use in uses.values() if use)
    clusters = len({label for label, _, _, _ in found.values()})
    print(f"spare map {args.out}: {clusters} clusters, {len(found)} spares, {used} used, {len(found) - used} free")


if __name__ == "__main__":
    main()
