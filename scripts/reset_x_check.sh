#!/bin/bash
# ----------------------------------------------------------------------------
# reset_x_check.sh   Four-state reset check of the control outputs
# ----------------------------------------------------------------------------

# Usage: scripts/reset_x_check.sh --period NS [--rtl DIR] [--seed N] [--work DIR] [NETLIST]
# Without NETLIST the RTL of DIR (default rtl/) runs. Exit 0 only on a pass.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
seed=1
work=$root/build/reset_x_check
netlist=
period=

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)  rtl_dir=$(cd "$2" && pwd) || exit 1; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --work) work=$(realpath -ms "$2"); shift 2 ;;
        -*)     echo "reset_x_check: FAIL unknown option $1"; exit 1 ;;
        *)      netlist=$(realpath -s "$1"); shift ;;
    esac
done

fail() {
    echo "reset_x_check: FAIL $target: $*"
    exit 1
}

target=${netlist:-rtl}
[ -n "$period" ] || fail "no clk period (--period NS)"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mkdir -p "$work"
files=$work/files.f
log=$work/sim.log
options=()

if [ -z "$netlist" ]; then
    target="rtl $rtl_dir"
    ls "$rtl_dir"/*.v "$root"/tb/macros/*.v "$root"/tb/cells/*.v > "$files" 2>/dev/null \
        || fail "no sources"
else
    target="netlist $netlist"
    [ -s "$netlist" ] || fail "no netlist"
    models=$FLOW_HOME/platforms/asap7/verilog/stdcell

    # The kit models are of the _R cells, so _L and _SL cells get wrappers.
    python3 "$root/scripts/cell_map.py" "$netlist" "$work/cell_map.v" \
        "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" > "$work/cell_map.log" \
        || fail "$(tail -1 "$work/cell_map.log")"
    printf '%s\n' "$netlist" "$work/cell_map.v" "$models"/asap7sc7p5t_*_RVT_TT_*.v \
        "$models/empty.v" "$root"/tb/macros/*.v > "$files"
    options+=(-nospecify)
fi
echo "$root/tests/cases/reset_x_tb.sv" >> "$files"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Registers and memory words start at X, which is the simulator's default.
cd "$work"
"$root/tools/sim.sh" -f "$files" --timescale 1ns/1ps --top reset_x_tb --seed "$seed" \
    "+clk_period_ns=$period" "${options[@]}" > "$log" 2>&1
status=$?

result=$(grep -m1 '^RESULT ' "$log")
if [ $status -ne 0 ] || [ "${result#RESULT }" = "$result" ]; then
    grep -E '^(UNKNOWN|NOT READY|APB READ)' "$log" | head -20
    [ -n "$result" ] || tail -5 "$log"
    fail "${result:-no result, simulator exit $status} (log $log)"
fi

case $result in
    "RESULT PASS"*)
        echo "reset_x_check: PASS $target at $period ns: ${result#RESULT PASS }"
        exit 0 ;;
    *)
        grep -E '^(UNKNOWN|NOT READY|APB READ)' "$log" | head -20
        fail "${result#RESULT } (log $log)" ;;
esac
