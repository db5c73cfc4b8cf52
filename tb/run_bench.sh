#!/usr/bin/env bash
# =============================================================================
# run_bench.sh
# Runs every testbench run and judges its log
# =============================================================================

# Arguments: log folder, core period in ns, then the simulation command,
# which gets each run's plusargs from tb/runs.txt appended

set -u
log_dir=$1
period=$2
shift 2
mkdir -p "$log_dir"

failed=0
total=0
start_all=$(date +%s.%N)

while read -r plusargs; do
  case "$plusargs" in
    ''|'#'*) continue ;;
  esac
  total=$((total + 1))
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$log_dir/$name.log"

  start=$(date +%s.%N)
  "$@" $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # The simulator's own closing report is not part of the bench's output
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-32s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
done < tb/runs.txt

printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $start_all" | bc)"
echo "$((total - failed)) passed, $failed failed"
[ $failed -eq 0 ]
