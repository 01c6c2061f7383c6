#!/usr/bin/env bash
# Four-state simulation of upp_top in Icarus Verilog, with models of the ICG and the SRAM.
# Fails when a control output is unknown after reset or the run does not finish.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/fourstate}
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/upp_top.json"))["files"]))')
iverilog -g2012 -o "$out/xcheck.vvp" -s upp_top_xcheck_tb \
  tests/fourstate/cell_models.v \
  $rtl tests/fourstate/upp_top_xcheck_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; exit 1; }
grep XCHECK "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
