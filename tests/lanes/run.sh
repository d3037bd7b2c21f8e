#!/usr/bin/env bash
# the bench's workload at each accepted scorer width; row_cycles must stay at or under 80
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${LANES_BUILD:-/tmp/ldt-lanes}
limit=80
mkdir -p "$work"
others=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/ldt.sv"))')

status=0
for lanes in ${*:-16 24 32}; do
  top="$work/ldt_lanes$lanes.sv"
  sed -E "s/parameter int SCORER_LANES = [0-9]+/parameter int SCORER_LANES = $lanes/" rtl/ldt.sv > "$top"
  if ! grep -q "parameter int SCORER_LANES = $lanes\b" "$top"; then
    echo "lanes $lanes: the top level has no SCORER_LANES parameter to set"
    exit 1
  fi

  log="$work/lanes$lanes.log"
  if ! RTL="$others $top" BENCH_BUILD="$work/build$lanes" tests/bench/run.sh workload > "$log" 2>&1; then
    echo "lanes $lanes: workload failed"
    tail -n 5 "$log"
    status=1
    continue
  fi

  cycles=$(awk '$1 == "FIGURE" && $2 == "row_cycles" {print $3}' "$log")
  if [ -z "$cycles" ]; then
    echo "lanes $lanes: no row_cycles figure in the workload's output"
    status=1
  elif awk -v c="$cycles" -v l="$limit" 'BEGIN {exit !(c <= l)}'; then
    echo "lanes $lanes: row_cycles $cycles, within $limit"
  else
    echo "lanes $lanes: row_cycles $cycles, over $limit"
    status=1
  fi
done
exit $status
