#!/bin/sh
# =============================================================
# run_bench.sh    build the testbench and run its runs
# =============================================================

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
mkdir -p "$build"

runs="test=workload
test=traffic,seed=1
test=traffic,seed=2
test=errors
test=failure
test=drained
test=stop_port,seed=1
test=stop_port,seed=2
test=stop_busy
test=failure_offsets
test=cancel
test=contexts
test=ring_full
test=queue
test=resets
test=reset_lengths
test=reset_offsets,seed=1,verilator+rand+reset+2,verilator+seed+1
test=reset_offsets,seed=2,verilator+rand+reset+2,verilator+seed+2
test=reset_accesses,seed=1,verilator+rand+reset+2,verilator+seed+3
test=registers
test=abort
test=results
test=enable_off
test=zero_length"

# Runs named on the command line, as "test=traffic,seed=2", replace the list
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
fi

# Sources: the package first, then the units, the macro models and the bench.
# The probes reach inside the design, so only this script compiles them.
{
  echo "$rtl/wae_pkg.sv"
  ls "$rtl"/*.sv | grep -v "^$rtl/wae_pkg.sv\$"
  ls sim/models/*.sv
  echo model/wae_model.sv
  echo tb/wae_agents.sv
  echo tb/wae_bench.sv
  echo tb/wae_tb.sv
  echo tb/wae_probes.sv
} > "$build/files.f"

verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module wae_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vwae_tb" ]; then
  tail -30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

# The clock period of the design description, as sign-off gives it
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
for run in $runs; do
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log="$build/$(echo "$run" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vwae_tb" $args +probes +period_ns="$period" > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$last" = "BENCH PASS" ]; then
    echo "pass  $run  ${seconds}s"
  else
    echo "FAIL  $run  ${seconds}s"
    grep -m 3 'BENCH MISS\|%Error' "$log" | sed 's/^/      /'
    status=1
  fi
  grep '^FIGURE\|^bench sweep' "$log" | sed 's/^/      /'
done
exit $status
