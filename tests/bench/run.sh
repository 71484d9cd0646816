#!/usr/bin/env bash
# usage: tests/bench/run.sh [NAME_FILTER]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/bench}
filter=${1:-}
mkdir -p "$build/logs"

tests/bench/files.sh > "$build/files.f"
mapfile -t runs < <(tests/bench/runs.sh)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module hopacq_tb -j 3 --Mdir "$build/obj" -o hopacq_tb \
  -f "$build/files.f" > "$build/logs/build.log" 2>&1 || {
  tail -30 "$build/logs/build.log"
  echo "bench build failed"
  exit 1
}

passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [[ -z "$filter" || "$name" == *"$filter"* ]] || continue
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/hopacq_tb" $args +period_ns=6.51 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass  %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 '^ERROR\|BENCH FAIL\|%Error' "$log" || echo "$last")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
if [[ $((passed + failed)) -eq 0 ]]; then
  echo "no run matches '$filter'"
  exit 1
fi
[[ $failed -eq 0 ]]
