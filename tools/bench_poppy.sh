#!/usr/bin/env bash
# usage: tools/bench_poppy.sh [NAME_FILTER]
# RANDOM_START=N starts the design's registers from seed N instead of X
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$root/build/bench/poppy
filter=${1:-}
mkdir -p "$build/logs"

tests/bench/files.sh > "$build/files.f"
mapfile -t runs < <(tests/bench/runs.sh)

start_state=()
if [[ -n "${RANDOM_START:-}" ]]; then
  start_state=(--two-state="random:$RANDOM_START" --two-state-module hopacq)
fi

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [[ -z "$filter" || "$name" == *"$filter"* ]] || continue
  log="$build/logs/$name.log"
  status=0
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top hopacq_tb --threads 3 --build-threads 3 \
    --cache "$build/cache" "${start_state[@]}" $args +period_ns=6.51 > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]]; then
    passed=$((passed + 1))
    printf '%-28s pass\n' "$name"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  exit %d, %s, first error: %s\n' "$name" "$status" "$last" \
      "$(grep -m1 '^ERROR' "$log" || echo none)"
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
