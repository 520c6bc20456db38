#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: scripts/check_placed.sh LEVEL [STAGE]" >&2
  exit 2
fi
level=$1
stage=${2:-3_place}
log=$root/build/$level/check_$stage.log

"$root/flow/run.sh" "$level" run RUN_SCRIPT="$root/scripts/check_placed.tcl" RUN_LOG_NAME_STEM="check_$stage" \
  CHECK_STAGE="$stage" > "$log" 2>&1 || true
grep -E "^(CHECK|chain|utilization)" "$log" || true

# A run that ends without its verdict has failed, whatever the cause.
grep -q "^CHECK PASS $level $stage" "$log"
