#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# synth.sh
# Yosys synthesis of chepstow_top for the ECP5
# -----------------------------------------------------------------------------
# Environment: OUT (default build/synth), DEFINES (for example GOLDEN_IMAGE),
# ABC9_MFS (0 leaves &mfs out of the ABC9 script)
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/synth}
DEFINES=${DEFINES:-}
mkdir -p "$OUT"

verilog_defines=""
slang_defines=""
for define in $DEFINES; do
  verilog_defines+=" -D$define"
  slang_defines+=" -D $define"
done

WRAPPERS=$(syn/sources.sh wrappers | tr '\n' ' ')
SOURCES=$(syn/sources.sh rtl | tr '\n' ' ')

# ABC's &mfs step fails an assertion (Abc_LitIsCompl) on the golden netlist,
# and Yosys then goes on with the mapping written before it, so the golden
# image maps with Yosys's default ABC9 script less its final &mfs.
abc9_script=""
if [ "${ABC9_MFS:-1}" = 0 ]; then
  abc9_script='scratchpad -set abc9.script "+&scorr; &sweep; &dc2; &dch -f -r; &ps; &if {W} {D} {R} -v"'
fi

# -nowidelut keeps PFUMX and L6MUX out of the mapping. The FP26 adder maps to
# about 10% fewer LUT equivalents without them, and the slices pack more
# loosely at this fill.
yosys -q -l "$OUT/yosys.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_verilog -sv $verilog_defines $WRAPPERS
  read_slang --allow-use-before-declare $slang_defines $SOURCES --top chepstow_top
  hierarchy -check -top chepstow_top
  $abc9_script
  synth_ecp5 -nowidelut -top chepstow_top -json $OUT/chepstow.json
  tee -q -o $OUT/utilization.txt stat
"

# A failed ABC run is only a warning in Yosys
if grep -E "^Warning: ABC: execution of command .* failed" "$OUT/yosys.log"; then
  echo "FAIL ABC failed during synthesis, see $OUT/yosys.log" >&2
  exit 1
fi

grep -q -E "^ +[0-9]+ +cells$" "$OUT/utilization.txt"
echo "synthesis done: $OUT/chepstow.json"
