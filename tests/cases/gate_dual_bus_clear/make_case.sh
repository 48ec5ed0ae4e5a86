#!/usr/bin/env bash
# Usage: tests/cases/gate_dual_bus_clear/make_case.sh OUT_DIR
# Copies the RTL without bus_clear among the flags of the register block's gate.
set -euo pipefail

out_dir=$1
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r rtl design.json "$out_dir/"
sed -i '/assign bus_flags =/s/ | bus_clear//' "$out_dir/rtl/reg_block.sv"
if cmp -s rtl/reg_block.sv "$out_dir/rtl/reg_block.sv"; then
  echo "make_case: bus_clear was not found among the flags of reg_block.sv"
  exit 1
fi
