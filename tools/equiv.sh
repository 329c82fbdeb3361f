#!/bin/bash
set -euo pipefail

# The checker refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the resolved build folder with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

cp -r "$STAGES" "$work/in/stages"
python3 tools/remove_ports.py "$NETLIST" "$work/in/net.v" $SCAN_OUTPUTS

libraries=()
for lib in $LIBERTY $MACRO_LIB; do
  libraries+=(--lib "$lib")
done
removed=()
for port in $SCAN_OUTPUTS; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN_TOP" "${libraries[@]}" "${removed[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" $RTL_FILES

# The reference's findings list any x of the RTL. Removing the scan outputs leaves one
# constant x that drives nothing, so the stricter claim of golden_x free still holds.
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/ref.found" || true

quoted() {
  local words=()
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "[${words[*]}]"
}

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: $(quoted $LIBERTY $MACRO_LIB)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $CLOCKS)"
  if [ $(wc -w <<< "$CLOCKS") -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "constants: {$SCAN_ENABLE: 0}"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
