#!/usr/bin/env bash
# Top-level testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
mkdir -p "$build"

# Read the ring flag's crossing bound from the functional constraints
sdc=constraints/sora_btag_func.sdc
bound_ps=$(awk '$1 == "set" && $2 == "ring_flag_bound" && NF == 3 && $3 ~ /^[0-9]+(\.[0-9]+)?$/ {print $3}' "$sdc")
if [ "$(echo "$bound_ps" | grep -c .)" -ne 1 ]; then
  echo "no single 'set ring_flag_bound <ps>' in $sdc"
  exit 1
fi
shift_ps=$(awk '$1 == "set" && $2 == "ring_flag_bound" && NF == 3 {print $3}' constraints/sora_btag_shift.sdc)
if [ "$shift_ps" != "$bound_ps" ]; then
  echo "the shift constraints bound the ring flag to '$shift_ps' ps, the functional ones to $bound_ps ps"
  exit 1
fi
flag_delay=$(awk -v ps="$bound_ps" 'BEGIN {printf "%.3f", ps / 1000}' | sed -E 's/0+$//; s/\.$/.0/')
echo "ring flag bound in $sdc: $bound_ps ps, so the flag runs delay the flag by $flag_delay ns"

# Hold the flag runs of design.json to the same bound
if ! python3 - "$flag_delay" <<'CHECK'
import json
import re
import sys

bound = float(sys.argv[1])
with open("design.json") as handle:
    plusargs = json.load(handle)["bench"]["plusargs"]
delays = [re.findall(r"\+flag_delay_ns=(\S+)", entry) for entry in plusargs]
found = [float(value) for values in delays for value in values]
if not found:
    sys.exit("design.json runs no bench run with +flag_delay_ns")
wrong = [value for value in found if abs(value - bound) > 1e-9]
if wrong:
    sys.exit("design.json delays the flag by %s ns, the constraints bound it to %s ns" % (wrong, bound))
CHECK
then
  exit 1
fi

# Run the flag runs alone with another delay, each of them expected to fail
expect=PASS
if [ "${1:-}" = "--flag-bad" ]; then
  if [ -z "${2:-}" ]; then
    echo "usage: $0 [--flag-bad NS]"
    exit 1
  fi
  flag_delay=$2
  expect=FAIL
  echo "flag runs with the flag delayed by $flag_delay ns, each must fail"
fi

# Rename the kit's RVT clock gate to the LVT cell name that the RTL uses
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate_model=$build/ICGx1_ASAP7_75t_L.v
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch /,/^endprimitive/' "$kit_cells"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_cells" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$gate_model"
if ! grep -q "module ICGx1_ASAP7_75t_L" "$gate_model"; then
  echo "clock gate model not found in $kit_cells"
  exit 1
fi

# Build the bench
echo "building the bench under $build"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sora_btag_tb -Mdir "$build/obj" -o sora_btag_tb \
    "$gate_model" tb/macros/fakeram7_128x64.sv tb/macros/fakeregfile_64x64.sv \
    rtl/*.sv tb/sora_btag_tb.sv > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

flag_runs=(
  "+test=flag_guard +flag_delay_ns=$flag_delay"
  "+test=flag_reset +flag_delay_ns=$flag_delay"
)
runs=(
  "+test=workload"
  "+test=workload +seed=2"
  "+test=extremes"
  "+test=framing"
  "+test=load_edge"
  "+test=empty_jet"
  "+test=reset_core"
  "+test=reset_ring"
  "+test=reset_both"
  "${flag_runs[@]}"
)
if [ $expect = FAIL ]; then
  runs=("${flag_runs[@]}")
fi

passed=0
failed=0
caught=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/sora_btag_tb" $plusargs +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Drop the simulator's closing report before reading the last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %s  %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -E "MISMATCH|watchdog|Error|error|Assert" "$log" | head -12 | sed 's/^/    /'
  fi

  # Count an expected failure only when the bench itself found a mismatch
  if [ $expect = FAIL ] && [ $result = FAIL ] && [ "$last" = "BENCH FAIL" ] && grep -q "^MISMATCH" "$log"; then
    caught=$((caught + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.2f s\n' "$total"
echo "$passed passed, $failed failed"
if [ $expect = FAIL ]; then
  echo "$caught of ${#runs[@]} runs failed on a mismatch"
  [ $caught -eq ${#runs[@]} ]
else
  [ $failed -eq 0 ]
fi
