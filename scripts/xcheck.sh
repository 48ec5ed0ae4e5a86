#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [SOURCE_ROOT] [OUT_DIR]
set -euo pipefail

source_root=${1:-.}
out_dir=${2:-build/own_checks/xcheck}
mkdir -p "$out_dir"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# RTL in the order of the design description
rtl=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source_root/design.json"); do
  rtl+=("$source_root/$file")
done

# Kit models for the SRAMs and the clock gate cell
iverilog -g2012 -s xcheck_tb -o "$out_dir/xcheck.vvp" \
  "${rtl[@]}" scripts/xcheck.sv \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" \
  > "$out_dir/build.log" 2>&1 || { grep -v ifnone "$out_dir/build.log" | tail -20; exit 1; }

timeout 900 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1 || true
grep '^xcheck\|^XCHECK' "$out_dir/xcheck.log" || true
grep -q '^XCHECK PASS' "$out_dir/xcheck.log"
