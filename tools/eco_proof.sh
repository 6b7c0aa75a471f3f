#!/bin/bash
# ----------------------------------------------------------------------------
# eco_proof.sh   Proof of the ECO edits against the resynthesized netlist
# ----------------------------------------------------------------------------
# eco_proof.sh DIR GOLDEN.v CANDIDATE.v THREADS LIB...
# Registers pair by name and are compared one to one, unused spare flops
# leave the candidate, the scan outputs leave both sides and scan_en is held
# at 0. Exit 0 only on the checker's pass;
# DIR/report.json names what differs. The checker refuses paths through a
# link and inputs in its own folder, so it runs in DIR with them in DIR/in.
set -euo pipefail
dir=$1; golden=$2; candidate=$3; threads=$4; shift 4
rm -rf "$dir" && mkdir -p "$dir/in"
strip_scan() {
    perl -0777 -pe 's{^(module\s+\S+?\s*\()([^;]*?)\);}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . ");"}me;' \
        -e 's{^(\s*)output\s+(\[[0-9:]+\]\s*)?scan_out;}{$1wire $2scan_out;}m' "$1"
}
strip_scan "$golden" > "$dir/in/golden.v"
python3 "$(dirname "$0")/../scripts/spare_strip.py" "$candidate" "$dir/in/spared.v"
strip_scan "$dir/in/spared.v" > "$dir/in/candidate.v"
rm "$dir/in/spared.v"
if grep -q 'output.*scan_out' "$dir/in/golden.v" "$dir/in/candidate.v"; then
    echo "eco_proof: scan_out is still an output"; exit 1
fi
top=$(grep -m1 -oP '^module\s+\K[A-Za-z_0-9]+' "$dir/in/golden.v")
libs=$(printf "'%s', " "$@" | sed 's/, $//')
cat > "$dir/job.yaml" <<EOT
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
registers: paired
polarity: either
controls: plain
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: 1800
max_reported_differences: 5000
report_json: report.json
log_file: eqcheck.log
EOT
cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log | cut -c1-240
exit $status
