#!/bin/bash
# Continuous integration run

set -uo pipefail
cd "$(dirname "$0")/.."
ci_dir=build/ci
jobs=3
steps=("$@")

# Start a fresh record; the build stages keep their own stamps
rm -rf "$ci_dir"
mkdir -p "$ci_dir"
start=$SECONDS
echo "[$(date +%T)] ci: ${#steps[@]} steps, at most $jobs at a time, logs in $ci_dir"

# Run each step once its prerequisites have passed, and go on past a failure
make --no-print-directory -k -j "$jobs" "${steps[@]/#/ci-}" 2> "$ci_dir/make.log"

# Count the results; a step whose prerequisite failed has none and counts as failed
passed=0
failed=0
echo
printf '%-24s %-8s %s\n' Step Result Seconds
for step in "${steps[@]}"; do
  result="not-run"
  seconds="-"
  if [ -f "$ci_dir/$step.result" ]; then
    read -r result seconds < "$ci_dir/$step.result"
  fi
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-24s %-8s %s\n' "$step" "$result" "$seconds"
done
echo
echo "[$(date +%T)] ci: finished in $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
