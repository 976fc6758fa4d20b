#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
BENCH_TOP = "scan_shift_tb"
KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


# CELL MODELS
def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, _, port_list, body = match.groups()
            ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?([^;]*);", body):
                outputs.update(item.strip() for item in declaration.group(1).split(","))
            models[name] = (ports, outputs)
    return models


# NETLIST
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.read_port(statement)
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                self.read_cell(statement)

    def read_port(self, statement):
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def read_cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cannot read netlist statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        self.cells[name] = (master, pins)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# CHAIN TRACE
def kind_of(master):
    base = FLAVOR.match(master).group(1) if FLAVOR.match(master) else master
    if re.match(r"SDF[HL]x\d", base):
        return "scan"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    if re.match(r"(BUFx|HB\dx)", base):
        return "buffer"
    return "other"


def driver_map(netlist, models):
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        model = models.get(canonical(master, models))
        if model is None:
            continue
        for pin, net in pins.items():
            if pin in model[1]:
                drivers[net] = (name, pin)
    return drivers


def canonical(master, models):
    match = FLAVOR.match(master)
    if master in models or not match:
        return master
    return f"{match.group(1)}_ASAP7_75t_R"


# Walks back through buffers and inverters, and counts the inversions. The net it starts from
# is not tested against stop, because an output port can itself be driven by a port buffer.
def trace_back(net, netlist, drivers, stop):
    inversions = 0
    start = net
    while True:
        net = netlist.aliases.get(net, net)
        if (net != start and stop(net)) or net not in drivers:
            return net, inversions
        cell, _ = drivers[net]
        master, pins = netlist.cells[cell]
        kind = kind_of(master)
        if kind == "inverter":
            inversions += 1
        elif kind != "buffer":
            return net, inversions
        net = pins["A"]


def clock_root(net, netlist, drivers):
    seen = set()
    while net not in netlist.ports and net not in seen:
        seen.add(net)
        net = netlist.aliases.get(net, net)
        if net not in drivers:
            break
        cell, _ = drivers[net]
        master, pins = netlist.cells[cell]
        if "CLK" in pins:
            net = pins["CLK"]
        elif "A" in pins and kind_of(master) in ("buffer", "inverter"):
            net = pins["A"]
        else:
            break
    return net


def trace_chains(netlist, drivers):
    chains = []
    owner = {}
    problems = []
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_out[{index}]"
        while True:
            net, inverted = trace_back(net, netlist, drivers, lambda name: name in netlist.ports)
            inversions += inverted
            if net in netlist.ports:
                break
            if net not in drivers:
                problems.append(f"chain {index}: net {net} has no driver")
                break
            cell, pin = drivers[net]
            master, pins = netlist.cells[cell]
            if kind_of(master) != "scan" or pin != "QN":
                problems.append(f"chain {index}: passes through {cell} ({master}) pin {pin}")
                break
            if cell in owner:
                problems.append(f"chain {index}: flop {cell} is already in chain {owner[cell]}")
                break
            owner[cell] = index
            flops.append(cell)
            inversions += 1
            net = pins["SI"]
        start = net
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index}: starts at {start}, not scan_in[{index}]")
        flops.reverse()
        clocks = sorted({clock_root(netlist.cells[flop][1]["CLK"], netlist, drivers) for flop in flops})
        chains.append({"index": index, "flops": flops, "invert": inversions % 2, "start": start,
                       "clocks": clocks})
    return chains, owner, problems


# SIMULATION FILES
def write_cell_wrappers(path, netlist, models):
    lines = []
    for master in sorted({master for master, _ in netlist.cells.values()}):
        if master in models:
            continue
        twin = canonical(master, models)
        if twin in models:
            ports, outputs = models[twin]
            lines.append(f"module {master} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {'output' if port in outputs else 'input'} {port};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {twin} twin ({connections});")
            lines.append("endmodule")
            lines.append("")
        elif not any(pins for name, (cell, pins) in netlist.cells.items() if cell == master):
            lines.append(f"module {master};")
            lines.append("endmodule")
            lines.append("")
    Path(path).write_text("\n".join(lines))


