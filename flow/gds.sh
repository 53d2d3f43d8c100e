#!/bin/bash
# Stream out a level's GDS
set -eo pipefail

level=$1
out=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# Write the KLayout technology beside the DEF
echo "Writing the KLayout technology for $level"
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
if [ "$level" = oduxc ]; then
  lefs="$lefs $platform/lef/fakeram_256x128.lef $(realpath build/oduxc_port/oduxc_port.lef)"
fi
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/klayout.lyt --lef-files $lefs --reference-dir $out

# Merge the cells' and the blocks' layouts into the DEF
# The kit has no layout for the SRAM macros, so they stay empty cells here.
gds="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*"
echo "Merging $gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level -rd in_def=$out/final.def \
  -rd in_files="$gds" -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$out/klayout.lyt -rd layer_map= -r $FLOW_HOME/util/def2stream.py
echo "Wrote $out/final.gds"
