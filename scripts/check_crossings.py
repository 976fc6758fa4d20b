#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import time
from collections import defaultdict, deque

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


# LIBERTY
# Only the cells that the netlist uses are read. Groups other than these are skipped by their braces, so the
# timing and power tables cost no parsing.
KEPT_GROUPS = {"cell", "pin", "bus", "bundle", "ff", "ff_bank", "latch", "latch_bank", "statetable", "memory",
               "test_cell"}
NAME = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_.]*)\s*")
BRACE = re.compile(r'"[^"]*"|[{}]')
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')


class LibertyError(Exception):
    pass


def skip_group(text, position):
    depth = 1
    for match in BRACE.finditer(text, position):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise LibertyError("unbalanced braces")


def parse_group(text, position, kind, args):
    group = {"kind": kind, "args": args, "attributes": {}, "groups": []}
    length = len(text)
    while True:
        while position < length and text[position] in " \t\r\n\\":
            position += 1
        if position >= length:
            raise LibertyError(f"group {kind} ({args}) is not closed")
        if text[position] == "}":
            return group, position + 1
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            continue
        match = NAME.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text in group {kind} ({args}): {text[position:position + 40]!r}")
        name = match.group(1)
        position = match.end()
        if text[position] == ":":
            end = position + 1
            while text[end] in " \t":
                end += 1
            if text[end] == '"':
                end = text.index('"', end + 1) + 1
            while end < length and text[end] not in ";\n":
                end += 1
            group["attributes"][name] = text[position + 1:end].strip().strip('"')
            position = end + 1
        elif text[position] == "(":
            close = position + 1
            while text[close] != ")":
                close = text.index('"', close + 1) + 1 if text[close] == '"' else close + 1
            inner = text[position + 1:close].strip()
            position = close + 1
            while position < length and text[position] in " \t":
                position += 1
            if text[position] == "{":
                if name in KEPT_GROUPS:
                    child, position = parse_group(text, position + 1, name, inner.strip('"'))
                    group["groups"].append(child)
                else:
                    position = skip_group(text, position + 1)
            elif text[position] == ";":
                position += 1
        else:
            raise LibertyError(f"unreadable statement {name} in group {kind} ({args})")


def cell_model(group):
    pins = {}
    for child in group["groups"]:
        if child["kind"] in ("pin", "bus", "bundle"):
            attributes = child["attributes"]
            for name in child["args"].replace('"', "").split(","):
                pins[name.strip()] = attributes
    attributes = group["attributes"]
    kinds = {child["kind"] for child in group["groups"]}
    states = [child for child in group["groups"] if child["kind"] in ("ff", "ff_bank", "latch", "latch_bank")]
    directions = {name: pin.get("direction") for name, pin in pins.items()}
    inputs = [name for name, direction in directions.items() if direction == "input"]
    outputs = [name for name, direction in directions.items() if direction in ("output", "inout")]
    clocks = [name for name in inputs if pins[name].get("clock") == "true"]
    model = {"inputs": inputs, "outputs": outputs, "clocks": clocks, "asynchronous": []}
    if "clock_gating_integrated_cell" in attributes:
        model["kind"] = "gate"
        model["clocks"] = [name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"]
    elif states:
        model["kind"] = "flop" if states[0]["kind"].startswith("ff") else "latch"
        for state in states:
            for key in ("clear", "preset"):
                for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", state["attributes"].get(key, "")):
                    if pin in inputs and pin not in model["asynchronous"]:
                        model["asynchronous"].append(pin)
    elif "memory" in kinds or clocks:
        model["kind"] = "macro"
    elif "statetable" in kinds:
        raise LibertyError(f"cell {group['args']} has a state table of an unknown kind")
    else:
        model["kind"] = "logic"
        if len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
            if function == inputs[0]:
                model["kind"] = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                model["kind"] = "inverter"
    if model["kind"] not in ("logic", "buffer", "inverter") and not model["clocks"]:
        raise LibertyError(f"sequential cell {group['args']} has no clock pin")
    return model


def read_liberty(paths, wanted):
    models = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_HEADER.finditer(text):
            name = match.group(1)
            if name not in wanted or name in models:
                continue
            try:
                group, _ = parse_group(text, match.end(), "cell", name)
                models[name] = cell_model(group)
            except (LibertyError, ValueError, IndexError) as error:
                sys.exit(f"{path}: cell {name}: {error}")
    return models


# NETLIST
# The netlist is split into statements at semicolons, and every statement must be a port or wire declaration,
# an assign, a cell instance or the end of the module. Anything else stops the check with its line.
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)\s*(,|$)", re.S)
ASSIGN = re.compile(r"assign\s+(.*?)\s*=\s*(.*)$", re.S)
OPERAND = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"(\d+)\s*'\s*([bBhHdDoO])\s*([0-9a-fA-F_]+)$")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


