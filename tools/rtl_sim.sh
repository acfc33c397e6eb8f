#!/bin/sh
set -eu

log=$1
top=$2
files=$3
seed=$4
shift 4

# Registers and nets start unknown, because no start value and no two-state
# part is given. The kit's cell models lose their zero-delay specify blocks.
# Only exit code 0 counts as a pass, and $error ends the run with 1.
"$SIM" sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads "$THREADS" --build-threads "$THREADS" "$@" > "$log" 2>&1
