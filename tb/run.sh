#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Builds the top-level testbench and runs one case
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

if [ $# -lt 1 ]; then
  echo "usage: tb/run.sh <case-dir> [bench options]" >&2
  exit 2
fi
case_dir=$1
shift
if [ ! -f "$case_dir/case.json" ]; then
  echo "run.sh: no case.json in $case_dir" >&2
  exit 2
fi

# Full top by default, its golden image variant, or the full top with the
# short watchdog of the flash scenarios
top=${TB_TOP:-top}

# Another RTL tree and build folder come in through RTL and BUILD
build=${BUILD:-$root/build/tb}
export BUILD=$build

case $top in
  top)    target=top-bench;    binary=$build/top/Vchepstow_top ;;
  golden) target=golden-bench; binary=$build/golden/Vchepstow_top ;;
  flash)  target=flash-bench;  binary=$build/flash/Vchepstow_top ;;
  *)      echo "run.sh: unknown TB_TOP $top" >&2; exit 2 ;;
esac

make -s -C "$here" "$target" >&2
exec "$binary" "$case_dir" "$@"
