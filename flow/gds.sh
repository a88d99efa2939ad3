#!/bin/sh
set -eu

# Streams a level's final DEF to GDS with the kit's cell layouts and, at the
# top, the tile's GDS. The layer table is a run-time copy of the platform's,
# given this level's LEF files.
level=$1
shift
platform=$FLOW_HOME/platforms/asap7
folder=build/$level
mkdir -p "$folder/gds"

cp "$platform/lef/asap7_tech_1x_201209.lef" "$folder/gds/tech.lef"
lefs="$folder/gds/tech.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
for macro in "$@"; do
  lefs="$lefs $(realpath build/$macro/$macro.lef)"
  gds="$gds $(realpath build/$macro/final.gds)"
done

$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$folder/gds/klayout.lyt" \
  --lef-files $lefs \
  --reference-dir "$folder"

klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$(realpath $folder/final.def)" \
  -rd in_files="$gds" \
  -rd seal_file="" \
  -rd out_file="$folder/final.gds" \
  -rd tech_file="$folder/gds/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
