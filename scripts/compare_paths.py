import argparse
import sys

SIDES = {"setup": "max", "hold": "min"}


def fail(message):
    sys.exit(f"compare_paths: {message}")


def read_signoff(path):
    endpoints = {}
    worst = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
                endpoints[(side, endpoint)] = (slack, startpoint)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    if not endpoints or set(worst) != {"max", "min"}:
        fail(f"{path}: no endpoint slacks or no worst slacks")
    return endpoints, worst


def read_paths(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[2] == "none":
                continue
            if len(fields) != 5 or fields[0] not in SIDES:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append((fields[0], fields[1], float(fields[2]), fields[3], fields[4]))
    if not rows:
        fail(f"{path}: no paths")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the worst paths found again with the sign-off run's table.")
    parser.add_argument("paths", help="table written by flow/worst_paths.tcl")
    parser.add_argument("signoff", help="sta.tsv of the same mode and corner in the sign-off run")
    parser.add_argument("--tolerance-ps", type=float, help="fail where a slack differs by more than this")
    args = parser.parse_args()

    endpoints, worst = read_signoff(args.signoff)
    rows = read_paths(args.paths)

    print(f"{'check':6} {'kind':14} {'found ps':>9} {'sign-off ps':>11} {'diff ps':>8}  same start  endpoint")
    over = []
    for check, kind, slack, startpoint, endpoint in rows:
        side = SIDES[check]
        if kind == "worst":
            reference, same = worst[side], "-"
        elif (side, endpoint) in endpoints:
            reference, start = endpoints[(side, endpoint)]
            same = "yes" if start == startpoint else "no"
        else:
            fail(f"{endpoint}: no {check} slack in {args.signoff}")
        # Where sign-off's worst path to the endpoint starts elsewhere, the two slacks are of different paths.
        difference = (slack - reference) * 1000
        shown = "-" if same == "no" else f"{difference:+.1f}"
        print(f"{check:6} {kind:14} {slack * 1000:9.1f} {reference * 1000:11.1f} {shown:>8}  {same:10}  {endpoint}")
        if same != "no" and args.tolerance_ps is not None and abs(difference) > args.tolerance_ps:
            over.append(f"{check} {kind}")
    if over:
        fail(f"slack differs by more than {args.tolerance_ps} ps: {', '.join(over)}")


if __name__ == "__main__":
    main()
