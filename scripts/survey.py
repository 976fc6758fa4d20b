import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"survey: {message}")


def unit_of(name):
    if "/" not in name:
        return "ports"
    cell = name.rsplit("/", 1)[0].lstrip("\\")
    parts = cell.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints by unit and kind")
    parser.add_argument("tsv")
    parser.add_argument("--worst", type=int, default=1, help="worst paths listed for each kind")
    args = parser.parse_args()

    rows = []
    with open(args.tsv) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                fail(f"{args.tsv}:{number}: cannot read '{line.strip()}'")
            check, slack, start_kind, end_kind, start, end = fields
            rows.append((check, float(slack), f"{start_kind}_to_{end_kind}", start, end))

    for check in ("setup", "hold"):
        chosen = [row for row in rows if row[0] == check]
        total = sum(row[1] for row in chosen)
        print(f"{check}: {len(chosen)} failing endpoints, TNS {total:.1f} ps"
              + (f", worst {min(row[1] for row in chosen):.1f} ps" if chosen else ""))
        if not chosen:
            continue
        groups = collections.defaultdict(list)
        for row in chosen:
            groups[(unit_of(row[4]), row[2])].append(row[1])
        print(f"  {'unit (endpoint)':<28} {'kind':<14} {'endpoints':>9} {'worst ps':>9} {'TNS ps':>10}")
        for (unit, kind), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
            print(f"  {unit:<28} {kind:<14} {len(slacks):>9} {min(slacks):>9.1f} {sum(slacks):>10.1f}")
        kinds = collections.defaultdict(list)
        for row in chosen:
            kinds[row[2]].append(row)
        print(f"  worst path of each kind")
        for kind, members in sorted(kinds.items(), key=lambda item: min(row[1] for row in item[1])):
            for row in sorted(members, key=lambda row: row[1])[:args.worst]:
                print(f"    {kind:<14} {row[1]:>8.1f}  {row[3]} -> {row[4]}")


if __name__ == "__main__":
    main()
