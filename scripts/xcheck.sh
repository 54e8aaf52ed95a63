#!/bin/bash
# Four-state check of kagera_pnt in Icarus: no control output is unknown after reset.
# Usage: scripts/xcheck.sh [RTL files], by default the files of design.json.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench/xcheck
mkdir -p "$out"

if [ $# -gt 0 ]; then
  files=("$@")
else
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# Icarus cannot read the model package, so its PIPES is passed on here
pipes=$(sed -n 's/^ *localparam int PIPES = \([0-9]*\);.*/\1/p' model/pnt_model_pkg.sv)
if [ -z "$pipes" ]; then
  echo "xcheck: no PIPES in model/pnt_model_pkg.sv"
  exit 1
fi

if ! iverilog -g2012 -P "xprop_tb.PIPES=$pipes" -o "$out/xprop.vvp" -s xprop_tb "${files[@]}" \
    model/fakeram_256x128.sv tb/xprop_tb.sv 2> "$out/iverilog.log"; then
  cat "$out/iverilog.log"
  exit 1
fi
if grep "of module kagera_pnt expects" "$out/iverilog.log"; then
  echo "xcheck: the bench's PIPES does not match the RTL"
  exit 1
fi
vvp -n "$out/xprop.vvp" | tee "$out/xprop.log"

# vvp can end without an error code, so the verdict line decides
grep -q "^XCHECK PASS" "$out/xprop.log"
