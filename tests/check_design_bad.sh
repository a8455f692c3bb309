#!/bin/sh
# Supply and macro check on a damaged placement
set -u
cd "$(dirname "$0")/.."
design=${1:-build/flow/tile/results/asap7/shf_tile/base/3_3_place_gp.odb}
script=${TMPDIR:-/tmp}/check_design_bad.tcl
log=${TMPDIR:-/tmp}/check_design_bad.log

# Cut one cell's supply pins, then run the check
echo "check_design_bad: cutting one cell's supplies in $design"
cat > "$script" <<TCL
read_db $design
set block [ord::get_db_block]
foreach rule [\$block getGlobalConnects] {
  odb::dbGlobalConnect_destroy \$rule
}
set cell [lindex [\$block getInsts] 100]
foreach iterm [\$cell getITerms] {
  if {[[\$iterm getMTerm] getSigType] in {POWER GROUND}} {
    \$iterm disconnect
  }
}
source flow/scripts/check_design.tcl
TCL
openroad -exit -no_splash "$script" > "$log" 2>&1
status=$?
grep "^check_design" "$log"

# Expect a failure that names the cut pins
if [ $status -ne 0 ] && grep -q "unconnected supply pins" "$log" && ! grep -q " 0 unconnected supply pins" "$log"; then
  echo "check_design_bad: pass"
  exit 0
fi
echo "check_design_bad: the check did not fail as expected"
exit 1
