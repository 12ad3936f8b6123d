#!/bin/sh
# -----------------------------------------------------------------------------
# synth_datapath.sh
# Synthesis of the generated datapath for the cost comparison
# -----------------------------------------------------------------------------
# Usage: sched/flow/synth_datapath.sh [output folder]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/sched/synth}
mkdir -p "$out"

# =============================================================================
# Routing and storage alone
# =============================================================================

# The units are black boxes here, so every cell counted belongs to the
# multiplexers, registers, delay lines and pipelines that the compiler emits.
# Hierarchy is kept so that the clock-enable copies stay separate registers.
yosys -q -l "$out/routing.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_verilog -sv $root/rtl/tech/tech_copy_cell.sv $root/rtl/tech/tech_mux2_cell.sv $root/rtl/tech/tech_mux4_cell.sv $root/rtl/tech/tech_mux8_cell.sv
  read_slang $root/rtl/generated/euler_dp_pkg.sv $root/rtl/generated/euler_datapath.sv \
    $root/rtl/core/dp_delay.sv $root/rtl/tech/tech_clock_gate.sv $root/rtl/tech/tech_copy_reg.sv $root/rtl/tech/tech_mux.sv \
    $root/sched/flow/unit_blackboxes.sv --empty-blackboxes --keep-hierarchy --top euler_datapath
  synth_ecp5 -top euler_datapath -json $out/routing.json
  tee -o $out/routing.txt stat
"

# =============================================================================
# Whole datapath with its units
# =============================================================================

yosys -q -l "$out/datapath.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_verilog -sv $root/rtl/tech/tech_copy_cell.sv $root/rtl/tech/tech_mux2_cell.sv $root/rtl/tech/tech_mux4_cell.sv $root/rtl/tech/tech_mux8_cell.sv
  read_slang $root/rtl/generated/euler_dp_pkg.sv $root/rtl/generated/euler_datapath.sv \
    $root/rtl/core/dp_delay.sv $root/rtl/tech/tech_clock_gate.sv $root/rtl/tech/tech_copy_reg.sv $root/rtl/tech/tech_mux.sv \
    $root/rtl/fpu/fp26_*.sv $root/rtl/fpu/generated/fp26_*.sv --top euler_datapath
  synth_ecp5 -top euler_datapath -json $out/euler_datapath.json
  tee -o $out/datapath.txt stat
"

python3 -m sched.synth_summary "$out/routing.txt" "$out/datapath.txt" "$root/runs/schedule_report.txt" \
  "$out/routing.json"
