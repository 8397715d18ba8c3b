#!/usr/bin/env bash
# ============================================================================
# collect.sh : one level's hand-off files and manifest
# ============================================================================
#
# usage: collect.sh LEVEL REVISION DATABASE_DIR VIEW_DIR OUT_DIR

set -euo pipefail

if [[ $# -ne 5 ]]; then
    echo "usage: $0 LEVEL REVISION DATABASE_DIR VIEW_DIR OUT_DIR" >&2
    exit 2
fi

level=$1
revision=$2
database=$3
views=$4
out=$5

rm -rf "$out"
mkdir -p "$out"
manifest=$out/manifest.txt

# ----------------------------------------------------------------------------
# Files and their origin
# ----------------------------------------------------------------------------
entries=()
add() {
    local source=$1 name=$2 origin=$3
    cp "$source" "$out/$name"
    entries+=("$name|$origin")
}

# Files copied from the database folder name the flow stage that wrote them,
# where that folder holds the stage's stamp
written_by() {
    if [[ -f $database/stamps/$1.sha256 ]]; then
        echo ", written by stage $1 ($database/logs/$1.log)"
    fi
}

add "$database/6_final.gds" "$level.gds" \
    "copy of $database/6_final.gds$(written_by gds)"
case $level in
    edh_lane) script=flow/abstract/lane_views.tcl ;;
    *)        script=flow/abstract/top_views.tcl ;;
esac
add "$views/$level.lef" "$level.lef" \
    "write_abstract_lef on $database/6_final.odb ($script)"
for corner in ss ff tt; do
    add "$views/${level}_$corner.lib" "${level}_$corner.lib" \
        "write_timing_model at $corner alone on $database/6_final.odb and 6_final.spef ($script)"
done
add "$database/6_final.v" "$level.v" \
    "copy of $database/6_final.v$(written_by final)"

# The kit has one set of extraction rules, so every corner gets the same
# extraction.
for corner in ss ff tt; do
    add "$database/6_final.spef" "${level}_$corner.spef" \
        "copy of $database/6_final.spef$(written_by final); the platform's rcx_patterns.rules are one set for every corner"
done
# Every other file serves both grades. The SDC is written for each.
for grade in 850:1176 1000:1000; do
    megahertz=${grade%%:*}
    period=${grade#*:}
    for mode in func shift; do
        add "$views/${level}_$megahertz.$mode.sdc" "${level}_$megahertz.$mode.sdc" \
            "write_sdc of constraints/$level.$mode.sdc with EDH_PERIOD_PS=$period ($megahertz MHz grade) on $database/6_final.odb (flow/handoff/mode_sdc.tcl)"
    done
done

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
{
    echo "# Hand-off views of $level, revision $revision"
    echo "# Written by flow/handoff/collect.sh at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"
    echo "# Database $database/6_final.odb, sha256 $(sha256sum < "$database/6_final.odb" | cut -d' ' -f1)"
    echo "# One layout, closed at 1.000 ns, for both grades: ${level}_850.*.sdc for 850 MHz, ${level}_1000.*.sdc for 1 GHz"
    echo "# sha256, file, origin"
    for entry in "${entries[@]}"; do
        name=${entry%%|*}
        origin=${entry#*|}
        printf '%s  %-24s  %s\n' "$(sha256sum < "$out/$name" | cut -d' ' -f1)" "$name" "$origin"
    done
} > "$manifest"

echo "collect: $level $revision, ${#entries[@]} files in $out"
