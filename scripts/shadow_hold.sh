#!/bin/sh
set -eu

run=$1
shift 1

# FILE LIST
# The clock gates need the kit's cell models, and the memories their
# functional models.
{
  echo "+define+FUNCTIONAL"
  echo "$KIT_DIR/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$KIT_DIR/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in $MACROS; do
    echo "$KIT_DIR/sg13g2_sram/verilog/$macro.v"
  done
  echo "$KIT_DIR/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for file in $RTL_FILES; do
    echo "$file"
  done
  echo "tests/shadows/shadow_hold_tb.sv"
} > "$run/files.f"

for file in $(grep -v '^+' "$run/files.f"); do
  if [ ! -f "$file" ]; then
    echo "shadow hold: missing $file"
    exit 1
  fi
done

# EXCEPTIONS
# The bench holds the exceptions of the constraints, three pairs of two
# cycles, and stops here if the two part.
setup_lines=$(grep -c '^set_multicycle_path -setup 2 ' "$SHADOW_SDC" || true)
hold_lines=$(grep -c '^set_multicycle_path -hold 1 ' "$SHADOW_SDC" || true)
all_lines=$(grep -c 'set_multicycle_path' "$SHADOW_SDC" || true)
if [ "$setup_lines" -ne 3 ] || [ "$hold_lines" -ne 3 ] || [ "$all_lines" -ne 6 ]; then
  echo "shadow hold: $SHADOW_SDC does not hold the three two-cycle exceptions that the bench checks"
  exit 1
fi

# SIMULATION
# A run passes only with exit code 0 and its pass line. A run that the time
# limit cuts off fails.
log=$run/sim.log
status=0
timeout "$TIME_LIMIT_S" sh tools/rtl_sim.sh "$log" shadow_hold_tb "$run/files.f" "$SEED" "+seed=$SEED" "$@" || status=$?
grep '^SHADOW HOLD' "$log" || true
if [ "$status" -eq 0 ] && grep -q '^SHADOW HOLD PASS' "$log"; then
  echo "shadow hold: PASS"
  exit 0
fi
echo "shadow hold: FAIL, exit code $status, see $log"
exit 1
