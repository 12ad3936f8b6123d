#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# pnr.sh
# nextpnr-ecp5 place and route, then ecppack
# -----------------------------------------------------------------------------
# Usage: pnr.sh [--seed N] [--placer heap|static] [--router router1|router2]
#               [--floorplan FILE|none]
# Environment: NETLIST (default build/synth/chepstow.json), OUT (default
# build/pnr)
set -euo pipefail
cd "$(dirname "$0")/.."

SEED=1
PLACER=heap
ROUTER=router1
FLOORPLAN=syn/floorplan.py
while [ $# -gt 0 ]; do
  case "$1" in
    --seed)   SEED=$2; shift 2 ;;
    --placer) PLACER=$2; shift 2 ;;
    --router) ROUTER=$2; shift 2 ;;
    --floorplan) FLOORPLAN=$2; shift 2 ;;
    *)        echo "usage: $0 [--seed N] [--placer heap|static] [--router router1|router2] [--floorplan FILE|none]" >&2; exit 2 ;;
  esac
done

NETLIST=${NETLIST:-build/synth/chepstow.json}
OUT=${OUT:-build/pnr}
mkdir -p "$OUT"

PRE_PLACE=()
if [ "$FLOORPLAN" != none ]; then
  PRE_PLACE=(--pre-place "$FLOORPLAN")
fi

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
nextpnr-ecp5 \
  --85k --package CABGA381 --speed 8 \
  --json "$NETLIST" \
  --lpf constr/chepstow.lpf \
  --placer "$PLACER" \
  --router "$ROUTER" \
  --seed "$SEED" \
  "${PRE_PLACE[@]}" \
  --textcfg "$OUT/chepstow.config" \
  --report "$OUT/report.json" \
  --write "$OUT/routed.json" \
  --detailed-timing-report \
  --log "$OUT/nextpnr.log"

# ---------------------------------------------------------------------------
# Bitstream
# ---------------------------------------------------------------------------
ecppack --compress --input "$OUT/chepstow.config" --bit "$OUT/chepstow.bit"

echo "place and route done: seed $SEED, placer $PLACER, $OUT"
