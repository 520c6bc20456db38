#!/usr/bin/env bash
# Bins a global router's congestion report (the file of global_route -congestion_report_file)
# by the lower-left corner of each overflowing gcell edge, in squares of SIZE um (default 20),
# and prints the edge count, the total overflow and the busiest squares.
# usage: scripts/congestion_bins.sh REPORT [SIZE]
set -euo pipefail
report=$1
size=${2:-20}
[ -s "$report" ] || { echo "congestion_bins: $report is missing or empty" >&2; exit 1; }
edges=$(grep -c 'bbox = ' "$report" || true)
overflow=$(grep -o 'overflow:[0-9]*' "$report" | awk -F: '{s += $2} END {print s + 0}')
echo "$report: $edges edges, overflow $overflow"
grep -c 'violation type: Horizontal' "$report" | sed 's/^/horizontal: /' || true
grep 'bbox = ' "$report" | sed 's/.*(\([0-9.]*\), \([0-9.]*\)) - .*/\1 \2/' |
  awk -v s="$size" '{x = int($1 / s) * s; y = int($2 / s) * s; c[x " " y]++}
    END {for (k in c) print k, c[k]}' | sort -k3 -nr | head -10 |
  awk -v s="$size" '{printf "  x %d-%d / y %d-%d: %d\n", $1, $1 + s, $2, $2 + s, $3}'
