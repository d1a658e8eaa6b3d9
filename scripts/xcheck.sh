#!/bin/sh
# ============================================================================
# xcheck.sh : run the reset X check in the simulator
# ============================================================================

# Usage: xcheck.sh [--patch FILE [--expect-fail]] NAME
# SIM_RUN holds the simulator command with its options, the top included.
# The sources of tests/xcheck/files.f follow it on the command line. A run
# passes only on exit 0 with the bench's PASS line and no FAIL line.
set -eu

usage() {
    echo "usage: xcheck.sh [--patch FILE [--expect-fail]] NAME" >&2
    exit 2
}

patch_file=
expect_fail=0
while [ "$#" -gt 1 ]; do
    case $1 in
        --patch)       patch_file=$2; shift 2 ;;
        --expect-fail) expect_fail=1; shift ;;
        *)             usage ;;
    esac
done
[ "$#" -eq 1 ] || usage
name=$1
if [ "$expect_fail" -eq 1 ] && [ -z "$patch_file" ]; then
    usage
fi

root=$(cd "$(dirname "$0")/.." && pwd)
run_dir=$root/build/xcheck/$name
timeout_s=${XCHECK_TIMEOUT:-300}

# ============================================================================
# Simulator
# ============================================================================

if [ -z "${SIM_RUN:-}" ]; then
    echo "xcheck $name: FAIL, SIM_RUN is not set" >&2
    exit 1
fi
sim_command=${SIM_RUN%% *}
if ! command -v "$sim_command" > /dev/null 2>&1; then
    echo "xcheck $name: FAIL, simulator $sim_command not found" >&2
    exit 1
fi

# ============================================================================
# Source tree
# ============================================================================

rm -rf "$run_dir"
mkdir -p "$run_dir"
source_root=$root

if [ -n "$patch_file" ]; then
    case $patch_file in
        /*) ;;
        *)  patch_file=$root/$patch_file ;;
    esac
    source_root=$run_dir/tree
    mkdir -p "$source_root/tb" "$source_root/tests"
    cp -r "$root/rtl" "$source_root/rtl"
    cp -r "$root/tb/models" "$source_root/tb/models"
    cp -r "$root/tests/xcheck" "$source_root/tests/xcheck"
    if ! patch -p1 --batch --forward --quiet -d "$source_root" < "$patch_file"; then
        echo "xcheck $name: FAIL, $patch_file does not apply" >&2
        exit 1
    fi
fi

sources=
while IFS= read -r line; do
    case $line in
        ''|//*) continue ;;
    esac
    if [ ! -f "$source_root/$line" ]; then
        echo "xcheck $name: FAIL, source $line is missing" >&2
        exit 1
    fi
    sources="$sources $source_root/$line"
done < "$root/tests/xcheck/files.f"

# ============================================================================
# Run
# ============================================================================

log=$run_dir/sim.log
start=$(date +%s)
status=0
# shellcheck disable=SC2086
timeout "$timeout_s" $SIM_RUN $sources > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^xcheck:|^ *[0-9]+  |^Row|^---' "$log" || true
grep -E 'XCHECK (PASS|FAIL)' "$log" || true

# ============================================================================
# Verdict
# ============================================================================

pass_lines=$(grep -c '^XCHECK PASS' "$log" || true)
fail_lines=$(grep -c 'XCHECK FAIL' "$log" || true)

if [ "$status" -eq 124 ]; then
    verdict=timeout
elif [ "$status" -eq 0 ] && [ "$pass_lines" -eq 1 ] && [ "$fail_lines" -eq 0 ]; then
    verdict=pass
elif [ "$status" -ne 0 ] && [ "$pass_lines" -eq 0 ] && [ "$fail_lines" -ge 1 ]; then
    verdict=fail
else
    verdict=broken
fi

if [ "$expect_fail" -eq 1 ]; then
    if [ "$verdict" = fail ]; then
        echo "xcheck $name: failed as intended on the patched RTL (${seconds} s, log $log)"
        exit 0
    fi
    echo "xcheck $name: FAIL, the patched RTL gave '$verdict' and not a failed check (exit $status, log $log)"
    exit 1
fi

case $verdict in
    pass)
        echo "xcheck $name: PASS (${seconds} s, log $log)"
        exit 0 ;;
    timeout)
        echo "xcheck $name: FAIL, time-out after ${timeout_s} s (log $log)" ;;
    fail)
        echo "xcheck $name: FAIL (exit $status, log $log)" ;;
    *)
        tail -20 "$log"
        echo "xcheck $name: FAIL, no verdict from the bench (exit $status, log $log)" ;;
esac
exit 1
