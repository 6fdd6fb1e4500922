#!/bin/bash
# A bench at PERIOD_PS on a case folder given with +cases=FOLDER: the fast grade's bench (ECO 2's
# locked bench with eco/fast_tb.patch) on tests/cases/fast, from the folder of the repository.
set -u

cd "$(dirname "$0")/.."
src=${SRC:?SRC is not set}
cases=${CASES:?CASES is not set}
work=${WORK:?WORK is not set}
period_ps=${PERIOD_PS:?PERIOD_PS is not set}
runs=${RUNS:?RUNS is not set}

command -v verilator > /dev/null || { echo "bench-at-period: FAIL verilator not found"; exit 1; }
[ -f "$src/.patched" ] || { echo "bench-at-period: FAIL no patched copy in $src"; exit 1; }

# BUILD
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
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
  "$work"/obj/bzura_tb +test="$name" +period_ns="$period_ns" +cases="$cases" > "$work/$name.log" 2>&1
  code=$?
  last=$(grep -v -e '^- ' -e '%Error' -e '^Aborting' "$work/$name.log" | tail -n 1)
  printf '%-12s %s\n' "$name" "$last"
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "bench-at-period: FAIL at $period_ps ps on $cases"
  exit 1
fi
echo "bench-at-period: PASS $(echo $runs | wc -w) runs at $period_ps ps on $cases"
