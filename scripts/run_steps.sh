#!/usr/bin/env bash
# Runs each named make target, keeps going after a failure, and ends with a
# count of passed and failed steps. Exit status is non-zero if any failed.
set -u
passed=0
failed=0
failed_names=()

# A speed grade other than the product's passes its own folder, so that its
# logs stand apart.
log_dir=${STEP_LOGS:-build/ci}
mkdir -p "$log_dir"
for target in "$@"; do
  log="$log_dir/${target}.log"
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names+=("$target")
  fi
  echo "$status $target ($(( $(date +%s) - start )) s, log $log)"
  if [ "$status" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
