#!/usr/bin/env bash
# Copies the sources to CASE_DIR and drops the reset of tx_valid in the UTMI transmitter.
set -euo pipefail

case_dir=$1
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp -r design.json rtl "$case_dir/"

target=$case_dir/rtl/utmi_transmitter.sv
before=$(grep -c "tx_valid    <= 1'b0;" "$target" || true)
sed -i "/^      tx_valid    <= 1'b0;$/d" "$target"
after=$(grep -c "tx_valid    <= 1'b0;" "$target" || true)
if [ "$before" -ne 1 ] || [ "$after" -ne 0 ]; then
  echo "xcheck_lost_reset: the reset line of tx_valid was not found once in utmi_transmitter.sv"
  exit 2
fi
echo "xcheck_lost_reset: removed the reset of tx_valid in $target"
