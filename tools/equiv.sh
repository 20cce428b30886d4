#!/usr/bin/env bash
# ============================================================================
# equiv.sh   Equivalence of a netlist with the RTL by eqcheck
# ============================================================================
#
# tools/equiv.sh TOP FILE_LIST NETLIST STAGES OUT_FOLDER
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: tools/equiv.sh TOP FILE_LIST NETLIST STAGES OUT_FOLDER" >&2
    exit 2
fi
top=$1
file_list=$2
netlist=$3
stages=$4
out=$5

# Slow-corner cells and the macros, as in synthesis
mapfile -t libs < <(tclsh <<'TCL'
source build/kit/kit.tcl
foreach lib [concat $::kit(lib,ss) $::kit(lib,macros)] { puts [file normalize $lib] }
TCL
)
mapfile -t sources < "$file_list"

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
rm -rf "$out"
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)

lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" -o "$out/in/ref.v" --findings "$out/in/findings.txt" \
    "${sources[@]}" > "$out/ref.log" 2>&1
cp "$netlist" "$out/in/netlist.v"
cp -r "$stages" "$out/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
control_rule: off
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: 'report.json'
YAML

# Only exit 0 is a proof. control_rule is off because clk_cfg is a gated
# copy of clk, and the crossings between them are timed, not proved here.
cd "$out"
if eqcheck --config job.yaml > eqcheck.log 2>&1; then
    grep -h "Verdict" eqcheck.log
else
    status=$?
    tail -20 eqcheck.log
    echo "equiv: eqcheck ended with $status, which is no proof" >&2
    exit 1
fi
