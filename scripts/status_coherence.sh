#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

bad=0
out=build/status-coherence
seeds="1 2"
layers=20
while (( $# )); do
  case $1 in
    --bad) bad=1; shift ;;
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --layers) layers=$2; shift 2 ;;
    *) echo "usage: scripts/status_coherence.sh [--bad] [--out DIR] [--seeds LIST] [--layers N]"
       exit 2 ;;
  esac
done
mkdir -p "$out"

design=designs/integrator.json
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design)
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design)

# MODELS
# The synchronizer model takes each change one edge late at random, so that two bits that change
# together can cross in different periods. The bad input is the crossing with one synchronizer for
# each status bit.
replace() {
  local from=$1 to=$2 count=0
  for i in "${!files[@]}"; do
    if [[ ${files[$i]} == "$from" ]]; then
      files[$i]=$to
      count=$(( count + 1 ))
    fi
  done
  if (( count != 1 )); then
    echo "ERROR  $from is not in designs/integrator.json"
    exit 2
  fi
}
replace rtl/oti_sync.sv tb/models/oti_sync_jitter.sv
if (( bad )); then
  replace rtl/top_crossing.sv tests/cases/top_crossing_per_bit.sv
fi

# BUILD
rm -rf "$out/obj"
if ! timeout 900 verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module integrator_tb -Mdir "$out/obj" tb/models/fakeram_256x64.v "${files[@]}" "${bench[@]}" \
    > "$out/build.log" 2>&1; then
  echo "ERROR  the bench does not build, see $out/build.log"
  exit 2
fi

# RUN
# Each seed sets both the bench's streams and the model's draws, and runs on its own core.
for seed in $seeds; do
  timeout 1800 "$out/obj/Vintegrator_tb" +test=status_coherence +layers="$layers" +seed="$seed" \
    +verilator+seed+"$seed" > "$out/seed$seed.log" 2>&1 &
done
wait

failed=0
for seed in $seeds; do
  log=$out/seed$seed.log
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS  seed $seed: $(grep -c "DONE read at cycle" "$log") layers without a value that STATUS never held"
  elif grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL  seed $seed: $(grep -m1 "^BENCH FAIL" "$log")"
    (( failed == 2 )) || failed=1
  else
    echo "ERROR  seed $seed ended without a result, see $log"
    failed=2
  fi
done
exit $failed
