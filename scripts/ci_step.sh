#!/bin/bash
# CI step

set -uo pipefail
ci_dir=$1
name=$2
command=$3
log=$ci_dir/$name.log
mkdir -p "$ci_dir"

# Stop a step after an hour, so that a hang fails on its own instead of ending the whole run
limit_s=3600

echo "[$(date +%T)] $name: started"
start=$SECONDS
timeout --kill-after=60 $limit_s bash -o pipefail -c "$command" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))
last=$(awk 'NF { line = $0 } END { print line }' "$log" | cut -c1-120)

# Record the result for the summary and show the end of a failing log
if [ $status -eq 0 ]; then
  echo "pass $elapsed" > "$ci_dir/$name.result"
  echo "[$(date +%T)] $name: passed in $elapsed s ($last)"
else
  [ $status -eq 124 ] && echo "$name: stopped after $limit_s s" >> "$log"
  echo "fail $elapsed" > "$ci_dir/$name.result"
  echo "[$(date +%T)] $name: FAILED with exit $status in $elapsed s, log in $log, which ends:"
  tail -n 15 "$log" | cut -c1-200 | sed 's/^/    /'
fi
exit $status
