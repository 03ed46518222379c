#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build the testbench once and run every test
# =============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each argument is one run ("+test=stalls +seed=3"). Without arguments the
# bench list of design.json is taken, and without that the list below.
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
elif [ -f design.json ] && python3 -c 'import json,sys; sys.exit(0 if json.load(open("design.json")).get("bench") else 1)' 2>/dev/null; then
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  runs=(
    "+test=workload"
    "+test=exact_stream"
    "+test=mixed_sizes"
    "+test=lane_burst"
    "+test=config_order"
    "+test=stalls"
    "+test=reset +verilator+rand+reset+2 +verilator+seed+5"
    "+test=mbist"
    "+test=mbist_fault +sram_fault=bank0:9:255:1,bank1:13:130:0,lane0.hist:17:18:1,lane0.head:60:23:1,lane1.hist:101:8:1,lane1.head:140:4:1,lane2.hist:187:44:1,lane2.head:3:29:0,lane3.hist:90:66:0,lane3.head:200:14:0"
    "+test=mbist_fault +sram_fault=lane3.head:2:7:1,lane3.hist:41:127:1,lane2.head:88:17:1,lane2.hist:130:104:1,lane1.head:177:31:1,lane1.hist:229:52:1,lane0.head:55:9:0,lane0.hist:255:117:0"
    "+test=literals"
    "+test=random +seed=7"
  )
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
sources=(rtl/vac_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/vac_pkg.sv ] || sources+=("$file")
done
sources+=(sram/*.v tb/models/ICGx1_ASAP7_75t_R.v tb/vac_port_monitor.sv tb/vac_tb.sv)

echo "building the testbench in $build"
if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module vac_tb --Mdir "$build/obj" -o vac_tb "${sources[@]}" \
       > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/vac_tb" $plusargs +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator prints its own report after $finish
  last=$(sed -e '/^- .*Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" |
         grep -v -e '^\s*$' -e '^FIGURE ' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -qE 'BENCH FAIL|%Error|%Fatal|^ERROR' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-4s %6.2f s  %-60s %s\n' "$verdict" "$seconds" "$name" "$figures"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
