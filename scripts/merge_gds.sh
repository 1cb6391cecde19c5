#!/bin/sh
# Streams a routed DEF to GDS with the kit's cell layouts: merge_gds.sh DESIGN DEF GDS LEF...
set -e
design=$1
def=$(realpath "$2")
gds=$(realpath -m "$3")
shift 3
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$gds")/klayout
mkdir -p "$work"

# The kit's technology file names its LEFs relative to the DEF, so a copy with full paths is made.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavour in R L SL; do lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"; done
for lef in "$@"; do lefs="$lefs $(realpath "$lef")"; done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$work/asap7.lyt" --reference-dir "$work" --lef-files $lefs

cells="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"

# Layouts of hardened partitions (MERGE_GDS) join the kit's cells. The kit has no layout of the
# memories and the PLL is a black box, so those stay empty cells (MERGE_EMPTY, a pattern).
for extra in ${MERGE_GDS:-}; do cells="$cells $(realpath "$extra")"; done
GDS_ALLOW_EMPTY="${MERGE_EMPTY:-fakeram.*}" QT_QPA_PLATFORM=offscreen klayout -zz \
    -rd design_name="$design" -rd in_def="$def" -rd in_files="$cells" -rd seal_file="" \
    -rd out_file="$gds" -rd tech_file="$work/asap7.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$work/merge.log" 2>&1 || { tail -20 "$work/merge.log"; exit 1; }
test -s "$gds"

# Cells without a layout (memories, PLL) are written as empty cells of their own names.
QT_QPA_PLATFORM=offscreen klayout -zz -rd gds="$gds" -rd allowed="${MERGE_EMPTY:-fakeram.*}" \
    -r "$(dirname "$0")/gds_empty_cells.py"
echo "merge_gds: wrote $gds"
