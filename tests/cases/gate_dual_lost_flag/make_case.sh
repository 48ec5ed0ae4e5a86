#!/usr/bin/env bash
# Usage: tests/cases/gate_dual_lost_flag/make_case.sh OUT_DIR
# Copies the RTL and drops tunnel_in_reset from the proxy's gate flags, so a tunnel reset in idle
# no longer clears the queue, credits and slots.
set -euo pipefail

out_dir=$1
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r rtl design.json "$out_dir/"
sed -i 's/ | notice_wake_q | tunnel_in_reset | line_change_q/ | notice_wake_q | line_change_q/' "$out_dir/rtl/port_proxy.sv"
if cmp -s rtl/port_proxy.sv "$out_dir/rtl/port_proxy.sv"; then
  echo "make_case: the flag list of port_proxy.sv was not found"
  exit 1
fi
