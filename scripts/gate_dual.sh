#!/usr/bin/env bash
# Usage: scripts/gate_dual.sh [SOURCE_ROOT] [OUT_DIR]
# Each unit with a clock gate of its own runs twice on one stimulus, gate working and gate held
# open by scan_en, and every output must agree in every cycle. The register block's run also
# requires its reset handshakes to end within a bound.
set -euo pipefail

source_root=${1:-.}
out_dir=${2:-build/own_checks/gate_dual}
mkdir -p "$out_dir"
rtl=$source_root/rtl
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style)
cells=scripts/scan_flush.v

build() {
  local top=$1
  shift
  verilator "${flags[@]}" --top-module "$top" --Mdir "$out_dir/$top" -o "$top" "$@" \
    > "$out_dir/$top.build.log" 2>&1 || { tail -20 "$out_dir/$top.build.log"; exit 1; }
}

# The proxy runs with its port slice, port B of the prefetch macro included.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build gate_dual_proxy $cells "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$rtl"/{istres_pkg,usb_crc5,usb_crc16,utmi_receiver,utmi_transmitter,endpoint_contexts,slot_table,ingress_packer,usb_link_state,port_proxy}.sv \
  "$rtl"/{cdc_sync,crossing_reset,async_fifo,sram_tp_512x32,clock_gate}.sv scripts/gate_dual_proxy.sv
build gate_dual_receiver $cells "$rtl"/{istres_pkg,cdc_sync,crossing_reset,crc32_word,pcs_aligner,receive_fifo,receiver,clock_gate}.sv \
  scripts/gate_dual_receiver.sv
build gate_dual_regs $cells "$rtl"/{istres_pkg,cdc_sync,crossing_reset,handshake_sync,event_crossing,reg_block,clock_gate}.sv \
  scripts/gate_dual_regs.sv

# A run that prints no verdict, or is stopped after an hour, fails as well.
status=0
for top in gate_dual_proxy gate_dual_receiver gate_dual_regs; do
  for seed in 1 2; do
    timeout 3600 "$out_dir/$top/$top" +seed=$seed > "$out_dir/$top.seed$seed.log" 2>&1 || true
    grep '^gate-dual' "$out_dir/$top.seed$seed.log" | grep -v 'outputs differ' || true
    grep -q '^gate-dual [a-z]*: PASS' "$out_dir/$top.seed$seed.log" || status=1
  done
done
if [ $status -eq 0 ]; then echo "GATE-DUAL PASS"; else echo "GATE-DUAL FAIL"; fi
exit $status
