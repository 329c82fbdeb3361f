#!/bin/bash
set -uo pipefail

case_dir=$1
log=$2
shift 2
name=$(basename "$case_dir")
mkdir -p "$(dirname "$log")"

if [ ! -s "$case_dir/expect" ]; then
  echo "$name: $case_dir/expect is missing or empty, so the case can't tell its fault from another"
  exit 1
fi

if "$@" > "$log" 2>&1; then
  echo "$name: the planted fault was not caught (log in $log)"
  exit 1
fi
while IFS= read -r line; do
  if ! grep -q -F -- "$line" "$log"; then
    echo "$name: the check stopped without reporting '$line' (log in $log)"
    exit 1
  fi
done < "$case_dir/expect"
echo "$name: caught"
