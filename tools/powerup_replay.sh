#!/bin/bash
set -u

cd "$(dirname "$0")/.."

if ! command -v poppy > /dev/null; then
  echo "powerup-replay: poppy not found" >&2
  exit 1
fi

seeds=${SEEDS:-600}
jobs=${JOBS:-6}
period_ns=${PERIOD_NS:-0.693}
build=${BUILD:-build/powerup}
rm -rf "$build"
mkdir -p "$build/runs"
build=$(realpath "$build")
printf '%s\n' rtl/bzura*.sv rtl/models/*.sv tb/models/*.v tb/bzura_tb.sv > "$build/files.f"

# Assertions may fire at the first two core edges, where the random start
# state has not yet met the synchronized reset. Such messages are counted,
# any later one fails the run.
period_ps=$(awk -v ns="$period_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
early_ps=$(( 5 * period_ps / 2 ))

judge() {
  local name=$1 code=$2 log=$3
  local last errors early
  last=$(grep -e '^BENCH PASS$' -e '^BENCH FAIL$' "$log" | tail -n 1)
  errors=$(grep -c '^ERROR' "$log")
  early=$(awk -v limit="$early_ps" '$1 == "Time:" && $2 < limit' "$log" | wc -l)
  if [ "$last" = "BENCH PASS" ] && [ "$errors" -eq "$early" ] && { [ "$code" -eq 0 ] || [ "$errors" -gt 0 ]; } \
      && [ "$code" -le 1 ]; then
    echo "$name pass $early"
  else
    echo "$name FAIL $early $(grep -m 1 '^MISMATCH' "$log" || grep -m 1 -v -e '^poppy:' -e '^Time' "$log")"
  fi
}

# RUNS
# Seed 0 is the four-state run from X, seeds 1 to N start the design from
# random two-state values.
run_one() {
  local seed=$1 log="$build/runs/$1.log" options=()
  if [ "$seed" -gt 0 ]; then
    options=(--two-state=random:"$seed" --two-state-module bzura)
  fi
  poppy sim -f "$build/files.f" --top bzura_tb --timescale 1ns/1ps --cache "$build/cache" "${options[@]}" \
    +test=powerup +period_ns="$period_ns" > "$log" 2>&1
  judge "$seed" $? "$log"
}
export -f run_one judge
export build period_ns early_ps

start=$(date +%s)
poppy sim -f "$build/files.f" --top bzura_tb --timescale 1ns/1ps --cache "$build/cache" --lint-only \
  > "$build/compile.log" 2>&1 || { tail -n 20 "$build/compile.log"; echo "powerup-replay: compile failed" >&2; exit 1; }
seq 0 "$seeds" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | sort -n > "$build/summary.txt"
seconds=$(( $(date +%s) - start ))

# SUMMARY
runs=$(wc -l < "$build/summary.txt")
failed=$(grep -c ' FAIL' "$build/summary.txt")
early=$(awk '$3 > 0' "$build/summary.txt" | wc -l)
grep ' FAIL' "$build/summary.txt" | head -n 20
echo "powerup-replay: $runs runs (seed 0 from X, seeds 1 to $seeds random), $failed failed," \
  "$early with assertions before the reset acted, $seconds s"
if [ "$runs" -ne $(( seeds + 1 )) ] || [ "$failed" -ne 0 ]; then
  echo "powerup-replay: FAIL"
  exit 1
fi
echo "powerup-replay: PASS"
