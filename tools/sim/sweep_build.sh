#!/bin/bash
set -uo pipefail

# Builds a bench once as a program that takes each run's plusargs, so that many seeds run from one
# build. Arguments: the bench's top module, the build folder and a file list (one path a line).
top=$1
out=$2
list=$3
mkdir -p "$out"

# The kit gives no simulation model of its clock gate, so a latch-based one is written here.
cat > "$out/icg_cell.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

rm -rf "$out/obj"
poppy verilate --binary --timing --timescale 1ns/1ps -O3 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 6 \
  --Mdir "$out/obj" --top-module "$top" -o bench "$out/icg_cell.v" -f "$list" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  tail -20 "$out/build.log"
  echo "bench build failed (exit $status): $out/build.log"
  exit 1
fi
echo "$out/obj/bench"
