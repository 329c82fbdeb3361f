#!/usr/bin/env bash
set -uo pipefail

label=$1
log=$2
pattern=$3
count=$4
shift 4
mkdir -p "$(dirname "$log")"

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A run passes on its exit status, the bench's verdict and the expected lines.
found=$(grep -c -E -- "$pattern" "$log")
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log" \
    && [ "$found" -eq "$count" ]; then
  grep -h -E '^(BIST |SUMMARY test)' "$log" | sed "s/^/$label: /"
  echo "$label: pass in $seconds s"
  exit 0
fi

grep -h -E '^(BIST |SUMMARY test|BENCH )|ERROR' "$log" | head -n 30 | sed "s/^/$label: /"
if [ "$status" -eq 124 ]; then
  echo "$label: time-out after $seconds s"
fi
echo "$label: FAIL (exit $status, $found of $count expected lines), log in $log"
exit 1
