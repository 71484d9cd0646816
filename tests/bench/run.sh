#!/usr/bin/env bash
# usage: tests/bench/run.sh [NAME_FILTER ...]
# BENCH_CONFIG names the sign-off configuration whose extra runs are added, BENCH_BUILD the build folder
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/bench}
filters=("$@")
mkdir -p "$build/logs"

# runs named by the filters, before the build; every filter must name a run
listing=$(tests/bench/runs.sh)
runs=()
declare -A matched=()
while IFS= read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [[ -n "$name" ]] || continue
  take=$(( ${#filters[@]} == 0 ))
  for filter in "${filters[@]}"; do
    if [[ "$name" == *"$filter"* ]]; then
      take=1
      matched[$filter]=1
    fi
  done
  if (( take )); then
    runs+=("$args")
  fi
done <<< "$listing"
for filter in "${filters[@]}"; do
  if [[ -z "${matched[$filter]:-}" ]]; then
    echo "no bench run matches '$filter'"
    exit 1
  fi
done
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "no bench run is listed"
  exit 1
fi

tests/bench/files.sh > "$build/files.f"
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
[[ $failed -eq 0 ]]
