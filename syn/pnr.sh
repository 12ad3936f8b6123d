#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# pnr.sh
# nextpnr-ecp5 place and route, then ecppack
# -----------------------------------------------------------------------------
# Usage: pnr.sh [--seed N] [--placer heap|static] [--router router1|router2]
#               [--floorplan FILE|none]
# Environment: NETLIST (default build/synth/chepstow.json), OUT (default
# build/pnr), LPF (default constr/chepstow.lpf)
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
LPF=${LPF:-constr/chepstow.lpf}
mkdir -p "$OUT"
rm -f "$OUT/chepstow.config" "$OUT/routed.json" "$OUT/report.json" "$OUT/chepstow.bit" \
  "$OUT/routed.sdf" "$OUT/nextpnr.version"

# syn/report.py trusts an absent hold count only from a version it knows
nextpnr-ecp5 --version > "$OUT/nextpnr.version" 2>&1

PRE_PLACE=()
if [ "$FLOORPLAN" != none ]; then
  PRE_PLACE=(--pre-place "$FLOORPLAN")
fi

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# A missed clock is a non-fatal error: nextpnr still writes its outputs and
# then exits with status 1. syn/report.py judges timing from the log and the
# report, so only a run that left no configuration stops here.
status=0
nextpnr-ecp5 \
  --85k --package CABGA381 --speed 8 \
  --json "$NETLIST" \
  --lpf "$LPF" \
  --placer "$PLACER" \
  --router "$ROUTER" \
  --seed "$SEED" \
  "${PRE_PLACE[@]}" \
  --textcfg "$OUT/chepstow.config" \
  --report "$OUT/report.json" \
  --write "$OUT/routed.json" \
  --sdf "$OUT/routed.sdf" \
  --detailed-timing-report \
  --log "$OUT/nextpnr.log" || status=$?

if [ ! -s "$OUT/chepstow.config" ]; then
  echo "pnr.sh: nextpnr stopped with status $status and wrote no configuration" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Bitstream
# ---------------------------------------------------------------------------
ecppack --compress --input "$OUT/chepstow.config" --bit "$OUT/chepstow.bit"

echo "place and route done: seed $SEED, placer $PLACER, router $ROUTER, nextpnr status $status, $OUT"
