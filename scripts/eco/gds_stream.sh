#!/usr/bin/env bash
# usage: gds_stream.sh DEF OUTPUT_GDS WORK_FOLDER
set -euo pipefail

def=$1
output=$2
work=$3
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist"
python=${PYTHON_EXE:-python3}

# stream as the flow's gds step does, with its template, layer map, LEFs and merge script
# The layer map finds its LEFs relative to the DEF, so the DEF must sit in results/ beside
# objects/ like the flow's, and paths are taken real because build/ is a link.
mkdir -p "$work/objects" "$work/results" "$work/logs"
work=$(realpath "$work")
cp "$platform/lef/sg13g2_tech.lef" "$work/objects/klayout_tech.lef"
cp "$def" "$work/results/6_final.def"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$work/objects/klayout.lyt" \
  --lef-files "$work/objects/klayout_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
  $(for macro in $macros; do echo "$sram/lef/$macro.lef"; done) \
  --reference-dir "$work/results" --map-files "$platform/sg13g2.map"

gds_files="$platform/gds/sg13g2_stdcell.gds $(for macro in $macros; do echo -n "$sram/gds/$macro.gds "; done)"
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=pirita_demod -rd in_def="$work/results/6_final.def" -rd in_files="$gds_files" \
  -rd seal_file="" -rd out_file="$work/results/6_final.gds" -rd tech_file="$work/objects/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$work/logs/6_1_merge.log"

# a LEF that was not found shows up as warnings only, with the signal vias missing
if grep -qi "could not find\|can't open\|unable to open\|no such file\|not found" "$work/logs/6_1_merge.log"; then
  echo "ERROR streaming reported a missing file, see $work/logs/6_1_merge.log"
  exit 1
fi
cp "$work/results/6_final.gds" "$output"
