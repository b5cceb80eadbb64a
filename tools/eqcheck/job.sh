#!/bin/bash
# Writes the equivalence job for a netlist against its reference, both in the folder in/ below
# the folder that the check runs in: job.sh TOP 'CLOCKS' 'HELD_INPUTS' LIBERTY...
set -euo pipefail
top=$1
clocks=$2
held=$3
shift 3

join() { local IFS=,; echo "$*"; }
quoted=()
for lib in "$@"; do quoted+=("'$lib'"); done
clock_list=()
for clock in $clocks; do clock_list+=("'$clock'"); done
constants=()
for input in $held; do constants+=("$input: 0"); done

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(join "${quoted[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(join "${clock_list[@]}")]
constants: {$(join "${constants[@]}")}
threads: 8
budget_wall_s: 2400
JOB

# The synthesis stages name the points of a netlist that the same run made. A netlist changed by
# an ECO after another synthesis is proved without them (EQUIV_HINTS empty), since hints that do
# not fit it hold the search back.
hints=${EQUIV_HINTS-in/stages}
if [ -n "$hints" ]; then
    echo "hints: ['$hints']"
fi

# With several clocks the guard against pulses on crossings cannot be kept, so it goes: the
# crossings are then left to sign-off's crossings check.
if [ "${#clock_list[@]}" -gt 1 ]; then
    echo "control_rule: off"
fi
