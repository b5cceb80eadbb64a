#!/bin/bash
set -uo pipefail

# An optional root holds copies of rtl/ and tb/ (the late-change sources); FOURSTATE_PLUSARGS
# adds plusargs to every run, such as the revision that the bench checks.
rtl_root=${1:-.}
extra=${FOURSTATE_PLUSARGS:-}
out=build/fourstate${FOURSTATE_SUFFIX:-}
threads=4
mkdir -p "$out"

# The kit gives no simulation model of its clock gate, so a latch-based one is written here.
cat > "$out/icg_cell.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

failed=0

run() {
  local level=$1 bench=$2 name=$3
  shift 3
  local list="$out/$level.f" log="$out/$name.log"

  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "designs/mocoa_$level.json" | sed "s|^rtl/|$rtl_root/rtl/|" > "$list"
  ls models/*.v >> "$list"
  echo "$out/icg_cell.v" >> "$list"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "designs/mocoa_$level.json" | sed "s|^tb/|$rtl_root/tb/|" >> "$list"
  echo "$rtl_root/$bench" >> "$list"

  poppy sim -f "$list" --top "fourstate_$level" --timescale 1ns/1ps --threads $threads --seed 1 "$@" $extra \
    > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^FOURSTATE PASS' "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $status, $log)"
    grep -E 'FOURSTATE|ERROR|BENCH FAIL|error' "$log" | head -12
    failed=1
  fi
  grep '^FOURSTATE first' "$log" | sed 's/^/      /'
}

run tile tb/fourstate_tile.sv tile_short +test=short +seed=4
run tile tb/fourstate_tile.sv tile_cfg +test=cfg +seed=3
run fe tb/fourstate_fe.sv fe_near_after_reset +test=near_after_reset +seed=8
run fe tb/fourstate_fe.sv fe_reset_clk +test=reset_clk +seed=5

if [ $failed -ne 0 ]; then
  echo "four-state simulation: FAIL"
  exit 1
fi
echo "four-state simulation: PASS"
