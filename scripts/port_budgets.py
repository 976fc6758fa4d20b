#!/usr/bin/env python3
"""Worst port path slack by interface, from a sign-off run's timing tables."""
import argparse
import csv
import pathlib
import sys

INTERFACES = [
    ("DMA", ("dma_",)),
    ("AXI4", ("axi_a", "axi_w", "axi_b", "axi_r")),
    ("AXI4-Lite, irq", ("axil_", "irq")),
    ("scan", ("scan_",)),
    ("resets", ("rst_n", "reg_rst_n")),
]
CHECKS = {"setup": "in setup", "hold": "in hold", "output setup": "out setup", "output hold": "out hold",
          "recovery": "in recovery", "removal": "in removal"}


def interface(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return None


def worst(table):
    found = {}
    with open(table, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                sys.exit(f"{table}: unreadable slack row {row}")
            check, slack, end, start = row[2], float(row[4]), row[5], row[6]
            if check not in CHECKS:
                continue
            port = end if "/" not in end else start
            if "/" in port:
                continue
            group = interface(port)
            if group is None:
                sys.exit(f"{table}: port {port} belongs to no interface")
            key = (group, CHECKS[check])
            if key not in found or slack < found[key][0]:
                found[key] = (slack, start, end)
    if not found:
        sys.exit(f"{table}: no port path found")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, for example build/signoff/tce")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    corners = {corner: worst(pathlib.Path(args.run) / "timing" / args.mode / corner / "sta.tsv")
               for corner in ("SS", "FF")}
    keys = sorted(set(corners["SS"]) | set(corners["FF"]), key=lambda key: ([name for name, _ in INTERFACES].index(key[0]), key[1]))
    print(f"{'interface':<16} {'path':<13} {'SS ps':>8} {'FF ps':>8}  worst at SS")
    for key in keys:
        cells = [f"{corners[corner][key][0] * 1000:8.1f}" if key in corners[corner] else f"{'-':>8}" for corner in ("SS", "FF")]
        where = corners["SS"].get(key) or corners["FF"][key]
        print(f"{key[0]:<16} {key[1]:<13} {cells[0]} {cells[1]}  {where[1]} -> {where[2]}")


if __name__ == "__main__":
    main()
