#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP = "power_up_tb"
KIT_SEQUENTIAL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from power-up.")
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulate", required=True,
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--bench", default="tests/power_up_tb.sv")
    parser.add_argument("--macros", default="tb/models")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # FILES
    # The clock gate wrapper instantiates the kit's gate cell, so its model comes
    # from the kit.
    design = json.loads(Path(args.design).read_text())
    files = list(design["files"])
    files += sorted(str(path) for path in Path(args.macros).glob("*.sv"))
    files += [os.path.join(args.flow_home, KIT_SEQUENTIAL), args.bench]
    (work / "files.f").write_text("\n".join(os.path.abspath(name) for name in files) + "\n")

    # SIMULATE
    started = time.time()
    log_path = work / "sim.log"
    command = shlex.split(args.simulate) + [str(work / "files.f"), BENCH_TOP]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - started

    # REPORT
    lines = Path(log_path).read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("power-up:") or "POWER-UP" in line:
            print(line)
    passed = status == 0 and any("POWER-UP PASS" in line for line in lines)
    if status != 0 and not any("POWER-UP" in line for line in lines):
        print("\n".join(line for line in lines if re.search(r"error", line, re.I))[:4000])
    print(f"simulation {elapsed:.1f} s, exit {status}, log {log_path}")
    print("power-up:", "pass" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
