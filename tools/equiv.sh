#!/bin/sh
set -eu

work=$1
netlist=$2
stages=$3
shift 3
held_ports=${HELD_PORTS:-}
removed_ports=${REMOVED_PORTS:-}

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp -r "$stages" "$work/in/stages"

# REMOVED OUTPUTS
# Outputs that the comparison leaves out become plain nets of the netlist's
# copy, so that the cells driving them stay.
if [ -n "$removed_ports" ]; then
  python3 - "$netlist" "$work/in/netlist.v" "$DESIGN_TOP" $removed_ports <<'EDIT'
import re
import sys

source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
with open(source) as handle:
    text = handle.read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv.sh: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"equiv.sh: {top} has no port {port}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"equiv.sh: output {port} is declared {count} times in {source}")

with open(target, "w") as handle:
    handle.write(text)
EDIT
else
  cp "$netlist" "$work/in/netlist.v"
fi

# REFERENCE
# The netlist keeps every clock gate by dont_touch, so the reference keeps
# every box as well.
"$SYNTH" ref --top "$DESIGN_TOP" $(for lib in $SLOW_LIBERTY; do printf -- '--lib %s ' "$lib"; done) \
  $(for port in $removed_ports; do printf -- '--remove-port %s ' "$port"; done) \
  --threads "$THREADS" --all-boxes --findings "$work/in/reference.findings" \
  -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1

# JOB
libs=$(for lib in $SLOW_LIBERTY; do printf "'%s', " "$lib"; done | sed 's/, $//')
constants=$(for pair in $held_ports; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_axil']
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ -n "$constants" ]; then
  echo "constants: {$constants}" >> "$work/job.yaml"
fi

# Only exit code 0 is a proof. Code 2 means no answer, which can hide a fault.
cd "$work"
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -n 5 run.log
  echo "equivalence: $EQUIV exit code $status, no proof"
  exit 1
fi
grep Verdict run.log
