#!/bin/bash
# An empty slow timing model of the partition.
set -euo pipefail
mkdir -p "$1"
: > "$1/idp_part_ss.lib"
