#!/bin/bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

# INPUTS
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
gatesyn ref --top "$TOP" $(printf -- '--lib %s ' $SLOW_LIBS) --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# The scan outputs are compared in no mode, so they leave the netlist as they left the reference.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
ports = [port.strip() for port in header[header.index("(") + 1:header.rindex(")")].split(",")]
header = header[:header.index("(") + 1] + ", ".join(port for port in ports if port != "scan_out") + ")"
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(header + ";" + body)
PYTHON

# JOB
# Where the RTL leaves a value open (x, undriven, full_case, parallel_case), any value of the netlist passes there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/open in the RTL: /'
fi
libraries=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'reg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# CHECK
cd "$work"
eqcheck --config job.yaml
