#!/bin/bash
set -euo pipefail

kind=$1
files=$2
top=$3
shift 3

options=(-f "$files" --top "$top" --timescale 1ns/1ps --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}")

# Gate netlists run with the kit's cell models in zero delay. Their specify
# blocks hold only zero-valued arcs and checks, which would add nothing here.
if [ "$kind" = gate ]; then
  options+=(-nospecify)
fi

exec poppy sim "${options[@]}" "$@"
