#!/usr/bin/env bash
# Clock-gating check: the testbench's gating run on a copy of the RTL and bench
# usage: gating.sh OUT [RTL_PATCH]
set -euo pipefail
out=$1
rtl_patch=${2:-}
threads=${THREADS:-3}

rm -rf "$out"
mkdir -p "$out/rtl" "$out/tb"
cp rtl/*.sv "$out/rtl/"
cp tb/kagera_pnt_tb.sv "$out/tb/"
if [ -n "$rtl_patch" ]; then
  patch -s -d "$out" -p1 < "$rtl_patch"
fi
patch -s -d "$out" -p1 < tests/gating/gating_run.patch

# the sign-off's Verilator options for the bench
files=$(python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in d["files"]))' "$out")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
  --top-module kagera_pnt_tb -Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $files model/fakeram_256x128.sv model/pnt_model_pkg.sv "$out/tb/kagera_pnt_tb.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "gating: the bench does not build"
  exit 1
}

timeout 300 "$out/obj/bench" +test=gating > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -E "gated clocks|BENCH" | head -20
if ! grep -q "BENCH PASS" "$out/run.log" || grep -q "BENCH FAIL" "$out/run.log"; then
  echo "gating: FAIL"
  exit 1
fi
echo "gating: PASS"
