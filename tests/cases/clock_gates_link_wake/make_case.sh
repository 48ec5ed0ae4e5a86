#!/usr/bin/env bash
# Copies the sources to CASE_DIR and drops the link-change wake of the tunnel gates.
set -euo pipefail

case_dir=$1
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp -r design.json rtl tb model "$case_dir/"

target=$case_dir/rtl/clock_control.sv
pattern='force_on\[3:0\] | {4{link_change}};'
before=$(grep -c "$pattern" "$target" || true)
sed -i "s/force_on\[3:0\] | {4{link_change}};/force_on[3:0];/" "$target"
after=$(grep -c "$pattern" "$target" || true)
if [ "$before" -ne 1 ] || [ "$after" -ne 0 ]; then
  echo "clock_gates_link_wake: the link-change wake was not found once in clock_control.sv"
  exit 2
fi
echo "clock_gates_link_wake: removed the link-change wake of the tunnel gates in $target"
