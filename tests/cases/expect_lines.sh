#!/bin/bash
set -uo pipefail

case_dir=$1
log=$2
shift 2
name=$(basename "$case_dir")
mkdir -p "$(dirname "$log")"

if ! "$@" > "$log" 2>&1; then
  echo "$name: the run stopped (log in $log)"
  exit 1
fi
while IFS= read -r line; do
  if ! grep -q -F -- "$line" "$log"; then
    echo "$name: the run did not report '$line' (log in $log)"
    exit 1
  fi
done < "$case_dir/expect"
echo "$name: reported as expected"
