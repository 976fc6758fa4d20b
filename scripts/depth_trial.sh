#!/bin/bash
# Synthesis, scan swap and the access run of a release 1.1 revision at another command table depth.
# Usage: scripts/depth_trial.sh REV DEPTH [THREADS]
set -euo pipefail
rev=$1
depth=$2
threads=${3:-4}
trial=build/trial/${rev}_${depth}
mkdir -p "$trial"

# DEPTH PATCH
# The depth is changed by one more patch after the revision's own, so the trial's sources are made by the
# same stage as the revision's.
make --no-print-directory src REV="$rev" > /dev/null
package=build/$rev/src/rtl/tce_pkg.sv
grep -Eq "CMD_TABLE_DEPTH += +[0-9]+;" "$package" || { echo "no CMD_TABLE_DEPTH in $package"; exit 1; }
sed -E "s/(CMD_TABLE_DEPTH += +)[0-9]+;/\1$depth;/" "$package" > "$trial/tce_pkg.sv"
patches=$(echo eco/overlap/*.patch)
if ! cmp -s "$package" "$trial/tce_pkg.sv"; then
  diff -u --label a/rtl/tce_pkg.sv --label b/rtl/tce_pkg.sv "$package" "$trial/tce_pkg.sv" > "$trial/depth.patch" || true
  patches="$patches $trial/depth.patch"
fi
settings=(REV="$rev" B="$trial" SRC="$trial/src/" OVERLAP_PATCHES="$patches" THREADS="$threads" SYNTH_THREADS="$threads")

# SYNTHESIS AND SCAN SWAP
make --no-print-directory "$trial/3_scan.odb" "${settings[@]}"
grep -E "CMD_TABLE_DEPTH += +$depth;" "$trial/src/rtl/tce_pkg.sv"

# ACCESS RUN
make --no-print-directory sim RUN=+test=access "${settings[@]}" || true
grep -h "short_expand_blocks_per_cycle" "$trial/sim/"*access*.log || echo "short_expand_blocks_per_cycle: not printed"

# FIGURES
python3 - "$trial" <<'PYTHON'
import re
import subprocess
import sys
trial = sys.argv[1]
netlist = open(f"{trial}/1_synth.v").read()
cells = re.findall(r"^\s*([A-Za-z0-9_]+)\s+\\?\S+\s*\(", netlist, re.M)
print(f"{trial}: cells after synthesis {sum('ASAP7' in name for name in cells)}, "
      f"macros {sum(name.startswith('fakeram') for name in cells)}")
PYTHON
python3 scripts/check_floorplan.py "$trial/3_scan.def" | grep -E "^cells [0-9]+ um2" || true
