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
printf '%s\n' rtl/bzura*.sv rtl/models/*.sv tb/models/*.v tb/bzura_xcheck_tb.sv > "$list"

poppy sim -f "$list" --top bzura_xcheck_tb --timescale 1ns/1ps > "$log" 2>&1
code=$?
tail -n 5 "$log"

if [ "$code" -ne 0 ] || ! grep -qx "XCHECK PASS" "$log"; then
  echo "xcheck: failed (exit $code), see $log" >&2
  exit 1
fi
