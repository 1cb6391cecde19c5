#!/bin/sh
# Registers whose next state differs: register_changes.sh TOP FROZEN PATCHED CLOCKS BOXES LIBS EXPECTED OUT WORK
set -e
top=$1
frozen=$(realpath "$2")
patched=$(realpath "$3")
clocks=$4
boxes=$5
libs=$6
expected=$(realpath "$7")
out=$(realpath -m "$8")
tools=$(dirname "$(realpath "$0")")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$9"
work=$(realpath "$9")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

python3 "$tools/register_changes.py" prepare --top "$top" --boxes "$boxes" "$frozen" "$patched" "$work/in"

lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')

# Registers are paired one to one by name and each pin is compared from equal register outputs.
# Clock gates stay cells, so that a changed enable shows at the gate itself. The PLL's output
# cannot be listed as a clock, since it is not a top input; it enters as a box output like the
# partitions' outputs, and the register clock pins behind it are compared all the same.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/frozen.v', 'in/patched.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
mode: strict
no_guess: true
clock_gates: as_cells
clock: [$clock_list]
control_rule: off
constants: {scan_en: 0}
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 900
JOB

cd "$work"
status=0
timeout 1000 eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out
python3 "$tools/register_changes.py" compare --status $status in/names.json report.json "$expected" "$out"
