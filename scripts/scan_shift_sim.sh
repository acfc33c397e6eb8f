#!/bin/sh
set -eu

run=$1
chains=$2

# CHAIN LENGTHS
# Rows of the stitching report that start with a chain number give its length.
lengths=$(awk '$1 ~ /^[0-9]+$/ { printf "+length%s=%s ", $1, $2 }' "$chains")
if [ "$(echo "$lengths" | wc -w)" -ne 8 ]; then
  echo "scan shift: $chains does not list eight chains"
  exit 1
fi

# MODELS
# Kit cells and the memories' own models, as in the RTL testbench.
{
  echo "$KIT_DIR/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$KIT_DIR/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in $MACROS; do
    echo "$KIT_DIR/sg13g2_sram/verilog/$macro.v"
  done
  echo "$KIT_DIR/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$run/stitched.v"
  echo "tests/scan/scan_shift_tb.sv"
} > "$run/files.f"

# SIMULATION
status=0
sh tools/gate_sim.sh "$run/sim.log" scan_shift_tb "$run/files.f" $lengths || status=$?
grep -E '^chain [0-9]|shift cycles|SCAN SHIFT' "$run/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$run/sim.log"; then
  echo "scan shift: FAIL, simulator exit code $status, see $run/sim.log"
  exit 1
fi
echo "scan shift: PASS"
