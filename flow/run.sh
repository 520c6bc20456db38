#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: flow/run.sh LEVEL TARGET [VAR=VALUE ...]" >&2
  echo "       flow/run.sh LEVEL views [STAGE [VAR=VALUE ...]]" >&2
  exit 2
fi
level=$1
target=$2
shift 2

config=$root/flow/$level/config.mk
if [ ! -f "$config" ]; then
  echo "run.sh: $config not found" >&2
  exit 1
fi

work=$root/build/$level
mkdir -p "$work"

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# With HOLD_DELAY_CELLS=1 the top's hold repair also takes the kit's delay cells HB1xp67 to
# HB4xp67, and the list names every other xp cell of the library. Top runs 15 and 16 used it:
# the clock tree step needed 2,258 hold cells against 4,676, but global routing read setup
# -49.3 ps against +5.2 ps (run 14, without them).
if [ "$level" = integrator ] && [ "${HOLD_DELAY_CELLS:-0}" = 1 ]; then
  library=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
  [ -s "$library" ] || { echo "run.sh: $library not found" >&2; exit 1; }
  xp_cells=$(sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_R$/\1_ASAP7*/p' "$library" | grep -v '^HB' | sort -u | tr '\n' ' ')
  [ -n "$xp_cells" ] || { echo "run.sh: no xp cells found in $library" >&2; exit 1; }
  dont_use="*x1p*_ASAP7* $xp_cells SDF* ICG* DFFHQx4_ASAP7_75t_*"
fi

orfs() {
  make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$config" \
    WORK_HOME="$work" \
    NUM_CORES=4 \
    DONT_USE_CELLS="$dont_use" \
    "$@"
}

# ABSTRACT VIEWS
# The LEF and one Liberty file for each corner, each corner in a session of its own, from
# the named stage (default 6_final). A floorplan gives the LEF alone.
if [ "$target" = views ]; then
  stage=6_final
  if [ $# -gt 0 ] && [ "${1#*=}" = "$1" ]; then
    stage=$1
    shift
  fi
  corners="slow typical fast"
  case $stage in
    2_*) corners=none ;;
  esac
  for corner in $corners; do
    orfs run RUN_SCRIPT="$root/flow/common/views.tcl" RUN_LOG_NAME_STEM="views_$corner" \
      VIEW_STAGE="$stage" VIEW_CORNER="$corner" VIEWS_DIR="$work/views" "$@"
  done
  exit 0
fi

orfs "$@" "$target"
