#!/bin/sh
# -----------------------------------------------------------------------------
# pnr_datapath.sh
# Out-of-context place and route of the generated datapath
# -----------------------------------------------------------------------------
# Usage: sched/flow/pnr_datapath.sh [output folder] [seed]
# GENERATED names another folder of generated datapath files.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/sched/pnr}
seed=${2:-1}
generated=${GENERATED:-$root/rtl/generated}
mkdir -p "$out"

# =============================================================================
# Synthesis with the clock-enable copies kept apart
# =============================================================================

yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_verilog -sv $root/rtl/tech/tech_copy_cell.sv $root/rtl/tech/tech_mux2_cell.sv $root/rtl/tech/tech_mux4_cell.sv $root/rtl/tech/tech_mux8_cell.sv
  read_slang $generated/euler_dp_pkg.sv $generated/euler_datapath.sv \
    $root/rtl/core/dp_delay.sv $root/rtl/tech/tech_clock_gate.sv $root/rtl/tech/tech_copy_reg.sv $root/rtl/tech/tech_mux.sv \
    $root/rtl/fpu/fp26_*.sv $root/rtl/fpu/generated/fp26_*.sv --keep-hierarchy --top euler_datapath
  synth_ecp5 -top euler_datapath -json $out/euler_datapath.json
  tee -o $out/utilization.txt stat
"

# =============================================================================
# Place and route at the core clock
# =============================================================================

# Ports are not constrained out of context, so only register-to-register
# paths inside the datapath are timed.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/euler_datapath.json" --freq 50 --seed "$seed" \
  --report "$out/report_seed$seed.json" -l "$out/nextpnr_seed$seed.log" --quiet
