#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/check_targets.sh [--lane DIR] [--frontend DIR] [--limits FILE] [--sdc MODE=FILE] [--config FILE] [--offset UM] --out DIR LEVEL DIR" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
partitions=()
overrides=()
limits=""
out=""
config=""
offset=()
while [ $# -gt 0 ]; do
  case $1 in
    --lane|--frontend) partitions+=("$1" "$2"); shift 2 ;;
    --sdc) overrides+=("$1" "$2"); shift 2 ;;
    --limits) limits=$2; shift 2 ;;
    --config) config=$2; shift 2 ;;
    --offset) offset=("--offset=$2"); shift 2 ;;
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
rm -rf "$out/timing" "$out/floorplan.log" "$out/timing.log"
started=$(date +%s)
status=0

# LIMITS
export SLVT_MAX_PCT=32
# Each partition is held to the lead that its own paths allow (see the plan's SRAM timing). A
# limits file may set SRAM_LEAD_MIN_PS and SRAM_LEAD_MAX_PS, which then hold for every SRAM.
export SRAM_LEAD_MIN_PS_LANE="slow -44 typical -14 fast 5"
export SRAM_LEAD_MAX_PS_LANE="slow 148 typical 161 fast 165"
export SRAM_LEAD_MIN_PS_FRONTEND="slow -5 typical 14 fast 26"
export SRAM_LEAD_MAX_PS_FRONTEND="slow 91 typical 161 fast 165"
export SRAM_LEAD_MIN_PS=
export SRAM_LEAD_MAX_PS=
if [ -n "$limits" ]; then
  [ -s "$limits" ] || { echo "TARGETS FAIL: $limits is missing"; exit 1; }
  source "$limits"
fi

# FLOORPLAN TARGETS
# Utilization, channels, pin sides, SRAM orientation, chains and routing layers.
# The revised outline gives its patched configuration and its origin's offset.
database=$folder/layout/final.odb
openroad -python -no_splash -exit "$root/scripts/check_floorplan.py" "$level" "$database" "${config:-$root/flow/$level/config.mk}" \
  "${offset[@]}" > "$out/floorplan.log" 2>&1 || true
grep -E "^(PASS|FAIL|FLOORPLAN)" "$out/floorplan.log" || true
grep -q "^FLOORPLAN PASS" "$out/floorplan.log" || status=1

# CLOCK PATH SLEW LIMIT
# Only an SDC that sets set_max_transition -clock_path gives a limit. The level's SDC folder
# is searched too, because a mode's SDC may source a shared one.
sdc_files=("$root/flow/$level"/*.sdc)
for (( index = 1; index < ${#overrides[@]}; index += 2 )); do
  sdc_files+=("${overrides[$index]#*=}")
done
clock_slew=$(grep -h -E "^\s*set_max_transition\b.*-clock_path" "${sdc_files[@]}" 2>/dev/null \
  | grep -o -E "\s[0-9]+(\.[0-9]+)?(\s|$)" | sort -g | head -1 | tr -d ' ' || true)
export CLOCK_SLEW_PS=$clock_slew
sessions=(--modes func)
if [ -z "$clock_slew" ]; then
  echo "TARGET NONE clock slew: no SDC of $level sets set_max_transition -clock_path, so there is no limit to judge against"
else
  echo "clock slew limit $clock_slew ps from the SDC, measured in every mode at every corner"
  sessions=()
fi

# TIMING SESSIONS
# The SLVT share is read in the functional mode at the slow corner, and the SRAM clock lead in
# the functional mode at every corner.
"$root/scripts/flat_timing.sh" "${partitions[@]}" "${overrides[@]}" "${sessions[@]}" \
  --extra "$root/scripts/check_targets.tcl" --out "$out/timing" "$level" "$folder" > "$out/timing.log" 2>&1 || true
for log in "$out"/timing/*_*.log; do
  [ -e "$log" ] || continue
  grep -E "^(slvt|TARGET)" "$log" || true
done
sessions_run=$(cat "$out"/timing/*_*.log 2>/dev/null | grep -c "^TARGETS DONE" || true)
expected=$([ -n "$clock_slew" ] && echo 6 || echo 3)
if [ "$sessions_run" -ne "$expected" ]; then
  echo "TARGETS ERROR: $sessions_run of $expected timing sessions finished, see $out/timing.log"
  grep -E "^FLAT ERROR" "$out/timing.log" || true
  status=1
fi
if grep -q -h "^TARGET FAIL" "$out"/timing/*_*.log 2>/dev/null; then
  status=1
fi

echo "targets of $level took $(( $(date +%s) - started )) s"
if [ $status -ne 0 ]; then
  echo "TARGETS FAIL: $level"
  exit 1
fi
echo "TARGETS PASS: $level"
