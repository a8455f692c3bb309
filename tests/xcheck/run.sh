#!/bin/bash
# Four-state check: no control output of Dibbler-SHF is unknown after reset
#
# RTL_DIR replaces rtl/ in the file list, so that a modified copy can be checked,
# and OUT the output folder.
set -e
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/xcheck}
RTL_DIR=${RTL_DIR:-rtl}
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $OUT

# Clock gate model from the kit's RVT cell
echo "xcheck: clock gate model from $KIT"
test -f $KIT
awk '/^primitive altos_latch \(/{p=1} p{print} /^endprimitive/{if(p){exit}}' $KIT > $OUT/icg_model.v
echo '`timescale 1ns/10ps' >> $OUT/icg_model.v
sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $KIT | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
  -e 's/delayed_//g' -e '/specify/,/endspecify/d' >> $OUT/icg_model.v
grep -q "module ICGx1_ASAP7_75t_L" $OUT/icg_model.v

# Compile the design's files in order
FILES=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$RTL_DIR")
echo "xcheck: compiling with Icarus from $RTL_DIR"
iverilog -g2012 -gsupported-assertions -o $OUT/xcheck.vvp -s xcheck_tb $OUT/icg_model.v macros/fakeram7_64x256.sv \
  $FILES tests/xcheck/xcheck_tb.sv 2> $OUT/iverilog.log || { cat $OUT/iverilog.log; echo "XCHECK FAIL compile"; exit 1; }

# Simulate
echo "xcheck: simulating"
vvp -n $OUT/xcheck.vvp | tee $OUT/xcheck.log
grep -E "^XCHECK (PASS|FAIL)$" $OUT/xcheck.log | tail -1 | grep -q "^XCHECK PASS$"
