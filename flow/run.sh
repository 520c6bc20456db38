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
