#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CLOCK_VARIABLE = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
PORT_VARIABLE = re.compile(r'set (\w+) \[get_ports -filter "direction == (input|output)" (\{[^}]*\}|\S+)\]$')
PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.+)$")
FOREACH = re.compile(r"foreach (\w+) \{([^}]*)\} \{$")
SOURCE = re.compile(r"source \S+$")
HEADER = re.compile(r"# [A-Z0-9 ,\-]+( \(.*\))?$")
DIRECTION = re.compile(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);")
REPORT_ROW = re.compile(r"(\S+)\s+(slow|fast)\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)\s+[-0-9.]+$")
LINE_WIDTH = 110


class SdcError(Exception):
    pass


def read_ports(netlist, top):
    """Port directions of the top module, each bus by its name with a bus flag."""
    ports = {}
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = DIRECTION.match(line)
            if match:
                for name in match.group(5).split(","):
                    ports[name.strip()] = (match.group(1), match.group(2) is not None)
            elif ports and line.strip():
                break
    if not ports:
        raise SdcError(f"{netlist}: no ports found for module {top}")
    return ports


def read_clock_means(report):
    """Mean insertion delay of each clock by corner, from the first table of the clock report."""
    means = {}
    with open(report) as text:
        for line in text:
            if not line.strip():
                break
            match = REPORT_ROW.match(line.strip())
            if match:
                means.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    if not means:
        raise SdcError(f"{report}: no clock rows found")
    return means


def port_names(ports, direction, patterns):
    found = []
    for name, (port_direction, bus) in sorted(ports.items()):
        if direction and port_direction != direction:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            found.append(f"{name}[*]" if bus else name)
    if not found:
        raise SdcError(f"no {direction or ''} port matches {' '.join(patterns)}")
    return found


def port_list(ports, text, variables):
    text = text.strip()
    if text.startswith("$"):
        name = text[1:]
        if name not in variables:
            raise SdcError(f"unknown port set ${name}")
        return variables[name]
    match = re.fullmatch(r"\[get_ports (\{[^}]*\}|\S+)\]", text)
    if not match:
        raise SdcError(f"cannot read ports from {text}")
    return port_names(ports, None, match.group(1).strip("{}").split())


def wrapped(command, names):
    """The command with its ports in braces, continued over lines of at most LINE_WIDTH."""
    lines = []
    line = f"{command} [get_ports {{"
    for index, name in enumerate(names):
        word = name + ("}]" if index == len(names) - 1 else "")
        if len(line) + 1 + len(word) > LINE_WIDTH - 2 and not line.endswith("{"):
            lines.append(line + " \\")
            line = "  " + word
        else:
            line += ("" if line.endswith("{") else " ") + word
    lines.append(line)
    return lines


def figure(value):
    return f"{value:.1f}"


def convert(sdc_lines, ports, means, corner):
    output = []
    clocks = {}
    port_sets = {}
    header_at = None
    note_written = False
    pending = list(sdc_lines)

    while pending:
        raw = pending.pop(0)
        line = raw.strip()

        if not line or line.startswith("#"):
            if HEADER.fullmatch(line):
                header_at = len(output)
            output.append(raw.rstrip())
            continue

        match = FOREACH.match(line)
        if match:
            body = []
            while pending and pending[0].strip() != "}":
                body.append(pending.pop(0))
            if not pending:
                raise SdcError(f"foreach without its closing brace: {line}")
            pending.pop(0)
            expanded = []
            for item in match.group(2).split():
                expanded += [body_line.replace("$" + match.group(1), item).strip() for body_line in body]
            pending = expanded + pending
            continue

        if SOURCE.match(line):
            if not line.endswith("/signoff/sdc.tcl"):
                raise SdcError(f"cannot follow {line}")
            if output and not output[-1] and pending and not pending[0].strip():
                pending.pop(0)
            continue

        match = CLOCK_VARIABLE.match(line)
        if match:
            clock = match.group(2)
            if corner not in means.get(clock, {}):
                raise SdcError(f"the clock report has no {corner} mean for {clock}")
            clocks[match.group(1)] = clock
            continue

        match = PORT_VARIABLE.match(line)
        if match:
            port_sets[match.group(1)] = port_names(ports, match.group(2), match.group(3).strip("{}").split())
            continue

        match = PORT_DELAY.match(line)
        if match:
            command, variable, bound, budget, targets = match.groups()
            if variable not in clocks:
                raise SdcError(f"unknown clock arrival ${variable}")
            clock = clocks[variable]
            # An output is captured outside at the same mean arrival, so there the insertion delay is taken off.
            mean = means[clock][corner]
            delay = float(budget) + (mean if command == "set_input_delay" else -mean)
            if not note_written:
                if header_at is None:
                    raise SdcError("port delays before any section header")
                output[header_at:header_at] = port_delay_note(arrival_clocks(sdc_lines), means, corner)
                note_written = True
            output += wrapped(f"{command} -clock {clock} -{bound} {figure(delay)}", port_list(ports, targets, port_sets))
            continue

        if "$" in line or "{*}" in line or "-reference_pin" in line or line.startswith(("set ", "foreach", "proc")):
            raise SdcError(f"cannot make a plain command of: {line}")
        output.append(raw.rstrip())

    if not note_written:
        raise SdcError("no port delay found")
    return output


def arrival_clocks(sdc_lines):
    used = []
    for line in sdc_lines:
        match = CLOCK_VARIABLE.match(line.strip())
        if match and match.group(2) not in used:
            used.append(match.group(2))
    return used


def port_delay_note(used, means, corner):
    figures = ", ".join(f"{clock} {figure(means[clock][corner])} ps" for clock in used)
    return [
        "# PORT DELAYS",
        "# Port budgets count from the mean clock arrival at the port registers, and the delays below refer to the",
        f"# clock at its pin. So the mean insertion delay of the clock in the routed block at the {corner} corner is",
        f"# added to every input budget and taken from every output budget: {figures}. This file",
        f"# serves the {corner} corner only, and the other corner has a file of its own.",
        "",
    ]


def main():
    parser = argparse.ArgumentParser(description="Stand-alone SDC of one mode for the block's integrator.")
    parser.add_argument("sdc", help="committed constraints of the mode")
    parser.add_argument("--clock-report", required=True, help="clock report of the routed block")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the port names")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "fast"],
                        help="corner whose clock insertion the port delays carry")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as text:
            sdc_lines = text.read().splitlines()
        lines = convert(sdc_lines, read_ports(args.netlist, args.top), read_clock_means(args.clock_report), args.corner)
    except (OSError, SdcError) as error:
        sys.exit(f"handoff_sdc: {error}")

    for line in lines:
        if re.search(r"\$|\{\*\}|-reference_pin|^\s*(source|foreach|set) ", line):
            sys.exit(f"handoff_sdc: a Tcl construct is left: {line}")

    first = (f"# Made by scripts/handoff_sdc.py from {args.sdc}, {args.clock_report} and the ports of {args.netlist}, "
             f"for the {args.corner} corner")
    with open(args.out, "w") as out:
        out.write("\n".join([first] + lines) + "\n")


if __name__ == "__main__":
    main()
