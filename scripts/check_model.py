#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import floorplan

# INTERFACES
# Port prefix and the interface it belongs to, first match wins.
INTERFACES = [
    ("dma_in_", "DMA in"),
    ("dma_out_", "DMA out"),
    ("dma_ccmd_", "DMA commands"),
    ("dma_xcmd_", "DMA commands"),
    ("dma_crsp_", "DMA responses"),
    ("dma_xrsp_", "DMA responses"),
    ("axi_aw", "AXI4 write"),
    ("axi_w", "AXI4 write"),
    ("axi_b", "AXI4 write"),
    ("axi_ar", "AXI4 read"),
    ("axi_r", "AXI4 read"),
    ("axil_", "AXI4-Lite"),
    ("irq", "irq"),
    ("rst_n", "resets"),
    ("reg_rst_n", "resets"),
    ("scan_in", "scan"),
    ("scan_out", "scan"),
]
# Clock ports carry no slack, and scan_en is held at 0 in functional mode.
UNTIMED = {"clk", "reg_clk", "scan_en"}
# The resets' hold paths are false in functional mode, so the model has no hold arc for them.
NO_HOLD = {"rst_n", "reg_rst_n"}


def interface(name):
    return next((label for prefix, label in INTERFACES if name.startswith(prefix)), None)


# SAMPLE
# Every single-bit port, and the lowest, middle and highest bit of every bus.
def sample(ports, every_bit=False):
    names = []
    for name, direction, low, high, is_bus in ports:
        if name in UNTIMED:
            continue
        if not is_bus:
            names.append((name, direction))
            continue
        for bit in range(low, high + 1) if every_bit else sorted({low, (low + high) // 2, high}):
            names.append((f"{name}[{bit}]", direction))
    return names


def wrapper(ports, path):
    lines = ["// Written by scripts/check_model.py: one instance of the timing model."]
    lines.append("module tce_model (" + ", ".join(name for name, *_ in ports) + ");")
    for name, direction, low, high, is_bus in ports:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if is_bus else ''}{name};")
    lines.append("  tce u_block (" + ", ".join(f".{name}({name})" for name, *_ in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def model_pins(lib):
    text = Path(lib).read_text()
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))


# SESSIONS
def slacks(view, corner, args, work, ports_file, model_lib):
    out = work / f"{view}_{corner}.txt"
    log = work / f"{view}_{corner}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ, SLACK_VIEW=view, SLACK_CORNER=corner, SLACK_PORTS=str(ports_file), SLACK_OUT=str(out),
               SLACK_MODEL=str(model_lib), SLACK_WRAPPER=str(work / "tce_model.v"), SLACK_SDC=args.sdc,
               REV_DIR=args.rev_dir)
    command = shlex.split(args.run) + [str(Path(__file__).with_name("port_slack.tcl"))]
    with open(log, "w") as output:
        done = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    if done.returncode != 0 or not out.exists():
        sys.exit(f"{view} session at the {corner} corner failed, see {log}")
    if view == "flat":
        check_annotation(log)
    found = {}
    for line in out.read_text().splitlines():
        name, direction, setup, hold = line.split()
        found[name] = (direction, value(setup), value(hold))
    return found


def check_annotation(log):
    text = Path(log).read_text()
    if not re.search(r"^open outputs without parasitics: \d+$", text, re.M):
        sys.exit(f"parasitics of the flat netlist were not checked, see {log}")


def value(word):
    return math.inf if word.upper() == "INF" else float(word)


# COMPARISON
def compare(corner, flat, model, sample_ports, bound):
    rows = []
    faults = []
    timed = {}
    for name, direction in sample_ports:
        group = interface(name)
        if group is None:
            faults.append(f"{name} belongs to no interface")
            continue
        for kind, index in (("setup", 1), ("hold", 2)):
            flat_slack = flat[name][index]
            model_slack = model[name][index]
            label = f"{'input' if direction == 'input' else 'output'} {kind}"
            if kind == "hold" and name in NO_HOLD:
                rows.append((name, group, label, flat_slack, model_slack, None, "hold false in func"))
                continue
            if math.isinf(flat_slack) and math.isinf(model_slack):
                rows.append((name, group, label, flat_slack, model_slack, None, "untimed"))
                continue
            if math.isinf(flat_slack) or math.isinf(model_slack):
                rows.append((name, group, label, flat_slack, model_slack, None, "FAIL"))
                faults.append(f"{name} {label}: timed in only one of the two ({corner})")
                continue
            difference = model_slack - flat_slack
            fault = abs(difference) > bound
            rows.append((name, group, label, flat_slack, model_slack, difference, "FAIL" if fault else ""))
            if fault:
                faults.append(f"{name} {label}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps ({corner})")
            timed[group] = timed.get(group, 0) + 1
    for group in sorted({label for _, label in INTERFACES} - set(timed)):
        faults.append(f"no timed port of {group} in the sample ({corner})")
    return rows, faults


def slack_text(number):
    return "-" if math.isinf(number) else f"{number:.1f}"


def table(rows, revision, corner, bound):
    lines = [f"# Written by scripts/check_model.py: {revision}, {corner} corner, bound {bound:g} ps",
             f"{'port':<24} {'interface':<14} {'kind':<13} {'flat ps':>9} {'model ps':>9} {'diff ps':>8}  note"]
    for name, group, label, flat_slack, model_slack, difference, note in rows:
        lines.append(f"{name:<24} {group:<14} {label:<13} {slack_text(flat_slack):>9} {slack_text(model_slack):>9} "
                     f"{'-' if difference is None else f'{round(difference, 1) + 0.0:+.1f}':>8}  {note}".rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rev_dir", help="build folder of one revision")
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--sdc", default=str(Path(__file__).with_name("port_slack.sdc")))
    parser.add_argument("--model", default="{rev_dir}/11_final_{corner}.lib", help="model file pattern")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--every-bit", action="store_true", help="every bus bit instead of three")
    # The freeze layouts' models follow the flat block within 2 ps at a 20 ps input transition, while a
    # dropped or rescaled arc moves a slack by tens of ps.
    parser.add_argument("--bound", type=float, default=5.0, help="largest allowed difference, ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    revision = Path(args.rev_dir).name
    ports = floorplan.ports(Path(args.rev_dir) / "11_final.v")
    if not ports:
        sys.exit(f"no ports found in {args.rev_dir}/11_final.v")
    wrapper(ports, work / "tce_model.v")
    sample_ports = sample(ports, args.every_bit)
    ports_file = work / "ports.txt"
    ports_file.write_text("\n".join(name for name, _ in sample_ports) + "\n")

    faults = []
    for corner in args.corners:
        model_lib = args.model.format(rev_dir=args.rev_dir, corner=corner)
        missing = {name for name, _ in sample_ports} - model_pins(model_lib)
        if missing:
            faults += [f"{name} is missing from {model_lib}" for name in sorted(missing)]
            continue
        flat = slacks("flat", corner, args, work, ports_file, model_lib)
        model = slacks("model", corner, args, work, ports_file, model_lib)
        rows, corner_faults = compare(corner, flat, model, sample_ports, args.bound)
        faults += corner_faults
        (work / f"{corner}.txt").write_text(table(rows, revision, corner, args.bound))
        compared = [row[5] for row in rows if row[5] is not None]
        worst = max(compared, key=abs, default=0.0)
        print(f"{revision} {corner}: {len(sample_ports)} ports, {len(compared)} slacks compared, "
              f"largest difference {worst:+.1f} ps, table {work / f'{corner}.txt'}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more")
    print(f"timing model check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
