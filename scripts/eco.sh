#!/usr/bin/env bash
# One ECO round on a routed level: flow/LEVEL/eco.tcl on SOURCE's 6_final.odb, written as the
# flow variant VARIANT's 6_1_fill.odb, then the flow's final report and merged GDS for it.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: scripts/eco.sh LEVEL SOURCE_VARIANT VARIANT [VAR=VALUE ...]" >&2
  exit 2
fi
level=$1
source_variant=$2
variant=$3
shift 3

results=$root/build/$level/results/asap7/$level
if [ ! -f "$results/$source_variant/6_final.odb" ]; then
  echo "eco.sh: $results/$source_variant/6_final.odb not found" >&2
  exit 1
fi
for kind in results logs reports objects; do
  mkdir -p "$root/build/$level/$kind/asap7/$level/$variant"
done
# Outputs of an earlier round in the same folder must not stand in for this one's.
rm -f "$results/$variant"/eco_* "$results/$variant"/6_*
cp "$results/$source_variant/6_final.odb" "$results/$variant/eco_source.odb"
cp "$results/$source_variant/6_final.sdc" "$results/$variant/eco_source.sdc"
# The final stages look for the routed database and its constraints of their own variant.
for file in 1_2_yosys.v 1_2_yosys.sdc 5_route.sdc; do
  if [ -f "$results/$source_variant/$file" ]; then cp "$results/$source_variant/$file" "$results/$variant/"; fi
done
cp -a "$root/build/$level/objects/asap7/$level/$source_variant/." "$root/build/$level/objects/asap7/$level/$variant/"

# Extraction runs in a session of its own, because it rewrites the wires of the database it reads.
"$root/flow/run.sh" "$level" run FLOW_VARIANT="$variant" RUN_SCRIPT="$root/flow/$level/eco.tcl" \
  RUN_LOG_NAME_STEM=6_0_eco_spef ECO_SPEF_ONLY=1 "$@"
"$root/flow/run.sh" "$level" run FLOW_VARIANT="$variant" RUN_SCRIPT="$root/flow/$level/eco.tcl" \
  RUN_LOG_NAME_STEM=6_0_eco "$@"
# With ECO_ROUTE=held the round stops before routing, and the changed nets are routed in a
# scratch session that keeps the nets near them as ordinary wiring, holds every other net as
# special wiring and releases held nets at the router's violations; the splice stops on any new
# marker of the router's check around the changed nets. The route step stops eco.sh while violations remain. It is not the
# default: it serves rounds that change a few nets (the resize rounds ecoR1 and ecoA1 on run 23),
# and round ecoS2, a repair round, was stopped in the router's first pass at 13.5 GB of memory
# (ECO record, Releasing held nets at the violations). make integrator-eco sets it.
# A round that finds nothing to change (ECO_RESIZE=auto with no pin over the limit) writes the
# routed database itself, and there is nothing to route.
if [ "${ECO_ROUTE:-}" = held ] && [ ! -f "$results/$variant/6_1_fill.odb" ]; then
  for step in export route splice; do
    "$root/flow/run.sh" "$level" run FLOW_VARIANT="$variant" RUN_SCRIPT="$root/flow/$level/eco_route.tcl" \
      RUN_LOG_NAME_STEM="6_0_eco_$step" ECO_ROUTE_STEP="$step" "$@"
  done
fi
"$root/flow/run.sh" "$level" do-6_final.sdc FLOW_VARIANT="$variant" "$@"
"$root/flow/run.sh" "$level" do-6_report FLOW_VARIANT="$variant" "$@"
"$root/flow/run.sh" "$level" do-gds FLOW_VARIANT="$variant" "$@"
