#!/usr/bin/env bash
# Usage: tests/thru_ready/run.sh [OUT_DIR]
# Prints the longest thru_in_ready low time and the shortest thru_out_ready stall that cuts a frame.
set -euo pipefail

out_dir=${1:-build/thru_ready}
mkdir -p "$out_dir"
here=tests/thru_ready

common=(rtl/istres_pkg.sv rtl/cdc_sync.sv rtl/crossing_reset.sv rtl/crc32_word.sv rtl/skid_buffer.sv
        rtl/through_path.sv rtl/clock_gate.sv scripts/scan_flush.v)
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style)

verilator "${flags[@]}" --top-module ready_bound --Mdir "$out_dir/ready_bound" -o ready_bound \
  "${common[@]}" rtl/transmit_fifo.sv rtl/framer.sv rtl/packet_mux.sv "$here/ready_bound.sv" \
  > "$out_dir/ready_bound.log" 2>&1 || { tail -20 "$out_dir/ready_bound.log"; exit 1; }
verilator "${flags[@]}" --top-module out_stall --Mdir "$out_dir/out_stall" -o out_stall \
  "${common[@]}" rtl/pcs_aligner.sv rtl/receive_fifo.sv rtl/receiver.sv "$here/out_stall.sv" \
  > "$out_dir/out_stall.log" 2>&1 || { tail -20 "$out_dir/out_stall.log"; exit 1; }

# thru_in_ready
for tunnels in 1 2 3 4; do
  "$out_dir/ready_bound/ready_bound" +tunnels=$tunnels | grep '^thru_in_ready'
done
for quantum in 255 64 16 1; do
  "$out_dir/ready_bound/ready_bound" +quantum=$quantum | grep '^thru_in_ready'
done

# thru_in_ready over 40 link clock phases, the link period 400 ppm either side of 10 ns and short through frames
longest=0
for length in 6 9 20 134; do
  for tunnels in 1 4; do
    for half_ps in 4998 5002; do
      for delay_ps in $(seq 0 250 9750); do
        low=$("$out_dir/ready_bound/ready_bound" +thru_length=$length +tunnels=$tunnels \
          +link_half_ps=$half_ps +link_delay_ps=$delay_ps | awk '/^thru_in_ready/ {print $5}')
        [ -n "$low" ] || { echo "ready_bound printed no result"; exit 1; }
        [ "$low" -gt $longest ] && longest=$low
      done
    done
  done
done
echo "thru_in_ready low at most $longest core cycles over 640 phase, period and length cases"

# thru_out_ready: the shortest cutting stall over eight starting phases
shortest=0
for offset in 0 1 2 3 4 5 6 7; do
  for stall in $(seq 16 40); do
    cuts=$("$out_dir/out_stall/out_stall" +stall=$stall +offset=$offset | awk '/^stall/ {print $6}')
    [ -n "$cuts" ] || { echo "out_stall printed no result"; exit 1; }
    if [ "$cuts" -gt 0 ]; then
      if [ $shortest -eq 0 ] || [ $stall -lt $shortest ]; then shortest=$stall; fi
      break
    fi
  done
done
[ $shortest -gt 0 ] || { echo "no stall up to 40 core cycles cut a frame"; exit 1; }
echo "thru_out_ready low for $shortest core cycles cuts a through frame, $((shortest - 1)) never does over eight phases"
