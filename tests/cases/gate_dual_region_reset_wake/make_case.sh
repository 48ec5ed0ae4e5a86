#!/usr/bin/env bash
# Usage: tests/cases/gate_dual_region_reset_wake/make_case.sh OUT_DIR
# Copies the RTL with the register block's reset_wake left undriven.
set -euo pipefail

out_dir=$1
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r rtl design.json "$out_dir/"
sed -i 's/\.wake\( *\)(reset_wake)/.wake\1()/' "$out_dir/rtl/reg_block.sv"
if cmp -s rtl/reg_block.sv "$out_dir/rtl/reg_block.sv"; then
  echo "make_case: the reset_wake connection of reg_block.sv was not found"
  exit 1
fi
