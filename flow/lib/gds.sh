#!/usr/bin/env bash
# Usage: gds.sh LEVEL OUT_DIR [PARTITION_GDS...]
set -euo pipefail
level=$1
out_dir=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# LAYER TECHNOLOGY
# The LEF paths in the generated .lyt count from the DEF's folder.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram7_64x256.lef" "$platform/lef/fakeregfile_64x64.lef")
for partition_lef in ${PARTITION_LEFS:-}; do
  lefs+=("$partition_lef")
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$out_dir/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$out_dir" \
  --map-files

# STREAM OUT
# The memories are views without layout, so their cells stay empty.
gds_files=()
for vt in L R SL; do
  gds_files+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
gds_files+=("$@")
GDS_ALLOW_EMPTY='fakeram7_.*|fakeregfile_.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$out_dir/6_final.def" \
  -rd in_files="${gds_files[*]}" \
  -rd seal_file="" \
  -rd out_file="$out_dir/6_final.tmp.gds" \
  -rd tech_file="$out_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
mv "$out_dir/6_final.tmp.gds" "$out_dir/6_final.gds"
