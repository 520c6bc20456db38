#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/flat_timing.sh [--lane DIR] [--frontend DIR] [--sdc MODE=FILE] [--modes LIST] [--corners LIST]" >&2
  echo "                                [--extra TCL] --out DIR LEVEL DIR" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
lane=""
frontend=""
out=""
extra=""
modes="func shift"
corners="slow typical fast"
declare -A sdc=()
while [ $# -gt 0 ]; do
  case $1 in
    --lane) lane=$2; shift 2 ;;
    --frontend) frontend=$2; shift 2 ;;
    --sdc) sdc[${2%%=*}]=${2#*=}; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --extra) extra=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] && [ -n "$out" ] || usage
level=$1
folder=$2
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*_*.log "$out"/*_*.rpt

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

# NETLISTS AND PARASITICS
# Each level's SPEF is given as "INSTANCE FILE", with "-" for the top.
netlists=("$folder/layout/final.v")
levels=("- $folder")
case $level in
  lane|frontend) ;;
  integrator)
    [ -n "$lane" ] && [ -n "$frontend" ] || fail "the top needs --lane and --frontend"
    netlists+=("$lane/layout/final.v" "$frontend/layout/final.v")
    levels+=("u_frontend $frontend")
    for index in 0 1 2 3; do
      levels+=("u_lane_$index $lane")
    done
    ;;
  *) usage ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "$netlist is missing"
done

# LIBERTY
# The ICG's clock arcs carry a when condition. With SE or ENA held at 1 by case analysis
# OpenSTA then passes no clock edge, so the gated registers would go untimed. Run-time copies
# of the sequential libraries are read without it.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
declare -A kit_corner=([slow]=SS [typical]=TT [fast]=FF)
mkdir -p "$out/liberty"
liberty_of() {
  local corner=$1 flavor group sequential
  libraries=()
  for flavor in RVT LVT SLVT; do
    for group in AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                 OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz; do
      [ -s "$nldm/asap7sc7p5t_$group" ] || fail "$nldm/asap7sc7p5t_$group is missing"
      libraries+=("$nldm/asap7sc7p5t_$group")
    done
    sequential=asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    [ -s "$nldm/$sequential" ] || fail "$nldm/$sequential is missing"
    sed '/when : "(ENA) + (!ENA \* SE)";/d' "$nldm/$sequential" > "$out/liberty/$sequential"
    libraries+=("$out/liberty/$sequential")
  done
  libraries+=("$nldm/fakeram_256x64.lib")
}

# SESSIONS
# One session for each mode and corner, as at sign-off.
status=0
started=$(date +%s)
for corner in $corners; do
  code=${kit_corner[$corner]:-}
  [ -n "$code" ] || fail "unknown corner $corner"
  spefs=""
  for entry in "${levels[@]}"; do
    read -r instance source <<< "$entry"
    [ -s "$source/parasitics/$code.spef" ] || fail "$source/parasitics/$code.spef is missing"
    spefs+=" $instance $source/parasitics/$code.spef"
  done
  liberty_of "$code"
  for mode in $modes; do
    constraints=${sdc[$mode]:-$root/flow/$level/${level}_$mode.sdc}
    [ -s "$constraints" ] || fail "$constraints is missing"
    log=$out/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$level FLAT_ROOT=$root \
    FLAT_LIBERTY="${libraries[*]}" FLAT_NETLISTS="${netlists[*]}" FLAT_SPEF=$spefs \
    FLAT_SDC=$(realpath "$constraints") FLAT_REPORT=$out/${mode}_$corner.rpt \
    SIGNOFF_MODE=$mode SIGNOFF_CORNER=$code SIGNOFF_ROLE=$corner FLAT_EXTRA=$extra \
      timeout 3600 sta -threads 1 -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1 || true
    grep -E "^FLAT " "$log" || true

    # A session that ends without its verdict, or with an error on the way, has failed.
    if grep -q -E "^(Error|FLAT ERROR)" "$log" || ! grep -q -E "^FLAT (PASS|FAIL) $mode $corner$" "$log"; then
      echo "FLAT ERROR $mode $corner: no verdict, see $log"
      grep -m 5 -E "^Error" "$log" || true
      status=1
    elif grep -q "^FLAT FAIL" "$log"; then
      status=1
    fi
  done
done

echo "flat timing of $level took $(( $(date +%s) - started )) s"
if [ $status -ne 0 ]; then
  echo "FLAT TIMING FAIL: $level"
  exit 1
fi
echo "FLAT TIMING PASS: $level"
