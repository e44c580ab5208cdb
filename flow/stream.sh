#!/usr/bin/env bash
# ===========================================================================
# stream.sh : stage database to the finished chip GDS
# ===========================================================================
# Usage: flow/stream.sh DATABASE GDS
# The DEF, the run-time layer technology, the merged and seal ring GDS and
# the logs are written next to GDS.

set -u -o pipefail

fail() {
    echo "stream: FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: flow/stream.sh DATABASE GDS"
database=$(realpath -ms -- "$1")
gds=$(realpath -ms -- "$2")
flow_dir=$(realpath -- "$(dirname "$0")")
work=$(dirname "$gds")
stem=${gds%.gds}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in openroad klayout python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$database" ] || fail "missing database $database"

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
kit_klayout=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
sram_kinds="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist"

lef_files="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
           $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef"
gds_files="$platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds
           $platform/gds/bondpad_70x70.gds"
for kind in $sram_kinds; do
    lef_files="$lef_files $sram/lef/$kind.lef"
    gds_files="$gds_files $sram/gds/$kind.gds"
done
for file in $lef_files $gds_files $platform/sg13g2.lyt $platform/sg13g2.map \
            $FLOW_HOME/util/def2stream.py $FLOW_HOME/util/generate_klayout_tech.py \
            $kit_klayout/tech/scripts/sealring.py $flow_dir/gds.tcl $flow_dir/finish.py; do
    [ -f "$file" ] || fail "missing $file"
done

# The SRAM views hold empty bit-cell frames on purpose. The platform
# lists them, and the merge fails on any other empty cell.
GDS_ALLOW_EMPTY=$(sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' "$platform/config.mk")
[ -n "$GDS_ALLOW_EMPTY" ] || fail "GDS_ALLOW_EMPTY not found in $platform/config.mk"
export GDS_ALLOW_EMPTY

mkdir -p "$work" || fail "cannot create $work"
rm -f "$gds"

# step NAME LOG COMMAND...: runs a step, keeps its log, stops on failure
step() {
    local name=$1 log=$2 start
    shift 2
    start=$(date +%s)
    if ! "$@" > "$log" 2>&1; then
        tail -20 "$log"
        fail "$name failed, log in $log"
    fi
    echo "stream: $name done in $(( $(date +%s) - start )) s"
}

# ---------------------------------------------------------------------------
# Final DEF
# ---------------------------------------------------------------------------

step def "$stem.def.log" \
    env DATABASE="$database" DEF="$stem.def" \
    openroad -no_init -exit -threads 1 "$flow_dir/gds.tcl"

# ---------------------------------------------------------------------------
# Layer technology and merge
# ---------------------------------------------------------------------------

# KLayout resolves the LEF paths of a .lyt from the folder of the DEF and
# only warns when a file is not found, so the paths are made relative to
# that folder here.
step technology "$work/klayout.lyt.log" \
    python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
        --template "$platform/sg13g2.lyt" --output "$work/klayout.lyt" \
        --lef-files $lef_files --reference-dir "$(dirname "$stem.def")" \
        --map-files "$platform/sg13g2.map"

# KLayout also reads every LEF in the DEF's folder when the technology
# asks for it, and the build folder may hold the chip's own abstract.
sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' \
    "$work/klayout.lyt"
grep -q '<read-lef-with-def>false' "$work/klayout.lyt" || fail "cannot switch off LEF reading with the DEF"

step merge "${stem}_merged.log" \
    klayout -zz -rd design_name=ctcdec -rd in_def="$stem.def" \
        -rd in_files="$(echo $gds_files)" -rd seal_file= -rd layer_map= \
        -rd out_file="${stem}_merged.gds" -rd tech_file="$work/klayout.lyt" \
        -r "$FLOW_HOME/util/def2stream.py"
if grep -E "^\[ERROR\]|Macro not found in LEF file|Invalid via name" "${stem}_merged.log"; then
    fail "merge reported errors, log in ${stem}_merged.log"
fi

# ---------------------------------------------------------------------------
# Seal ring, pins and fill
# ---------------------------------------------------------------------------

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$kit_klayout

# The seal ring is drawn for the die area of the DEF.
read -r die_left die_bottom die_width die_height <<< "$(awk '
    /^UNITS DISTANCE MICRONS/ { units = $4 }
    /^DIEAREA/ {
        if (units) printf "%.3f %.3f %.3f %.3f", $3 / units, $4 / units, ($7 - $3) / units, ($8 - $4) / units
        exit
    }' "$stem.def")"
[ -n "${die_height:-}" ] || fail "no DIEAREA or UNITS in $stem.def"

step seal "${stem}_seal.log" \
    klayout -n sg13g2 -zz -rd width="$die_width" -rd height="$die_height" \
        -rd offset_x="$die_left" -rd offset_y="$die_bottom" \
        -rd output="${stem}_seal.gds" -r "$kit_klayout/tech/scripts/sealring.py"
[ -f "${stem}_seal.gds" ] || fail "sealring.py wrote no ${stem}_seal.gds"

step finish "${stem}_finish.log" \
    klayout -n sg13g2 -zz -rd merged="${stem}_merged.gds" -rd seal="${stem}_seal.gds" \
        -rd output="$gds" -rd threads="${NUM_CORES:-4}" -r "$flow_dir/finish.py"
grep -E "^finish:" "${stem}_finish.log"
[ -f "$gds" ] || fail "finish.py wrote no $gds"
echo "stream: wrote $gds"
