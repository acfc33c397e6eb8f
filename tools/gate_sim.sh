#!/bin/sh
set -eu

log=$1
top=$2
files=$3
shift 3

# The kit's cell models carry specify blocks with zero delays, which are left
# out. Only exit code 0 counts as a pass, and $error ends the run with 1.
"$SIM" sim -f "$files" --top "$top" -nospecify --threads "$THREADS" --build-threads "$THREADS" "$@" > "$log" 2>&1
