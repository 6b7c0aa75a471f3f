#!/bin/bash
# ----------------------------------------------------------------------------
# clock_report.sh   Clock insertion delay and skew at both corners
# ----------------------------------------------------------------------------

# Usage: scripts/clock_report.sh DESIGN.def|DESIGN.odb [SPEF] [--work DIR]
# CLOCK_SDC and CLOCK_NAME pass through to the Tcl script. Exit 0 only when
# both corners pass.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/clock_report
design=
spef=

while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$(realpath -ms "$2"); shift 2 ;;
        *)      if [ -z "$design" ]; then design=$(realpath -s "$1"); else spef=$(realpath -s "$1"); fi
                shift ;;
    esac
done

if [ -z "$design" ] || [ ! -s "$design" ]; then
    echo "clock_report: FAIL no design ${design:-given}"
    exit 1
fi
mkdir -p "$work"

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------

failed=0
summary=()
for corner in slow fast; do
    log=$work/$corner.log
    CLOCK_DESIGN=$design CLOCK_CORNER=$corner CLOCK_SPEF=$spef \
        "$root/tools/layout.sh" "$root/scripts/clock_report.tcl" > "$log" 2>&1
    status=$?

    grep -E '^(corner|parasitics|sinks|insertion|skew|latest|earliest|MISS|RESULT) ' "$log"

    # A session that stopped early leaves sections out, which is a failure.
    for section in corner sinks insertion skew RESULT; do
        if ! grep -q "^$section " "$log"; then
            echo "MISS $corner: section '$section' is missing (log $log)"
            status=1
        fi
    done
    if [ $status -ne 0 ] || ! grep -q "^RESULT PASS $corner" "$log"; then
        grep -m3 -iE '^\[?error' "$log"
        failed=1
        summary+=("$corner FAIL")
    else
        summary+=("$corner $(awk '/^insertion/ {i=$3} /^skew/ {s=$2} END {printf "insertion %s skew %s ps", i, s}' "$log")")
    fi
    echo
done

if [ $failed -ne 0 ]; then
    echo "clock_report: FAIL $design: ${summary[0]}, ${summary[1]}"
    exit 1
fi
echo "clock_report: PASS $design: ${summary[0]}, ${summary[1]}"
