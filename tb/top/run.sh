#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
build=build/top_tb
mkdir -p "$build"

seed=
if [ "${1:-}" = "-s" ]; then
  seed=$2
  shift 2
fi

runs=(workload random merge replay conflict backpressure config reset_core reset_axi reset_both reset_handshake idle)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# packages ahead of the modules that import them
packages() {
  ls "$@" 2>/dev/null | grep '_pkg\.sv$'
  ls "$@" 2>/dev/null | grep -v '_pkg\.sv$'
}

files=(rtl/common/baltrum_pkg.sv)
files+=($(packages rtl/common/*.sv | grep -v '^rtl/common/baltrum_pkg.sv$'))
files+=($(packages rtl/slice/*.sv))
files+=($(packages rtl/top/*.sv))
files+=(tb/models/*.v)
files+=($(packages model/*.sv))
files+=(tb/common/*.sv)
files+=(tb/top/*.sv)

start=$(date +%s.%N)
if ! verilator --binary --timing -O2 --threads 1 -j 8 \
    --top-module baltrum_tb --timescale 1ns/1ps --unroll-count 4 \
    -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o baltrum_tb \
    "${files[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
built=$(date +%s.%N)
printf 'build %.1f s\n' "$(echo "$built - $start" | bc)"

plusargs=()
suffix=
if [ -n "$seed" ]; then
  plusargs+=("+verilator+seed+$seed")
  suffix=".seed$seed"
fi

failed=0
for run in "${runs[@]}"; do
  log="$build/$run$suffix.log"
  run_start=$(date +%s.%N)
  "$build/obj/baltrum_tb" "${plusargs[@]}" "+test=$run" +period_ns=1.25 > "$log" 2>&1
  status=$?
  run_end=$(date +%s.%N)
  seconds=$(echo "$run_end - $run_start" | bc)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')

  # Verilator prints its own report lines, starting with "- ", after $finish.
  # The bench's last line comes before them and must be BENCH PASS.
  last=$(sed '/^- /d' "$log" | tail -n 1)
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-13s %s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $built" | bc)
printf 'runs %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
