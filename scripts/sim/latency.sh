#!/bin/bash
set -uo pipefail

out=build/latency${LATENCY_SUFFIX:-}
mkdir -p "$out"

# The kit gives no simulation model of its clock gate.
cat > "$out/icg_cell.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

# An optional root holding a copy of rtl/ and tb/ (the late-change sources) runs the same check
# there; LATENCY_PLUSARGS then names the revision that the bench checks.
root=${1:-.}
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mocoa_fe.json"))["files"]))' | sed "s|rtl/|$root/rtl/|g")
bench=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mocoa_fe.json"))["bench"]["files"]))' | sed "s|tb/|$root/tb/|g")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$out/obj" --top-module latency_fe -o latency \
  "$out/icg_cell.v" models/kit_cells.v models/fakeram_256x128.v models/fakeram_256x64.v $files \
  $bench scripts/sim/latency_fe.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "latency: FAIL (build)"; exit 1; }

"$out/obj/latency" +verilator+seed+1 +test=workload +case=engine_latency ${LATENCY_PLUSARGS:-} > "$out/run.log" 2>&1
status=$?
grep -E '^(LATENCY|BENCH)' "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log" || ! grep -q '^LATENCY PASS' "$out/run.log"; then
  echo "latency: FAIL ($out/run.log)"
  exit 1
fi
echo "latency: PASS"
