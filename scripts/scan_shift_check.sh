#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift_check.sh   Scan shift simulation through every chain
# ----------------------------------------------------------------------------

# Usage: scripts/scan_shift_check.sh NETLIST CHAINS [--seed N] [--work DIR]
# CHAINS is the chain file of the layout. Exit 0 only when every chain passes.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
seed=1
work=$root/build/scan_shift_check
netlist=
chains=

while [ $# -gt 0 ]; do
    case $1 in
        --seed) seed=$2; shift 2 ;;
        --work) work=$(realpath -ms "$2"); shift 2 ;;
        -*)     echo "scan_shift_check: FAIL unknown option $1"; exit 1 ;;
        *)      if [ -z "$netlist" ]; then netlist=$(realpath -s "$1"); else chains=$(realpath -s "$1"); fi
                shift ;;
    esac
done

fail() {
    echo "scan_shift_check: FAIL $netlist: $*"
    exit 1
}

[ -n "$netlist" ] && [ -s "$netlist" ] || fail "no netlist"
[ -n "$chains" ] && [ -s "$chains" ] || fail "no chain file"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# A chain line reads: chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT. The flops
# that follow it are counted too, and the two counts must agree.
awk '
    /^chain / { index_ = $2; length_[index_] = $4; count[index_] = 0; chains++; next }
    /^#/ || NF == 0 { next }
    { count[index_]++ }
    END {
        if (chains != 16) { print "chain count " chains ", not 16" > "/dev/stderr"; exit 1 }
        for (i = 0; i < chains; i++) {
            if (!(i in length_) || length_[i] != count[i] || count[i] < 1) {
                print "chain " i " lists " count[i] " flops for a length of " length_[i] > "/dev/stderr"; exit 1
            }
        }
        printf "localparam int CHAIN_COUNT = %d;\n", chains
        printf "localparam int CHAIN_LENGTH [CHAIN_COUNT] = %c{", 39
        for (i = 0; i < chains; i++) printf "%s%d", (i ? ", " : ""), length_[i]
        printf "};\n"
    }' "$chains" > "$work/scan_chains.svh" 2> "$work/chains.err" \
    || fail "$(cat "$work/chains.err")"

# Every flop of the chain file must be a scan flop of the netlist.
missing=$(python3 - "$netlist" "$chains" <<'PYTHON'
import re, sys
netlist, chains = sys.argv[1:3]
flops = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", open(netlist).read(), re.M))
names = [line.strip() for line in open(chains) if line.strip() and not line.startswith(("chain ", "#"))]
absent = [name for name in names if name not in flops]
print(len(absent), " ".join(absent[:3]))
PYTHON
)
[ "${missing%% *}" = "0" ] || fail "flops of the chain file not in the netlist: $missing"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The kit models are of the _R cells, so _L and _SL cells get wrappers.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
python3 "$root/scripts/cell_map.py" "$netlist" "$work/cell_map.v" \
    "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" > "$work/cell_map.log" \
    || fail "$(tail -1 "$work/cell_map.log")"
printf '%s\n' "$netlist" "$work/cell_map.v" "$models"/asap7sc7p5t_*_RVT_TT_*.v \
    "$models/empty.v" "$root"/tb/macros/*.v "$root/tests/cases/scan_shift_tb.sv" > "$work/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$work/sim.log
cd "$work"
"$root/tools/sim.sh" -f files.f --timescale 1ns/1ps --top scan_shift_tb --seed "$seed" \
    -nospecify +incdir+"$work" > "$log" 2>&1
status=$?

grep -E '^(CHAIN|UNKNOWN|MISMATCH) ' "$log" | grep -v ' PASS$' | head -40
result=$(grep -m1 '^RESULT ' "$log")
if [ $status -ne 0 ] || [ "${result#RESULT PASS}" = "$result" ]; then
    [ -n "$result" ] || tail -5 "$log"
    fail "${result:-no result, simulator exit $status} (log $log)"
fi
echo "scan_shift_check: PASS $netlist: ${result#RESULT PASS }"
