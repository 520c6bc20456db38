#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: scripts/place_report.sh LEVEL [STAGE]" >&2
  exit 2
fi
level=$1
stage=${2:-3_place}
layout=$root/build/$level/reports_$stage.def

"$root/flow/run.sh" "$level" run RUN_SCRIPT="$root/scripts/place_report.tcl" RUN_LOG_NAME_STEM=place_report \
  REPORT_STAGE="$stage" REPORT_DIR="$root/runs/$level" REPORT_DEF="$layout" \
  REPORT_PATHS="$root/build/$level/paths_$stage.txt"

platform=$FLOW_HOME/platforms/asap7/lef
lefs="$platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef $platform/fakeram_256x64.lef"
klayout -zz -r "$root/scripts/layout_png.py" -rd layout="$layout" -rd lefs="$lefs" -rd png="$root/runs/$level/$stage.png"
