#!/bin/bash
set -u

cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: tb/run_bench.sh NAME..." >&2
  exit 2
fi
if ! command -v verilator > /dev/null; then
  echo "verilator not found" >&2
  exit 1
fi

# BUILD
build=${BUILD:-build/bench}
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module bzura_tb --Mdir "$build" -o bzura_tb -j 0 \
    rtl/bzura*.sv rtl/models/*.sv tb/models/*.v tb/bzura_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log" >&2
  exit 1
fi

# RUNS
status=0
for name in "$@"; do
  log="$build/$name.log"
  start=$(date +%s%N)
  "$build/bzura_tb" +test="$name" +period_ns=0.693 > "$log" 2>&1
  code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Lines starting with a dash are the simulator's own closing report, and
  # a $error adds its own lines after the bench's verdict.
  last=$(grep -v -e '^- ' -e '%Error' -e '^Aborting' "$log" | tail -n 1)
  printf '%-12s %4d.%03d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$last"
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    status=1
    first=$(grep -m 1 -e '^MISMATCH' -e '%Error' "$log")
    if [ -n "$first" ]; then
      printf '%-12s %s\n' "" "$first"
    fi
  fi
done
exit $status
