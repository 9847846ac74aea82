#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh
# Streams a level's final DEF to GDS with the kit's cell layouts
# ============================================================================
# Usage: scripts/stream_gds.sh LEVEL BUILD_DIR [GDS of hardened blocks...]
# The KLayout technology file lists the LEFs relative to the DEF's folder, as
# KLayout reads them from there; from anywhere else the signal vias are lost
# with warnings only.
set -euo pipefail
level=$1
build_dir=$(realpath "$2")
shift 2
blocks=("$@")

flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs=("$kit/lef/asap7_tech_1x_201209.lef")
gds=()
for flavour in L R SL; do
    lefs+=("$kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
    gds+=("$kit/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
lefs+=("$kit/lef/fakeram_256x128.lef")
for block in "${blocks[@]}"; do
    name=$(basename "$(dirname "$block")")
    lefs+=("$(dirname "$block")/abstract/$name.lef")
    gds+=("$(realpath "$block")")
done

"$python" "$flow_home/util/generate_klayout_tech.py" \
    --template "$kit/KLayout/asap7.lyt" --output "$build_dir/klayout.lyt" \
    --lef-files "${lefs[@]}" --reference-dir "$build_dir"

# The SRAM model has no layout in the kit; its cell stays empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$level" \
    -rd in_def="$build_dir/final.def" \
    -rd in_files="${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$build_dir/final.tmp.gds" \
    -rd tech_file="$build_dir/klayout.lyt" \
    -rd layer_map="" \
    -r "$flow_home/util/def2stream.py"
mv "$build_dir/final.tmp.gds" "$build_dir/final.gds"
