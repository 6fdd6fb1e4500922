#!/bin/bash
set -u

cd "$(dirname "$0")/.."

if ! command -v poppy > /dev/null; then
  echo "powerup-replay: poppy not found" >&2
  exit 1
fi

seeds=${SEEDS:-600}
late_seeds=${LATE_SEEDS:-200}
late_cases=${LATE_CASES:-tests/cases/eco2}
jobs=${JOBS:-6}
period_ns=${PERIOD_NS:-0.693}
build=${BUILD:-build/powerup}
if [ ! -f "$late_cases/lateclock/run.hex" ]; then
  echo "powerup-replay: $late_cases/lateclock/run.hex not found" >&2
  exit 1
fi
rm -rf "$build"
mkdir -p "$build/runs"
build=$(realpath "$build")
root=$PWD
netlist_options=""
if [ -n "${NETLIST:-}" ]; then
  if [ ! -f "$NETLIST" ]; then
    echo "powerup-replay: no netlist $NETLIST" >&2
    exit 1
  fi

  # CELL MODELS
  # As in the four-state check, with 10 ps on QN and the SRAM outputs. A netlist
  # runs from random starts alone, because from X its scan flops, which no reset
  # reaches, leave scan_out unknown.
  platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
  mkdir -p "$build/cells"
  for flavour in R L SL; do
    for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
        "$model" > "$build/cells/${flavour}_$(basename "$model")"
    done
  done
  for model in rtl/models/*.sv; do
    sed 's/rd_out <= /rd_out <= #(0.01) /' "$model" > "$build/cells/$(basename "$model")"
  done
  { printf '%s\n' "$build"/cells/*.v "$build"/cells/*.sv "$(realpath "$NETLIST")"
    printf '%s\n' tb/models/*.v tb/bzura_tb.sv | sed "s|^|$root/|"; } > "$build/files.f"
  netlist_options="-nospecify +netlist"
else
  printf '%s\n' rtl/bzura*.sv rtl/models/*.sv tb/models/*.v tb/bzura_tb.sv | sed "s|^|$root/|" > "$build/files.f"
fi
first_seed=0
[ -n "${NETLIST:-}" ] && first_seed=1

# Assertions may fire at the first two core edges after clk starts, where the
# random start state has not yet met the synchronized reset. Such messages are
# counted, any later one fails the run.
period_ps=$(awk -v ns="$period_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')

judge() {
  local name=$1 code=$2 log=$3 early_ps=$4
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

# CLOCK STARTS
# The lateclock case holds for clk starting 200 ns to 1 us after ring_clk.
# Each random run draws its start from its seed by an integer hash, so a seed
# always replays the same start.
late_first_ps=200000
late_last_ps=1000000
late_committed=$(grep -v '^//' "$late_cases/lateclock/run.hex" | sed -n 3p)
if [ -z "$late_committed" ]; then
  echo "powerup-replay: $late_cases/lateclock/run.hex gives no clk start" >&2
  exit 1
fi
late_committed_ps=$(( 16#$late_committed ))

draw_start() {
  local x=$(( ($1 * 2654435761) % 4294967296 ))
  x=$(( ((x >> 16) ^ x) * 73244475 % 4294967296 ))
  x=$(( (x >> 16) ^ x ))
  echo $(( late_first_ps + x % (late_last_ps - late_first_ps + 1) ))
}

# RUNS
# Seed 0 is a four-state run from X, seeds from 1 start the design from random
# two-state values. The powerup case runs as committed. Each lateclock run
# gets a copy of the case in a folder of its own, with its clk start as the
# third line of run.hex.
run_one() {
  local name=$1 seed=$2 start=$3
  local label="$name-$seed-$start" folder=$root options=()
  local log="$build/runs/$label.log"
  if [ "$seed" -gt 0 ]; then
    options=(--two-state=random:"$seed" --two-state-module bzura)
  fi
  if [ "$name" = lateclock ]; then
    folder="$build/runs/$label"
    mkdir -p "$folder/$late_cases"
    cp -r "$late_cases/lateclock" "$folder/$late_cases/"
    { grep -v '^//' "$late_cases/lateclock/run.hex" | head -n 2; printf '%08X\n' "$start"; } \
      > "$folder/$late_cases/lateclock/run.hex"
  fi
  (cd "$folder" && poppy sim -f "$build/files.f" --top bzura_tb --timescale 1ns/1ps --cache "$build/cache" \
    $netlist_options "${options[@]}" +test="$name" +period_ns="$period_ns") > "$log" 2>&1
  judge "$name $seed $start" $? "$log" $(( start + 5 * period_ps / 2 ))
}
export -f run_one judge
export build root period_ns period_ps late_cases netlist_options

{
  for seed in $(seq "$first_seed" "$seeds"); do
    echo "powerup $seed 0"
  done
  if [ "$first_seed" -eq 0 ]; then
    for start in $late_first_ps $late_committed_ps $late_last_ps; do
      echo "lateclock 0 $start"
    done
  fi
  for seed in $(seq 1 "$late_seeds"); do
    echo "lateclock $seed $(draw_start "$seed")"
  done
} > "$build/jobs.txt"

start=$(date +%s)
poppy sim -f "$build/files.f" --top bzura_tb --timescale 1ns/1ps --cache "$build/cache" $netlist_options --lint-only \
  > "$build/compile.log" 2>&1 || { tail -n 20 "$build/compile.log"; echo "powerup-replay: compile failed" >&2; exit 1; }
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$build/jobs.txt" | sort -k1,1 -k2,2n -k3,3n > "$build/summary.txt"
seconds=$(( $(date +%s) - start ))

# SUMMARY
grep ' FAIL' "$build/summary.txt" | head -n 20
for name in powerup lateclock; do
  runs=$(grep -c "^$name " "$build/summary.txt")
  failed=$(grep -c "^$name .* FAIL" "$build/summary.txt")
  early=$(awk -v name="$name" '$1 == name && $5 > 0' "$build/summary.txt" | wc -l)
  echo "powerup-replay: $name $runs runs, $failed failed, $early with assertions before the reset acted"
done
if [ "$first_seed" -eq 0 ]; then
  echo "powerup-replay: powerup from X and seeds 1 to $seeds, lateclock from X with clk starting at" \
    "$late_first_ps, $late_committed_ps and $late_last_ps ps and seeds 1 to $late_seeds, $seconds s"
  expected=$(( seeds + 1 + 3 + late_seeds ))
else
  echo "powerup-replay: netlist $NETLIST, powerup seeds 1 to $seeds, lateclock seeds 1 to $late_seeds, $seconds s"
  expected=$(( seeds + late_seeds ))
fi
if [ "$(wc -l < "$build/summary.txt")" -ne "$expected" ] || grep -q ' FAIL' "$build/summary.txt"; then
  echo "powerup-replay: FAIL"
  exit 1
fi
echo "powerup-replay: PASS"
