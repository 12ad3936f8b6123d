#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# paths.sh
# Out-of-context timing of the level, tile-size and SDRAM command paths
# -----------------------------------------------------------------------------
# Usage: syn/ooc/paths.sh [seed ...]
# Environment: RTL (absolute path of another RTL tree, default rtl), OUT (default build/ooc/paths),
# UNITS (default every unit)
set -euo pipefail
cd "$(dirname "$0")/../.."

seeds=${*:-1}
units=${UNITS:-ooc_sdram_port ooc_host_port ooc_tile_geometry ooc_sdram_command}
rtl=$(cd "${RTL:-rtl}" && pwd)
out=${OUT:-build/ooc/paths}
mkdir -p "$out"

packages=$(find "$rtl" -name '*_pkg.sv' | sort | tr '\n' ' ')
sources="$rtl/common/sync_2ff.sv $rtl/common/async_fifo_level.sv $rtl/common/async_fifo.sv"
sources+=" $rtl/sdram/sdram_port_bridge.sv $rtl/sdram/sdram_arbiter.sv $rtl/sdram/sdram_engine.sv"
sources+=" $rtl/host/host_port.sv"
sources+=" $rtl/core/sweep_sequencer.sv $rtl/core/halo_streamer.sv $rtl/core/pair_unpack.sv"

# =============================================================================
# Synthesis, as in the whole flow
# =============================================================================
for unit in $units; do
  yosys -q -l "$out/$unit.yosys.log" -p "
    read_slang --allow-use-before-declare $packages $sources syn/ooc/path_wrappers.sv --top $unit
    hierarchy -check -top $unit
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
  "
done

# =============================================================================
# Place and route
# =============================================================================
cat > "$out/clocks.py" <<'CLOCKS'
for name, mhz in (("core_clk", 50), ("clk", 50), ("sdram_clk", 125), ("bridge_clk", 100)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
CLOCKS

# The command engine is held to a third above its clock, as the FP26 units
# are at 67 MHz, so that its paths keep their margin once placed beside the
# pins of the whole image.
cat > "$out/clocks_fast.py" <<'CLOCKS'
ctx.addClock("sdram_clk", 167)
CLOCKS

for unit in $units; do
  clocks=$out/clocks.py
  if [ "$unit" = ooc_sdram_command ]; then
    clocks=$out/clocks_fast.py
  fi
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json "$out/$unit.json" --pre-pack "$clocks" --seed "$seed" \
      --report "$out/$unit.seed$seed.json" --detailed-timing-report \
      -l "$out/$unit.seed$seed.log" --quiet
  done
done

for unit in $units; do
  for seed in $seeds; do
    grep -H "Max frequency for clock" "$out/$unit.seed$seed.log"
  done
done
