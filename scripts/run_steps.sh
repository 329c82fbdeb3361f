#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
for step in "$@"; do
  echo "=== step $step"
  start=$(date +%s)
  if make -s "$step"; then
    passed=$((passed + 1))
    echo "=== step $step: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "=== step $step: FAIL ($(( $(date +%s) - start )) s)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
