#!/usr/bin/env bash
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
platform=$FLOW_HOME/platforms/asap7

# the layer file resolves its LEFs from the DEF's folder, so it is written beside the DEF; a GDS streamed
# with LEFs that it can't find loses its vias with only a warning
cp "$platform/lef/asap7_tech_1x_201209.lef" "$flow_dir/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$flow_dir/klayout.lyt" \
  --lef-files "$flow_dir/klayout_tech.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/fakeram7_128x64.lef" \
    "$platform/lef/fakeram_256x128.lef" \
  --reference-dir "$flow_dir"

# the kit ships no layout for the fakeram macros, so they stay as empty cells
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=dapitan_frm \
  -rd in_def="$flow_dir/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$flow_dir/final.gds" \
  -rd tech_file="$flow_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
