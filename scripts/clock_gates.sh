#!/usr/bin/env bash
# Usage: scripts/clock_gates.sh [SOURCE_ROOT] [OUT_DIR]   (CLOCK_GATES_DEFINES=-DNEW_GATES, NUM_THREADS)
set -euo pipefail

source_root=${1:-.}
out_dir=${2:-build/own_checks/clock_gates}
threads=${NUM_THREADS:-3}
mkdir -p "$out_dir"
rm -f "$out_dir/gates.log"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL and bench in the order of the design description
sources=()
for file in $(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$source_root/design.json"); do
  sources+=("$source_root/$file")
done

# Kit models for the SRAMs, the project's model of the clock gate cell, and the probes.
# A probe whose gate does not exist stops the build, and that fails the check.
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY ${CLOCK_GATES_DEFINES:-} \
  --top-module istres_utr_tb --Mdir "$out_dir/obj" -o gates -j "$threads" -O1 \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  scripts/scan_flush.v "${sources[@]}" scripts/clock_gates.sv \
  > "$out_dir/build.log" 2>&1 || { grep -i -A3 '%Error' "$out_dir/build.log" | head -40; echo "CLOCK GATES FAIL: build"; exit 1; }

timeout 600 "$out_dir/obj/gates" +test=gates +period_ns=8.695 > "$out_dir/gates.log" 2>&1 || true
grep 'gates:\|BENCH\|GATES' "$out_dir/gates.log" | tail -5
if grep -q 'BENCH FAIL' "$out_dir/gates.log" || ! grep -q '^GATES CHECKED' "$out_dir/gates.log" \
   || ! grep -q '^BENCH PASS' "$out_dir/gates.log"; then
  grep 'BENCH FAIL' "$out_dir/gates.log" || true
  echo "CLOCK GATES FAIL"
  exit 1
fi
echo "CLOCK GATES PASS"
