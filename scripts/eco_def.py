#!/usr/bin/env python3
"""DEF steps of the metal-only ECO stage: hold, splice and compare."""
import argparse
import re
import sys


# DEF SECTIONS
def read_def(path):
    """Returns the lines before NETS, the net statements by name in file order, and the lines after."""
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"{path}: no NETS section")
    end = lines.index("END NETS", start)
    nets = {}
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            words = statement[0].split()
            if words[:1] != ["-"] or len(words) < 2:
                sys.exit(f"{path}: unparsed net statement: {statement[0]}")
            nets[words[1]] = statement
            statement = []
    if statement:
        sys.exit(f"{path}: net statement without its end: {statement[0]}")
    return lines[:start], nets, lines[end + 1:]


def write_def(path, head, nets, tail):
    with open(path, "w") as out:
        out.write("\n".join(head) + "\n")
        out.write(f"NETS {len(nets)} ;\n")
        for statement in nets.values():
            out.write("\n".join(statement) + "\n")
        out.write("END NETS\n")
        out.write("\n".join(tail))


def section(lines, name):
    """The lines of one section, from its header to its END line."""
    start = next((i for i, line in enumerate(lines) if line.split()[:1] == [name]), None)
    if start is None:
        return None
    end = lines.index(f"END {name}", start)
    return lines[start:end + 1]


def layer_widths(lef_paths):
    widths = {}
    layer = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = int(round(float(words[1]) * 1000))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


# ROUTING
def tokens_of(statement):
    return " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()


def split_statement(statement):
    """Connections and options of a net statement, and its wiring as a list of paths."""
    words = tokens_of(statement)
    if words[-1] != ";":
        raise ValueError("statement does not end with ';'")
    words = words[:-1]
    routed = next((i for i in range(len(words) - 1) if words[i] == "+" and words[i + 1] in ("ROUTED", "FIXED", "COVER")), None)
    if routed is None:
        return words, []
    head = words[:routed]
    paths = []
    path = []
    i = routed + 2
    while i < len(words):
        if words[i] == "NEW":
            paths.append(path)
            path = []
        elif words[i] == "+":
            raise ValueError(f"option after the wiring: {' '.join(words[i:i + 2])}")
        else:
            path.append(words[i])
        i += 1
    paths.append(path)
    return head, paths


