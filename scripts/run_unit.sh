#!/usr/bin/env bash
# =============================================================================
# run_unit.sh : unit benches of the BIST, clock gate, lane and packer
# =============================================================================
set -u
cd "$(dirname "$0")/.."

build=build/unit
mkdir -p "$build"

# bench, top, parameter setting
units=(
  "tests/unit/vac_mbist_tb.sv vac_mbist_tb -GSTAGING=0"
  "tests/unit/vac_mbist_tb.sv vac_mbist_tb -GSTAGING=1"
  "tests/unit/vac_clock_gate_tb.sv vac_clock_gate_tb"
  "tests/unit/vac_lane_stall_tb.sv vac_lane_stall_tb"
  "tests/unit/vac_top_packer_tb.sv vac_top_packer_tb"
)
sources=(rtl/vac_pkg.sv rtl/vac_clock_gate.sv rtl/vac_reset_reg.sv rtl/vac_mbist.sv
         rtl/vac_sram_256x128.sv rtl/vac_sram_256x32.sv rtl/vac_sram_64x256.sv
         rtl/vac_lane_input_queue.sv rtl/vac_lane_hash.sv rtl/vac_lane_match.sv
         rtl/vac_lane_token_build.sv rtl/vac_lane_token_fifo.sv rtl/vac_lane.sv
         rtl/vac_top_token_slots.sv rtl/vac_top_packer.sv
         sram/*.v tb/models/ICGx1_ASAP7_75t_R.v)

passed=0
failed=0
for unit in "${units[@]}"; do
  read -r bench top setting <<< "$unit"
  name="${top}${setting:+_${setting#-G}}"
  log="$build/$name.log"
  if verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" $setting --Mdir "$build/$name" -o sim "${sources[@]}" "$bench" \
       > "$log" 2>&1 &&
     timeout 60 "$build/$name/sim" >> "$log" 2>&1 &&
     grep -q "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