# RESULTS
def read_results(log_path):
    results = {}
    verdict = None
    pattern = re.compile(r"chain (\d+): length (\d+), first known (-?\d+), inverted (\d+), "
                         r"(\d+) bits checked, (\d+) errors")
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = pattern.search(line)
        if match:
            index, length, first_known, inverted, checked, errors = map(int, match.groups())
            results[index] = {"length": length, "first_known": first_known, "inverted": inverted,
                              "checked": checked, "errors": errors}
        if "SCAN SHIFT PASS" in line:
            verdict = True
        elif "SCAN SHIFT FAIL" in line:
            verdict = False
    return results, verdict


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for generated files and the log")
    parser.add_argument("--simulate", required=True,
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--macros", default="tb/models")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         KIT_MODELS))
    parser.add_argument("--extra-cycles", type=int, default=64,
                        help="pattern bits checked beyond the longest chain")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    kit_files = [os.path.join(args.models, name) for name in KIT_FILES]
    models = read_models(kit_files)
    netlist = Netlist(args.netlist)
    drivers = driver_map(netlist, models)
    scan_flops = [name for name, (master, _) in netlist.cells.items() if kind_of(master) == "scan"]
    other_flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("DFF")]

    # TRACE
    chains, owner, problems = trace_chains(netlist, drivers)
    lengths = [len(chain["flops"]) for chain in chains]
    outside = [flop for flop in scan_flops if flop not in owner]
    if outside:
        problems.append(f"{len(outside)} scan flops are in no chain, for example {outside[0]}")
    if sum(lengths) != len(scan_flops):
        problems.append(f"chain lengths add up to {sum(lengths)}, but the netlist has {len(scan_flops)} scan flops")
    traced = time.time()

    # SIMULATE
    write_cell_wrappers(work / "cells.v", netlist, models)
    macro_models = sorted(str(path) for path in Path(args.macros).glob("*.sv"))
    files = kit_files + [str(work / "cells.v")] + macro_models + [args.netlist, args.bench]
    (work / "files.f").write_text("\n".join(os.path.abspath(name) for name in files) + "\n")
    plusargs = [f"+cycles={max(lengths) + args.extra_cycles}"]
    for chain in chains:
        plusargs += [f"+length{chain['index']}={len(chain['flops'])}", f"+invert{chain['index']}={chain['invert']}"]
    command = shlex.split(args.simulate) + [str(work / "files.f"), BENCH_TOP] + plusargs
    log_path = work / "sim.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    simulated = time.time()
    results, verdict = read_results(log_path)

    # REPORT
    print(f"netlist {args.netlist}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, "
          f"{len(other_flops)} flops outside the chains")
    print(f"{'chain':>5} {'clock':<8} {'traced':>7} {'seen':>7} {'inverted':>8} {'checked':>8} {'errors':>7}")
    for chain in chains:
        result = results.get(chain["index"])
        seen = result["first_known"] if result else "-"
        checked = result["checked"] if result else "-"
        errors = result["errors"] if result else "-"
        if result and result["first_known"] != len(chain["flops"]):
            problems.append(f"chain {chain['index']}: first known output at cycle {result['first_known']}, "
                            f"traced length {len(chain['flops'])}")
        if result is None:
            problems.append(f"chain {chain['index']}: no result in {log_path}")
        clock = ",".join(chain["clocks"]) or "-"
        print(f"{chain['index']:>5} {clock:<8} {len(chain['flops']):>7} {seen:>7} {chain['invert']:>8} "
              f"{checked:>8} {errors:>7}")
    print(f"total {sum(lengths)} flops in {CHAINS} chains")
    print(f"trace {traced - started:.1f} s, simulation {simulated - traced:.1f} s, log {log_path}")
    if status != 0:
        problems.append(f"simulator exited with {status}")
    if verdict is not True:
        problems.append("bench did not pass")
    for problem in problems:
        print(f"error: {problem}")
    print("scan shift:", "FAIL" if problems else "pass")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
