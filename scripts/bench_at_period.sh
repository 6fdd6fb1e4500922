#!/bin/bash
# The locked testbench of ECO 2, run at PERIOD_PS on cases that the model drew at the same period.
set -u

cd "$(dirname "$0")/.."
src=${SRC:-build/eco2/src}
work=${WORK:-build/fast/bench}
period_ps=${PERIOD_PS:?PERIOD_PS is not set}
runs=${RUNS:-workload empty onejet collide protocol reload ringreset corereset fiforeset random framing edges}

command -v verilator > /dev/null || { echo "bench-at-period: FAIL verilator not found"; exit 1; }
[ -f "$src/.patched" ] || { echo "bench-at-period: FAIL no patched copy in $src"; exit 1; }

# CASES
# The bench reads tests/cases/eco2/NAME from the folder it runs in
rm -rf "$work"
mkdir -p "$work/tests/cases"
if ! python3 scripts/cases_at_period.py --model "$src/model" --period-ps "$period_ps" \
    --out "$work/tests/cases/eco2" $runs > "$work/cases.log" 2>&1; then
  tail -n 20 "$work/cases.log"
  echo "bench-at-period: FAIL cases not written, see $work/cases.log"
  exit 1
fi
tail -n 1 "$work/cases.log"

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module bzura_tb --Mdir "$work/obj" -o bzura_tb -j 0 \
    "$src"/rtl/bzura*.sv "$src"/rtl/models/*.sv "$src"/tb/models/*.v "$src"/tb/bzura_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "bench-at-period: FAIL build, see $work/build.log"
  exit 1
fi

# RUNS
status=0
period_ns=$(printf "0.%03d" "$period_ps")
for name in $runs; do
  ( cd "$work" && ./obj/bzura_tb +test="$name" +period_ns="$period_ns" ) > "$work/$name.log" 2>&1
  code=$?
  last=$(grep -v -e '^- ' -e '%Error' -e '^Aborting' "$work/$name.log" | tail -n 1)
  printf '%-12s %s\n' "$name" "$last"
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "bench-at-period: FAIL at $period_ps ps"
  exit 1
fi
echo "bench-at-period: PASS $(echo $runs | wc -w) runs at $period_ps ps"
