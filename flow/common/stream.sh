#!/bin/sh
# Layout stream

set -e
design=$1
def=$2
gds=$3
shift 3
platform=$FLOW_HOME/platforms/asap7
cell_lefs=""
cell_gds=""
for vt in L R SL; do
    cell_lefs="$cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
    cell_gds="$cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done

# Point the kit's layer map and technology at this layout's LEF files
# KLayout reads the LEF paths relative to the DEF's folder.
lyt=${gds%.gds}.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" --output "$lyt" \
    --reference-dir "$(dirname "$def")" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" $cell_lefs "$@"

# Merge the cells' layouts, and those named in MERGE_GDS, into the routed DEF
# The kit ships no layout for the fakeram macros, so their cells stay empty and the checks take them as black boxes.
# At the top, MERGE_GDS names the slice's own layout, which fills the slice cell.
echo "stream: $def ${MERGE_GDS:+with $MERGE_GDS }to $gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
    -rd in_files="$cell_gds ${MERGE_GDS:-}" \
    -rd seal_file= -rd out_file="$gds" -rd tech_file="$lyt" -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"
echo "stream: $gds written"
