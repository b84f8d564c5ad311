#!/bin/bash
# Four-state simulation of a file list: tools/sim.sh FILE_LIST TOP [PLUSARGS...]
set -euo pipefail

list=$1
top=$2
shift 2

# Cells run without their timing blocks, and files without a timescale take the testbench's.
exec poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-2}" "$@"
