#!/bin/bash
# The project's own power run on a layout, by group: an activity run of the netlist on ECO 2's bench
# and cases at 693 ps, the power of each instance at the typical corner (scripts/power_instances.tcl)
# and the breakdown (scripts/power_breakdown.py).
#   NETLIST  the layout's netlist          DEF   its DEF
#   SPEF     extracted wires (optional; without it the wires are estimated from the placement)
#   OUT      a folder for the activity, the tables and the breakdown
#   RUNS     the bench's runs (workload empty onejet)      LABEL  a name for the report
#   SRC      ECO 2's patched copy, whose bench and activity script are used (build/eco2/src)
set -u
cd "$(dirname "$0")/.."
netlist=$(realpath "${NETLIST:?}")
def=${DEF:?}
out=$(realpath -m "${OUT:?}")
runs=${RUNS:-workload empty onejet}
label=${LABEL:-}
src=${SRC:-build/eco2/src}
openroad=${OPENROAD:-openroad}
mkdir -p "$out"

# ACTIVITY=keep takes the activity files of an earlier run on the same netlist
if [ "${ACTIVITY:-}" != keep ]; then
  if ! NETLIST="$netlist" ACTIVITY_DIR="$out" RUNS="$runs" CASES=tests/cases/eco2 VERILATE="${VERILATE:?}" \
      "$src/scripts/activity.sh"; then
    echo "power-run: FAIL activity runs, see $out"
    exit 1
  fi
fi
status=0
for run in $runs; do
  if ! env DEF="$def" ${SPEF:+SPEF="$SPEF"} ACTIVITY_DIR="$out" RUN="$run" "$openroad" -no_init -exit \
      scripts/power_instances.tcl > "$out/${run}_instances.log" 2>&1; then
    tail -n 5 "$out/${run}_instances.log"
    echo "power-run: FAIL power of $run, see $out/${run}_instances.log"
    status=1
    continue
  fi
  python3 scripts/power_breakdown.py --instances "$out/${run}_instances.tsv" --netlist "$netlist" \
    --clock-pins "$out/${run}_clock_pins.tsv" --label "$label $run" --json "$out/${run}_breakdown.json" \
    > "$out/${run}_breakdown.txt" || status=1
  cat "$out/${run}_breakdown.txt"
done
exit $status