def special_path(path, widths):
    """Converts one regular path into special wiring: segments with the layer's width and a half
    width of extension at each end, as regular wires have, vias in place, and patches as rectangles."""
    layer = path[0]
    width = widths[layer]
    half = width // 2
    wires = []
    rects = []
    point = None
    i = 1
    while i < len(path):
        word = path[i]
        if word in ("TAPER",):
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif word == "(":
            close = path.index(")", i)
            values = path[i + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != point:
                wires.append(f"{layer} {width} ( {point[0]} {point[1]} {half} ) ( {x} {y} {half} )")
            point = (x, y)
            i = close + 1
        elif word == "RECT":
            x0, y0, x1, y1 = (int(value) for value in path[i + 2:i + 6])
            rects.append(f"+ RECT {layer} ( {point[0] + x0} {point[1] + y0} ) ( {point[0] + x1} {point[1] + y1} )")
            i += 7
        elif word == "VIRTUAL":
            raise ValueError("virtual point in wiring")
        else:
            if point is None:
                raise ValueError(f"via {word} before any point")
            wires.append(f"{layer} {width} ( {point[0]} {point[1]} ) {word}")
            i += 1
            if i < len(path) and re.fullmatch(r"F?[NSEW]", path[i]):
                raise ValueError(f"rotated via {word}")
    return wires, rects


def special_statement(statement, widths):
    head, paths = split_statement(statement)
    head = [word for word in head]
    # Options that special nets do not take.
    for option in ("NONDEFAULTRULE",):
        while option in head:
            index = head.index(option)
            del head[index - 1:index + 2]
    wires = []
    rects = []
    for path in paths:
        path_wires, path_rects = special_path(path, widths)
        wires += path_wires
        rects += path_rects
    lines = ["    " + " ".join(head)]
    lines += ["      " + rect for rect in rects]
    for index, wire in enumerate(wires):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
    lines[-1] += " ;"
    return lines


def bare_statement(statement):
    """The statement without its wiring, for a net that is routed again."""
    head, _ = split_statement(statement)
    return ["    " + " ".join(head) + " ;"]


def read_names(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names


# STEPS
def hold(args):
    """Writes the scratch DEF: every net but the changed ones becomes special wiring with its shapes,
    and the changed ones lose their wiring."""
    head, nets, tail = read_def(args.start)
    changed = set(read_names(args.nets))
    missing = [name for name in changed if name not in nets and not name.startswith(args.new_prefix)]
    if missing:
        sys.exit(f"changed nets not in the start DEF: {' '.join(sorted(missing))}")
    widths = layer_widths(args.lef)
    regular = {}
    held = []
    for name, statement in nets.items():
        try:
            if name in changed:
                regular[name] = bare_statement(statement)
            else:
                held.append(special_statement(statement, widths))
        except (ValueError, KeyError, IndexError) as error:
            sys.exit(f"net {name}: {error}")
    lines = section(head, "SPECIALNETS")
    if lines is None:
        sys.exit("no SPECIALNETS section ahead of NETS")
    start = head.index(lines[0])
    count = int(lines[0].split()[1])
    merged = [f"SPECIALNETS {count + len(held)} ;"] + lines[1:-1] + [line for statement in held for line in statement] \
        + ["END SPECIALNETS"]
    head[start:start + len(lines)] = merged
    write_def(args.out, head, regular, tail)
    print(f"held {len(held)} nets as special wiring, {len(regular)} nets left to route")


def splice(args):
    """Writes the ECO's DEF: the start DEF with the changed nets' statements, connections and wiring,
    taken from the routed scratch DEF."""
    head, nets, tail = read_def(args.start)
    _, routed, _ = read_def(args.routed)
    changed = read_names(args.nets)
    for name in changed:
        if name not in routed:
            sys.exit(f"changed net {name} is not in the routed scratch DEF")
    for name in changed:
        nets[name] = routed[name]
    write_def(args.out, head, nets, tail)
    print(f"spliced {len(changed)} nets")


def compare(args):
    """Fails unless the ECO's DEF equals the start outside the changed nets, and those stay on the
    signal layers."""
    start_head, start_nets, start_tail = read_def(args.start)
    head, nets, tail = read_def(args.final)
    changed = set(read_names(args.nets))
    faults = []
    for name, (start_part, part) in {"header and components": (start_head, head), "sections after NETS": (start_tail, tail)}.items():
        if start_part != part:
            differing = next(i for i, (a, b) in enumerate(zip(start_part + [""], part + [""])) if a != b)
            faults.append(f"{name} differ from the start at line {differing + 1}: {part[differing][:100] if differing < len(part) else 'end'}")
    for name in sorted(set(start_nets) | set(nets)):
        if name in changed:
            continue
        if name not in nets:
            faults.append(f"net {name} removed")
        elif name not in start_nets:
            faults.append(f"net {name} added outside the ECO list")
        elif start_nets[name] != nets[name]:
            faults.append(f"net {name} changed outside the ECO list")
    allowed = set(args.layers.split(","))
    rerouted = 0
    for name in sorted(changed):
        if name not in nets:
            faults.append(f"changed net {name} missing")
            continue
        if start_nets.get(name) != nets[name]:
            rerouted += 1
        _, paths = split_statement(nets[name])
        layers = {path[0] for path in paths}
        vias = {word for path in paths for word in path[1:] if re.fullmatch(r"VIA\d+\w*|\w+_via\w*", word)}
        high = {via for via in vias if any(level in via for level in ("VIA78", "VIA89"))}
        if layers - allowed or high:
            faults.append(f"net {name} uses {' '.join(sorted((layers - allowed) | high))}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    print(f"nets {len(nets)}, listed {len(changed)}, rerouted {rerouted}, unchanged outside the list "
          f"{len(nets) - len(changed)}")
    print(f"ECO DEF check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold")
    step.add_argument("start")
    step.add_argument("--nets", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--new-prefix", default="eco_")
    step.add_argument("--out", required=True)
    step = steps.add_parser("splice")
    step.add_argument("start")
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("compare")
    step.add_argument("start")
    step.add_argument("final")
    step.add_argument("--nets", required=True)
    step.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare}[args.step](args)


if __name__ == "__main__":
    main()
