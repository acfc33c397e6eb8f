#!/bin/sh
set -eu

run=$1
shift

if [ "$#" -eq 0 ]; then
  echo "xcheck: no RTL files given"
  exit 1
fi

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
  for file in "$@"; do
    echo "$file"
  done
  echo "tests/xcheck/xcheck_tb.sv"
} > "$run/files.f"

for file in $(grep -v '^+' "$run/files.f"); do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file"
    exit 1
  fi
done

# SIMULATION
# A run that passes must exit 0 and print its pass line. A run that is cut
# off by the time limit fails.
failed=0
for seed in $SEEDS; do
  log=$run/seed$seed.log
  start=$(date +%s%N)
  status=0
  timeout "$TIME_LIMIT_S" sh tools/rtl_sim.sh "$log" xcheck_tb "$run/files.f" "$seed" || status=$?
  elapsed_ms=$((($(date +%s%N) - start) / 1000000))
  grep '^XCHECK' "$log" | sed "s/^/seed $seed: /" || true
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
    echo "xcheck: seed $seed PASS in $elapsed_ms ms"
  else
    echo "xcheck: seed $seed FAIL in $elapsed_ms ms, exit code $status, see $log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "xcheck: FAIL, $failed of $(echo $SEEDS | wc -w) seeds"
  exit 1
fi
echo "xcheck: PASS"
