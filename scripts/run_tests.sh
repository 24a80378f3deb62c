#!/usr/bin/env bash
set -u

passed=0
failed=0
failures=()

for target in "$@"; do
  echo "=== make $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
