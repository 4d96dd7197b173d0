#!/bin/bash
# usage: run_bench.sh LEVEL BINARY LOG_DIR
# Runs every plusargs entry of the level's bench, as the sign-off command does, with the
# first clock's period added last. A run passes when its last line, Verilator's own
# report lines aside, is BENCH PASS and no line says BENCH FAIL.

level=$1
binary=$2
log_dir=$3
design=designs/$level.json

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
test ${#runs[@]} -gt 0 || { echo "no bench runs in $design"; exit 1; }
mkdir -p "$log_dir"

passed=0
failed=0
for run in "${runs[@]}"; do
  log=$log_dir/$(echo "$run" | tr -c 'a-zA-Z0-9=\n' '_').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$binary" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "pass  %-40s %5.1f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %5.1f s  %s\n" "$run" "$seconds" "$log"
  fi
  grep -h "^FIGURE" "$log" | sed 's/^/      /'
done

echo "$level bench: $passed passed, $failed failed"
test $failed -eq 0
