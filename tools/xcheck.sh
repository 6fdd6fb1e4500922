#!/bin/bash
set -u

cd "$(dirname "$0")/.."

if ! command -v poppy > /dev/null; then
  echo "xcheck: poppy not found" >&2
  exit 1
fi

build=${BUILD:-build/xcheck}
mkdir -p "$build"
list="$build/files.f"
log="$build/xcheck.log"
options=()

if [ -n "${NETLIST:-}" ]; then
  if [ ! -f "$NETLIST" ]; then
    echo "xcheck: no netlist $NETLIST" >&2
    exit 1
  fi

  # CELL MODELS
  # As for scan shift: the kit's RVT models renamed for the other flavours, with 10 ps on QN and
  # the SRAM outputs so that a flop behind a deeper clock branch does not take its neighbour's new value
  platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
  rm -rf "$build/cells"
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
  printf '%s\n' "$build"/cells/*.v "$build"/cells/*.sv "$NETLIST" tb/bzura_xcheck_tb.sv > "$list"
  options=(-nospecify +netlist)
  echo "xcheck: netlist $NETLIST"
else
  printf '%s\n' rtl/bzura*.sv rtl/models/*.sv tb/models/*.v tb/bzura_xcheck_tb.sv > "$list"
fi

poppy sim -f "$list" --top bzura_xcheck_tb --timescale 1ns/1ps "${options[@]}" > "$log" 2>&1
code=$?
tail -n 5 "$log"

if [ "$code" -ne 0 ] || ! grep -qx "XCHECK PASS" "$log"; then
  echo "xcheck: failed (exit $code), see $log" >&2
  exit 1
fi
