#!/bin/bash
set -u

cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/bzura/final.v}
chains=${CHAINS:-build/bzura/reports/scan_chains.txt}
out=${SCAN_DIR:-build/scan_shift}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
seed=${SEED:-1}

fail() {
  echo "scan-shift: FAIL $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$out" || fail "cannot make $out"

# CHAIN LENGTHS
# One line per flop, chain number first, in shift order. The count must match the netlist's scan flops.
lengths=$(awk 'NF != 2 || $1 !~ /^[0-9]+$/ || $1 > 15 { print "bad line " NR ": " $0; bad = 1; exit 1 }
  { count[$1]++ }
  END { if (!bad) for (chain = 0; chain < 16; chain++) printf "+length%d=%d ", chain, count[chain] }' "$chains") \
  || fail "$chains: $lengths"
# Spare flops that no chain lists wait for a fix, and are counted apart by their prefix
listed=$(wc -l < "$chains")
scan_flops=$(grep -E '^\s*SDFH[a-z0-9]+_ASAP7_75t_(L|R|SL)\s' "$netlist" | awk '{ print $2 }')
spares=$(grep -E '^spare_' <<< "$scan_flops" | grep -cvxFf <(awk '{ print $2 }' "$chains"))
flops=$(( $(grep -c . <<< "$scan_flops") - spares ))
echo "scan-shift: $spares spare flops (spare_*) on no chain, counted apart"
[ "$listed" -eq "$flops" ] || fail "$chains lists $listed flops, $netlist has $flops scan flops"
for chain in $lengths; do
  [ "${chain#*=}" -gt 0 ] || fail "chain ${chain%=*} is empty"
done

# CELL MODELS
# The kit ships models of its RVT cells only, and the LVT and SLVT cells get renamed copies of them.
# QN and SRAM outputs take 10 ps, because without delays a flop behind a deeper clock branch would
# take its neighbour's new value.
rm -rf "$out/cells"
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

# SIMULATION
# Four-state from X with the timing checks off. A flop that the chain does not reach stays X and fails.
printf '%s\n' "$out"/cells/*.v "$out"/cells/*.sv "$netlist" tb/bzura_scan_tb.sv > "$out/files.f"
start=$(date +%s)
poppy sim -f "$out/files.f" --top bzura_scan_tb --timescale 1ns/1ps -nospecify --seed "$seed" $lengths \
  > "$out/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

grep -E '^chain ' "$out/sim.log" | head -n 40
if [ "$code" -ne 0 ] || ! grep -qx 'SCAN PASS' "$out/sim.log"; then
  grep -v "^chain " "$out/sim.log" | tail -n 5
  fail "$(basename "$netlist") (exit $code) in $seconds s, see $out/sim.log"
fi
echo "scan-shift: PASS $(basename "$netlist"), 16 chains, $flops flops, $seconds s"