def identifier(text):
    if text.startswith("\\"):
        bare = text[1:]
        return bare if SIMPLE_NAME.match(bare) else text
    return text


def bit_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}       # name: direction
        self.widths = {}      # bus name: bit indices, most significant first
        self.instances = []   # (name, cell, {pin: [net, ...]})
        self.module = None
        self.ended = False
        with open(path) as handle:
            text = handle.read()
        position = 0
        for statement in text.split(";"):
            start = position
            position += len(statement) + 1
            body = COMMENTS.sub(" ", statement).strip()
            if not body:
                continue
            try:
                self.statement(body)
            except NetlistError as error:
                line = text.count("\n", 0, start + len(statement) - len(statement.lstrip())) + 1
                sys.exit(f"{path}:{line}: {error}")
        if self.module is None:
            sys.exit(f"{path}: no module found")
        if not self.ended:
            sys.exit(f"{path}: no endmodule")

    def statement(self, body):
        if self.ended:
            raise NetlistError(f"text after endmodule: {body[:60]!r}")
        if body.startswith("module"):
            if self.module is not None:
                raise NetlistError("more than one module; the check reads a flat netlist")
            match = re.match(r"module\s+(\S+)\s*\((.*)\)$", body, re.S)
            if not match:
                raise NetlistError(f"unreadable module header {body[:60]!r}")
            self.module = identifier(match.group(1))
            return
        if self.module is None:
            raise NetlistError(f"statement ahead of the module: {body[:60]!r}")
        if body.endswith("endmodule"):
            rest = body[:-len("endmodule")].strip()
            if rest:
                self.statement(rest)
            self.ended = True
            return
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if not (SIMPLE_NAME.match(name) or re.match(r"\\\S+$", name)):
                    raise NetlistError(f"unreadable name {name!r} in a declaration")
                name = identifier(name)
                if high is not None:
                    self.widths[name] = bit_range(int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
            return
        assign = ASSIGN.match(body)
        if assign:
            left, right = self.expression(assign.group(1)), self.expression(assign.group(2))
            if len(left) != len(right):
                raise NetlistError("assign with operands of different widths")
            for target, source in zip(left, right):
                self.instances.append((f"assign {target}", None, {"A": [source], "Y": [target]}))
            return
        instance = INSTANCE.match(body)
        if not instance:
            raise NetlistError(f"unreadable statement {body[:60]!r}")
        cell, name, connections = instance.groups()
        pins = {}
        position = 0
        connections = connections.strip()
        while position < len(connections):
            match = CONNECTION.match(connections, position)
            if not match:
                raise NetlistError(f"unreadable connection of {name}: {connections[position:position + 60]!r}")
            if match.group(1) in pins:
                raise NetlistError(f"pin {match.group(1)} of {name} is connected twice")
            pins[match.group(1)] = self.expression(match.group(2)) if match.group(2).strip() else []
            position = match.end()
        self.instances.append((identifier(name), identifier(cell), pins))

    def expression(self, text):
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"unreadable concatenation {text[:60]!r}")
            bits = []
            for part in re.findall(r"\\\S+\s*(?:\[[^\]]*\])?|[^,\s][^,]*", text[1:-1]):
                bits.extend(self.expression(part))
            return bits
        constant = CONSTANT.match(text)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
            value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        operand = OPERAND.match(text)
        if not operand:
            raise NetlistError(f"unreadable net {text[:60]!r}")
        name, high, low = identifier(operand.group(1)), operand.group(2), operand.group(3)
        if high is None:
            if name in self.widths:
                return [f"{name}[{index}]" for index in self.widths[name]]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        return [f"{name}[{index}]" for index in bit_range(int(high), int(low))]


