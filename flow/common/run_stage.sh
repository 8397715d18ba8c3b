#!/usr/bin/env bash
# ============================================================================
# run_stage.sh : run a flow stage when its inputs change
# ============================================================================
#
# usage: run_stage.sh NAME BUILD_DIR --in FILE... --out FILE... -- COMMAND...
#
# The stage is skipped when the hash of its input files' content and of the
# command equals the one stored by its last successful run, and every output
# still exists. Dates are never compared.

set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: $0 NAME BUILD_DIR --in FILE... --out FILE... -- COMMAND..." >&2
    exit 2
fi

name=$1
build_dir=$2
shift 2

inputs=()
outputs=()
list=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --in)  list=in ;;
        --out) list=out ;;
        --)    shift; break ;;
        *)
            case $list in
                in)  inputs+=("$1") ;;
                out) outputs+=("$1") ;;
                *)   echo "$0: $1 is neither under --in nor under --out" >&2; exit 2 ;;
            esac
            ;;
    esac
    shift
done
command=("$@")

if [[ ${#command[@]} -eq 0 ]]; then
    echo "$0: $name has no command" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Hash of inputs and command
# ----------------------------------------------------------------------------
for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then
        echo "$0: $name needs $file, which does not exist" >&2
        exit 1
    fi
done

# The speed grade's period, which the functional constraints read from the
# environment, counts as part of the command. Folder names under build/ are left out, so that a build folder can be
# renamed or copied without running its stages again.
hash=$(
    {
        printf '%s\0' "${command[@]}"
        printf 'EDH_PERIOD_PS=%s\0' "${EDH_PERIOD_PS-unset}"
        for file in "${inputs[@]}"; do
            printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
        done
    } | sed -E 's#build/[A-Za-z0-9_.-]+#build/FOLDER#g' | sha256sum | cut -d' ' -f1
)

stamp_dir=$build_dir/stamps
log_dir=$build_dir/logs
mkdir -p "$stamp_dir" "$log_dir"
stamp=$stamp_dir/$name.sha256

outputs_present=1
for file in "${outputs[@]}"; do
    [[ -e $file ]] || outputs_present=0
done

if [[ -f $stamp && $(cat "$stamp") == "$hash" && $outputs_present -eq 1 ]]; then
    echo "[$name] inputs unchanged, skipped"
    exit 0
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The stamp goes first, so that a stage that fails halfway runs again.
rm -f "$stamp"
log=$log_dir/$name.log
echo "[$name] running, log in $log"
start=$(date +%s)
set +e
"${command[@]}" > "$log" 2>&1
status=$?
set -e
elapsed=$(( $(date +%s) - start ))
echo "$elapsed" > "$log_dir/$name.seconds"

if [[ $status -ne 0 ]]; then
    tail -n 30 "$log" >&2
    echo "[$name] failed with status $status after ${elapsed} s" >&2
    exit $status
fi

for file in "${outputs[@]}"; do
    if [[ ! -e $file ]]; then
        echo "[$name] finished without writing $file" >&2
        exit 1
    fi
done

echo "$hash" > "$stamp"
echo "[$name] done in ${elapsed} s"
