#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh : DEF to GDS with the platform's KLayout technology
# ============================================================================
#
# usage: stream_gds.sh DESIGN DEF GDS --lef FILE... --gds FILE...

set -euo pipefail

design=$1
def=$2
gds=$3
shift 3

lefs=()
cells=()
list=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --lef) list=lef ;;
        --gds) list=gds ;;
        *)
            case $list in
                lef) lefs+=("$1") ;;
                gds) cells+=("$1") ;;
                *)   echo "$0: $1 is neither under --lef nor under --gds" >&2; exit 2 ;;
            esac
            ;;
    esac
    shift
done

platform=$FLOW_HOME/platforms/asap7
def_dir=$(dirname "$def")
tech=$def_dir/$design.lyt

# KLayout reads the technology's LEF paths relative to the DEF's folder.
# A path that misses leaves every via out of the GDS with only a warning,
# so the technology is written beside the DEF and its LEFs are checked.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$tech" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" "${lefs[@]}" \
    --reference-dir "$def_dir"
for lef in $(sed -n 's:.*<lef-files>\(.*\)</lef-files>.*:\1:p' "$tech" | sed 's:</lef-files><lef-files>:\n:g'); do
    if [[ ! -f $def_dir/$lef ]]; then
        echo "$0: $def_dir/$lef does not exist" >&2
        exit 1
    fi
done

# The SRAMs have no layout in the kit and stay empty cells
log=$def_dir/$design.stream.log
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="${cells[*]}" \
    -rd seal_file="" \
    -rd out_file="$gds" \
    -rd tech_file="$tech" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"

if grep -q '^\[ERROR\]\|Warning.*not found\|Could not find' "$log"; then
    echo "$0: streaming $design reported errors, see $log" >&2
    exit 1
fi
