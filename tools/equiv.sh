#!/bin/sh
set -eu

work=$1
netlist=$2
stages=$3
shift 3

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# The netlist keeps every clock gate by dont_touch, so the reference keeps
# every box as well.
"$SYNTH" ref --top "$DESIGN_TOP" $(for lib in $SLOW_LIBERTY; do printf -- '--lib %s ' "$lib"; done) \
  --threads "$THREADS" --all-boxes --findings "$work/in/reference.findings" \
  -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1

libs=$(for lib in $SLOW_LIBERTY; do printf "'%s', " "$lib"; done | sed 's/, $//')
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

# Only exit code 0 is a proof. Code 2 means no answer, which can hide a fault.
cd "$work"
if ! "$EQUIV" --config job.yaml > run.log 2>&1; then
  tail -n 5 run.log
  exit 1
fi
grep Verdict run.log
