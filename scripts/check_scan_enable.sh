#!/usr/bin/env bash
# ===========================================================================
# check_scan_enable.sh : the scan enable's constant in each sign-off mode
# ===========================================================================
# Usage: scripts/check_scan_enable.sh [MODE=SDC:EXPECT ...]
# With no argument, the four sign-off modes with their own constraints:
# func, bist and capture hold SCE at 0, shift at 1. The modes run side by
# side, each in its own OpenROAD session on the database STAGE (6_final).
# Logs go to build/scan_enable/. Any mode that fails, or a session that
# does not end with its verdict line, fails the check.

set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/scan_enable
mkdir -p "$out"
command -v openroad > /dev/null || { echo "check_scan_enable: FAIL, openroad not found"; exit 1; }

if [ $# -eq 0 ]; then
    set -- func=constraints/func.sdc:0 bist=constraints/bist.sdc:0 \
           capture=constraints/capture.sdc:0 shift=constraints/shift.sdc:1
fi

pids=()
modes=()
for item in "$@"; do
    mode=${item%%=*}
    rest=${item#*=}
    sdc=${rest%:*}
    expect=${rest##*:}
    [ -f "$sdc" ] || { echo "check_scan_enable: FAIL, $sdc not found"; exit 1; }
    MODE=$mode SDC=$(realpath "$sdc") EXPECT=$expect FLOW_BUILD=${FLOW_BUILD:-$PWD/build/flow/ctcdec} \
        timeout 1200 openroad -no_init -exit -threads 2 scripts/check_scan_enable.tcl \
        > "$out/$mode.log" 2>&1 &
    pids+=($!)
    modes+=("$mode")
done

failed=0
for i in "${!pids[@]}"; do
    wait "${pids[$i]}"
    status=$?
    mode=${modes[$i]}
    verdict=$(grep -E "^check_scan_enable $mode: " "$out/$mode.log" | tail -1)
    if [ $status -ne 0 ] || [[ "$verdict" != *": pass"* ]]; then
        echo "${verdict:-check_scan_enable $mode: FAIL, no verdict (exit $status), log $out/$mode.log}"
        failed=1
    else
        echo "$verdict"
    fi
done
exit $failed