# GRAPH
class Design:
    def __init__(self, netlist, models):
        self.names = []
        self.models = []
        self.pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in netlist.ports.items():
            bits = [f"{name}[{index}]" for index in netlist.widths[name]] if name in netlist.widths else [name]
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", name)
        for name, cell, pins in netlist.instances:
            if cell is None:
                model = {"kind": "buffer", "inputs": ["A"], "outputs": ["Y"], "clocks": [], "asynchronous": []}
            else:
                model = models.get(cell)
                if model is None:
                    sys.exit(f"{netlist.path}: cell {cell} of {name} is in no Liberty file")
            index = len(self.names)
            self.names.append(name)
            self.models.append(model)
            self.pins.append(pins)
            for pin, nets in pins.items():
                if pin in model["outputs"]:
                    for net in nets:
                        if net in self.driver:
                            sys.exit(f"{netlist.path}: net {net} has two drivers, {self.describe(self.driver[net])} "
                                     f"and {name}")
                        self.driver[net] = (index, pin)
                elif pin in model["inputs"]:
                    for net in nets:
                        self.loads[net].append((index, pin))
                else:
                    sys.exit(f"{netlist.path}: pin {pin} of {name} is not a pin of {cell}")

    def describe(self, driver):
        return f"port {driver[1]}" if driver[0] == "port" else self.names[driver[0]]

    def sequential(self, index):
        return self.models[index]["kind"] in ("flop", "latch", "gate", "macro")

    def output_nets(self, index):
        model = self.models[index]
        return [net for pin in model["outputs"] for net in self.pins[index].get(pin, [])]

    # Back through buffers and inverters, and through clock gates when asked, to a port or another cell.
    def trace_back(self, net, through_gates):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, net
            index, _ = driver
            model = self.models[index]
            if model["kind"] in ("buffer", "inverter"):
                net = self.pins[index][model["inputs"][0]][0]
            elif model["kind"] == "gate" and through_gates:
                net = self.pins[index][model["clocks"][0]][0]
            else:
                return driver, net
        return None, net

    # Forward through combinational cells from a set of nets. Returns the sequential pins reached as
    # (instance, pin), and the nets reached.
    def forward(self, nets, wires_only=False):
        reached = set(nets)
        queue = deque(nets)
        endpoints = set()
        while queue:
            net = queue.popleft()
            for index, pin in self.loads.get(net, ()):
                model = self.models[index]
                if self.sequential(index):
                    endpoints.add((index, pin))
                    continue
                if wires_only and model["kind"] not in ("buffer", "inverter"):
                    continue
                for output in self.output_nets(index):
                    if output not in reached:
                        reached.add(output)
                        queue.append(output)
        return endpoints, reached

    # Back through combinational cells to the sequential elements that drive a set of nets.
    def backward(self, nets):
        seen = set(nets)
        queue = deque(nets)
        sources = set()
        while queue:
            driver = self.driver.get(queue.popleft())
            if driver is None or driver[0] == "port":
                continue
            index = driver[0]
            if self.sequential(index):
                sources.add(index)
                continue
            for pin in self.models[index]["inputs"]:
                for net in self.pins[index].get(pin, ()):
                    if net not in seen:
                        seen.add(net)
                        queue.append(net)
        return sources


# NAMES
def flop_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", name.lstrip("\\")).rstrip()


def condensed(names):
    buses = defaultdict(list)
    single = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    for base, indices in buses.items():
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts = [f"{low}" if low == high else f"{high}:{low}" for low, high in runs]
        single.append(f"{base}[{','.join(reversed(parts))}]")
    return sorted(single, key=natural)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# CONES
