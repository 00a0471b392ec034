#!/bin/sh
# Top layout stream

set -e
design=$1
def=$2
slice_lef=$3
slice_gds=$4
gds=$5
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
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" $cell_lefs "$slice_lef"

# Merge the cells' and the slice's layouts into the routed DEF
# The slice's own GDS fills the slice cell. Its memories stay empty, as the kit has no layout for them.
echo "stream: $def with $slice_gds to $gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
    -rd in_files="$cell_gds $slice_gds" \
    -rd seal_file= -rd out_file="$gds" -rd tech_file="$lyt" -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"
echo "stream: $gds written"
