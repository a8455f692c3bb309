#!/bin/sh
# Floorplan check on a bad floorplan
set -u
cd "$(dirname "$0")/.."
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
log=${TMPDIR:-/tmp}/check_floorplan_bad.log

# Run the check on an SRAM in MX and a clock pin on the north edge
echo "check_floorplan_bad: checking tests/cases/floorplan_bad.def"
openroad -python -exit scripts/check_floorplan.py -- --level top \
  --lef $platform/lef/asap7_tech_1x_201209.lef --lef $platform/lef/fakeram7_64x256.lef \
  tests/cases/floorplan_bad.def > "$log" 2>&1
status=$?
grep -E '^(FAIL|pass)' "$log"

# Expect a failing verdict that names both faults
result=pass
if [ $status -eq 0 ]; then
  echo "check_floorplan_bad: the check passed a bad floorplan"
  result=fail
fi
if ! grep -q 'FAIL macro g_bank\[4\].u_bank.u_sram_0.u_macro is MX' "$log"; then
  echo "check_floorplan_bad: the SRAM in MX was not reported"
  result=fail
fi
if ! grep -q 'FAIL 1 pins on the wrong edge, first clk on north, planned west' "$log"; then
  echo "check_floorplan_bad: the clock pin on the north edge was not reported"
  result=fail
fi
echo "check_floorplan_bad: $result"
[ $result = pass ]
