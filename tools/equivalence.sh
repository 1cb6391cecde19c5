#!/bin/sh
# Proves a layout netlist equal to the RTL: equivalence.sh TOP FILE_LIST BLACKBOXES MACRO_LIBS NETLIST WORK SCAN_OUTPUTS
set -e
top=$1
file_list=$(realpath "$2")
blackboxes=$3
macro_libs=$4
netlist=$(realpath "$5")
scan_outputs=$7
tools=$(dirname "$(realpath "$0")")
root=$(pwd)

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$6"
work=$(realpath "$6")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
done

lib_args=""
for lib in $libs $macro_libs; do lib_args="$lib_args --lib $lib"; done
box_args=""
for box in $blackboxes; do box_args="$box_args --blackbox $box"; done
port_args=""
for port in $scan_outputs; do port_args="$port_args --remove-port $port"; done

# Reference from the RTL, without the scan outputs that only the layout drives
cd "$root"
gatesyn ref --top "$top" $lib_args $box_args $port_args --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $(grep -v '^\s*#' "$file_list") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
python3 "$tools/remove_ports.py" "$netlist" "$work/in/net.v" "$top" $scan_outputs

# An x in the RTL may take any value in the netlist, which needs unpaired registers.
golden_x="golden_x: free"
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
    golden_x="golden_x: dont_care
registers: free
mode: strict"
fi
# Hints of a run with clock gates hold its stages too, and name the keys that the job needs.
synth_dir=$(dirname "$file_list")
hints=""
needs=""
if [ -f "$synth_dir/hints/hints.lec" ]; then
    cp -r "$synth_dir/hints" "$work/in/hints"
    hints="hints: ['in/hints']"
    needs=$(sed -n 's/^# the job needs //p' "$synth_dir/hints/hints.lec")
elif [ -d "$synth_dir/stages" ]; then
    cp -r "$synth_dir/stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

lib_list=$(for lib in $libs $macro_libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
$golden_x
$hints
$needs
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 1800
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
    echo "equivalence: $top is not proved equal to its RTL (exit $status)"
    exit 1
fi
echo "equivalence: $top proved equal to its RTL"