# Each element that changes with a reset is followed forward to the sequential pins of other domains. Where
# the elements outnumber those pins, the pins are followed back instead, which gives the same pairs faster.
def crossings(design, domain, changing):
    reaches = defaultdict(set)
    for home in sorted({domain[index] for index in changing}):
        group = [index for index in changing if domain[index] == home]
        foreign_pins = [(target, pin) for target in domain if domain[target] != home
                        for pin in design.models[target]["inputs"] if design.pins[target].get(pin)]
        if len(group) <= len(foreign_pins):
            for index in group:
                endpoints, _ = design.forward(design.output_nets(index))
                for target, pin in endpoints:
                    if domain[target] != home:
                        reaches[index].add((target, pin))
        else:
            members = set(group)
            for target, pin in foreign_pins:
                for index in design.backward(design.pins[target][pin]) & members:
                    reaches[index].add((target, pin))
    return reaches


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--resets", nargs="+", default=["rst_n", "reg_rst_n"])
    parser.add_argument("--list", type=int, default=12, help="reached elements listed per offending one")
    parser.add_argument("--captures", action="store_true", help="list the crossings into one flop")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        netlist = Netlist(args.netlist)
        models = read_liberty(args.liberty, {cell for _, cell, _ in netlist.instances if cell is not None})
    except OSError as error:
        sys.exit(f"cannot read {error.filename}: {error.strerror}")
    design = Design(netlist, models)
    for port in args.clocks + args.resets:
        if netlist.ports.get(port) != "input":
            sys.exit(f"{args.netlist}: no input port {port}")

    # Clock domains
    domain = {}
    for index in range(len(design.names)):
        model = design.models[index]
        if not design.sequential(index):
            continue
        nets = [net for pin in model["clocks"] for net in design.pins[index].get(pin, [])]
        if not nets:
            sys.exit(f"{design.names[index]}: clock pin not connected")
        driver, net = design.trace_back(nets[0], through_gates=True)
        if driver is None or driver[0] != "port" or driver[1] not in args.clocks:
            what = "nothing" if driver is None else design.describe(driver)
            sys.exit(f"{design.names[index]}: clock traced back to {what} (net {net}), not to a clock port")
        domain[index] = driver[1]
    flops_in = defaultdict(int)
    for index, clock in domain.items():
        if design.models[index]["kind"] == "flop":
            flops_in[clock] += 1
    for clock in args.clocks:
        if not flops_in[clock]:
            sys.exit(f"{args.netlist}: no flop is clocked from {clock}")

    # Flops behind each clock gate
    gated = defaultdict(list)
    for index in domain:
        model = design.models[index]
        net = design.pins[index][model["clocks"][0]][0]
        while True:
            driver, net = design.trace_back(net, through_gates=False)
            if driver is None or driver[0] == "port" or design.models[driver[0]]["kind"] != "gate":
                break
            gated[driver[0]].append(index)
            net = design.pins[driver[0]][design.models[driver[0]]["clocks"][0]][0]

    # Reset synchronizers and the flops that a reset changes at an asynchronous moment
    # Flops cleared or set through an asynchronous pin change at once, so their outputs spread the reset
    # further. Flops whose data, or whose clock gate's enable, holds such an output change at a clock edge
    # that the reset can meet inside the setup and hold window.
    print(f"{args.netlist}: {len(design.names)} cells, "
          + ", ".join(f"{flops_in[clock]} flops on {clock}" for clock in args.clocks))
    offenders = 0
    for reset in args.resets:
        port_bits = [net for net, driver in design.driver.items() if driver == ("port", reset)]
        asynchronous = {}    # flop: reached from the port itself
        changing = set()
        seeds = list(port_bits)
        reached_nets = set()
        while seeds:
            endpoints, reached = design.forward(seeds)
            reached_nets |= reached
            seeds = []
            for index, pin in endpoints:
                if pin in design.models[index]["asynchronous"]:
                    if index not in asynchronous:
                        driver, _ = design.trace_back(design.pins[index][pin][0], through_gates=False)
                        asynchronous[index] = driver == ("port", reset)
                        seeds.extend(net for net in design.output_nets(index) if net not in reached_nets)
                else:
                    changing.add(index)
        synchronizers = [index for index, direct in asynchronous.items() if direct]
        if not synchronizers:
            sys.exit(f"{args.netlist}: no flop is cleared asynchronously from {reset}")
        for index in list(changing):
            if design.models[index]["kind"] == "gate":
                changing.update(gated[index])
        changing.update(asynchronous)
        home = sorted({domain[index] for index in synchronizers})
        print(f"{reset}: synchronized by {', '.join(condensed(flop_name(design.names[i]) for i in synchronizers))} "
              f"on {', '.join(home)}, changes {count(len(changing), 'element')}")

        # Cones into the other domains
        # A late value splits an edge only where it reaches several elements of the other domain. One flop's
        # data pin, straight or through logic, takes the whole value and has a cycle to settle.
        reaches = crossings(design, domain, changing)
        captured = []
        single = []
        for index in sorted(reaches, key=lambda i: natural(flop_name(design.names[i]))):
            foreign = reaches[index]
            if len(foreign) == 1:
                target, pin = next(iter(foreign))
                model = design.models[target]
                driver, _ = design.trace_back(design.pins[target][pin][0], through_gates=False)
                if model["kind"] == "flop" and pin not in model["asynchronous"] + model["clocks"]:
                    pair = f"{flop_name(design.names[index])} -> {flop_name(design.names[target])}"
                    (captured if driver is not None and driver[0] == index else single).append(pair)
                    continue
            offenders += 1
            labels = set()
            for target, pin in foreign:
                model = design.models[target]
                label = flop_name(design.names[target])
                if model["kind"] != "flop" or pin in model["asynchronous"] + model["clocks"]:
                    label += f" ({model['kind']} pin {pin})"
                labels.add(label)
            listed = condensed(labels)
            clocks = sorted({domain[target] for target, _ in foreign})
            more = f" and {len(listed) - args.list} more" if len(listed) > args.list else ""
            print(f"  {flop_name(design.names[index])} ({domain[index]}) reaches "
                  f"{count(len(labels), '/'.join(clocks) + ' element')}: {'; '.join(listed[:args.list])}{more}")
        print(f"  {count(len(captured), 'crossing')} straight into one flop, {len(single)} through logic into one flop")
        if args.captures:
            for line in captured + single:
                print(f"    {line}")

    print(f"{count(offenders, 'offending element')}, {time.monotonic() - start:.1f} s")
    sys.exit(1 if offenders else 0)


if __name__ == "__main__":
    main()
