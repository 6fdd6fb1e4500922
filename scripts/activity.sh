#!/bin/bash
set -u

cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/bzura/final.v}
out=${ACTIVITY_DIR:-build/bzura/activity}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
bench=${BENCH:-tb/bzura_tb.sv}
runs=${RUNS:-workload empty onejet}
period_ps=${PERIOD_PS:-693}                     # the core period: 693 ps, or the fast grade's
run_dir=${RUN_DIR:-.}                           # where the bench finds tests/cases
cases=${CASES:-}                                # a case folder for +cases=, for the fast grade's bench
verilate=${VERILATE:-verilator}                 # the simulator's Verilator-compatible front end

if [ ! -f "$netlist" ]; then
  echo "FAIL no netlist $netlist"
  exit 1
fi

# CELL MODELS
# The kit ships models of its RVT cells only, and the LVT and SLVT cells get renamed copies of them.
# Registers and SRAMs get 10 ps from clock to output, because in a simulation without delays a
# register behind a deeper clock branch takes its neighbour's new value.
mkdir -p "$out/cells"
for flavour in R L SL; do
  for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
      "$model" > "$out/cells/${flavour}_$(basename "$model")"
  done
done
for model in rtl/models/*.sv; do
  sed 's/rd_out <= /rd_out <= #(0.01) /' "$model" > "$out/cells/$(basename "$model")"
done

# BUILD
if ! $verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --trace-saif --trace-underscore \
    --top-module bzura_activity --Mdir "$out/obj" -o bench -j 4 \
    "$out"/cells/*.v "$out"/cells/*.sv "$netlist" "$bench" scripts/activity_dump.sv \
    > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL build of the netlist bench, see $out/build.log"
  exit 1
fi

# WINDOW
# From the first constituent word of the workload run, which all runs share.
# The rising edge of core cycle c is at (2 c + 1) half periods (0.3465 ns at 693 ps).
# The grade's cases, drawn at its period, start their traffic on another cycle.
workload_core=${cases:-tests/cases}/workload/core.hex
first=$(grep -v '^//' "$workload_core" | awk '{ bit = substr($1, 9, 1); if (index("13579bdfBDF", bit)) { print substr($1, 1, 8); exit } }')
if [ -z "$first" ]; then
  echo "FAIL no constituent word in $workload_core"
  exit 1
fi
from_ns=$(( ( (2 * 16#$first + 1) * period_ps * 5 ) / 10000 ))
echo "activity from $from_ns ns (core cycle $((16#$first)))"

# RUNS
status=0
out=$(realpath "$out")
for name in $runs; do
  rm -f "$out/$name.saif"
  ( cd "$run_dir" && "$out/obj/bench" +test="$name" +period_ns=$(printf "0.%03d" "$period_ps") +activity="$out/$name.saif" \
    +activity_from_ns=$from_ns +verilator+rand+reset+2 ${cases:+"+cases=$cases"} ) > "$out/$name.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
  echo "$name: $last"
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ ! -s "$out/$name.saif" ]; then
    echo "FAIL run $name, see $out/$name.log"
    status=1
    continue
  fi

  # Cut the duration to the window, because the simulator counts toggles from the start of the
  # record but gives the whole run as its duration.
  if ! grep -q '^(TIMESCALE 1ps)' "$out/$name.saif"; then
    echo "FAIL $out/$name.saif is not in ps"
    status=1
    continue
  fi
  duration=$(awk '/^\(DURATION / { gsub(/[()]/, ""); print $2; exit }' "$out/$name.saif")
  if [ -z "$duration" ] || [ "$duration" -le $((from_ns * 1000)) ]; then
    echo "FAIL no usable DURATION in $out/$name.saif"
    status=1
    continue
  fi
  sed -i "s/^(DURATION $duration)/(DURATION $((duration - from_ns * 1000)))/" "$out/$name.saif"
done
exit $status
