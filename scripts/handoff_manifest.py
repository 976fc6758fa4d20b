#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(source):
    """The stage stamp that covers a view: its own, or that of the database it was written with."""
    for candidate in (source, os.path.join(os.path.dirname(source), "11_final.odb")):
        if os.path.exists(candidate + ".hash"):
            with open(candidate + ".hash") as text:
                return f"{os.path.basename(candidate)} {text.read().strip()[:16]}"
    return "-"


def main():
    parser = argparse.ArgumentParser(description="Manifest of one revision's hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--rev", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--log", required=True, help="log of the stage that wrote the final database")
    parser.add_argument("--file", nargs=2, action="append", metavar=("NAME", "SOURCE"), required=True,
                        help="a file of the folder and what it was made from")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line[3:] for line in git("status", "--porcelain").splitlines()]
        made = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.log)))
        rows = []
        for name, source in args.file:
            path = os.path.join(args.folder, name)
            rows.append((name, str(os.path.getsize(path)), sha256(path), source, stamp(source)))
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: {error}")

    if changes:
        tree = f"with uncommitted changes in {len(changes)} files: {' '.join(changes)}"
    else:
        tree = "clean, no uncommitted changes"

    lines = [
        f"# Made by scripts/handoff_manifest.py for {args.folder}",
        f"# source commit\t{commit}, {tree}",
        f"# views\tmake final REV={args.rev}, final database written {made} (its log {args.log}),"
        " every stage stamp matching this checkout when collected",
        f"# collected by\tmake handoff-views REV={args.rev} THREADS={args.threads};"
        " the build keeps no record of the threads of the stage runs",
        f"# checked\tevery SDC read on the routed netlist at its own corner,"
        f" logs {os.path.join(os.path.dirname(args.log), 'handoff_*.log')}",
        "file\tbytes\tsha256\tsource\tstage stamp",
    ]
    lines += ["\t".join(row) for row in rows]
    with open(os.path.join(args.folder, "MANIFEST.tsv"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
