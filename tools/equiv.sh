#!/usr/bin/env bash
# ============================================================================
# equiv.sh   Equivalence of a netlist with the RTL by eqcheck
# ============================================================================
#
# tools/equiv.sh TOP FILE_LIST NETLIST STAGES OUT_FOLDER [CONSTANTS [LEFT_OUT]]
set -euo pipefail

if [ $# -lt 5 ] || [ $# -gt 7 ]; then
    echo "usage: tools/equiv.sh TOP FILE_LIST NETLIST STAGES OUT_FOLDER [CONSTANTS [LEFT_OUT]]" >&2
    exit 2
fi
top=$1
file_list=$2
netlist=$3
stages=$4
out=$5

# Inputs held on both sides (name=0 name=1) and outputs left out of both
read -r -a constants <<< "${6:-}"
read -r -a left_out <<< "${7:-}"

constant_list=""
for constant in "${constants[@]}"; do
    if [[ ! $constant =~ ^([A-Za-z_][A-Za-z0-9_]*)=([01])$ ]]; then
        echo "equiv: constant '$constant' is not name=0 or name=1" >&2
        exit 2
    fi
    constant_list+="${BASH_REMATCH[1]}: ${BASH_REMATCH[2]}, "
done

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

# ============================================================================
# Reference
# ============================================================================

lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
remove_args=()
for port in "${left_out[@]}"; do remove_args+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" -o "$out/in/ref.v" \
    --findings "$out/in/findings.txt" "${sources[@]}" > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; echo "equiv: FAIL no reference was written"; exit 1; }

# ============================================================================
# Netlist
# ============================================================================

# The outputs left out become wires of the copy, so whatever drove them
# stays in place and is read by nothing.
cp "$netlist" "$out/in/netlist.v"
if [ ${#left_out[@]} -gt 0 ]; then
    COPY="$out/in/netlist.v" TOP="$top" LEFT_OUT="${left_out[*]}" tclsh <<'TCL'
set path  $::env(COPY)
set top   $::env(TOP)
set ports $::env(LEFT_OUT)
set channel [open $path]
set text [read $channel]
close $channel

set header [format {module %s\s*\(([^;]*)\);} $top]
if {![regexp -indices $header $text -> list]} { error "equiv: no header of module $top in $path" }
set names [lmap name [split [string range $text {*}$list] ,] { string trim $name }]
foreach port $ports {
    if {$port ni $names} { error "equiv: $port is no port of $top in $path" }
    set pattern [format {\n(\s*)output(\s+\[[^]]*\])?\s+%s\s*;} $port]
    if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
        error "equiv: $port is not declared once as an output in $path"
    }
}
set kept [lmap name $names { if {$name in $ports} continue; set name }]
regexp -indices $header $text -> list
set text [string replace $text {*}$list [join $kept ",\n    "]]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
TCL
fi
cp -r "$stages" "$out/in/stages"

# ============================================================================
# Job
# ============================================================================

lib_list=$(printf "'%s', " "${libs[@]}")
{
    cat <<YAML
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
    if [ -n "$constant_list" ]; then
        echo "constants: {${constant_list%, }}"
    fi
} > "$out/job.yaml"

# ============================================================================
# Run
# ============================================================================

# Only exit 0 is a proof. control_rule is off because clk_cfg is a gated
# copy of clk, and the crossings between them are timed, not proved here.
cd "$out"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
    grep -h "Verdict" eqcheck.log
    echo "equiv: PASS in $seconds s"
    exit 0
fi

grep -v "search is at work" eqcheck.log | tail -20
case $status in
    1) echo "equiv: FAIL not equivalent, after $seconds s" ;;
    2) echo "equiv: FAIL no answer, which is no proof, after $seconds s" ;;
    *) echo "equiv: FAIL eqcheck ended with $status, which is no proof" ;;
esac

# The points that the hints left open or found apart are reference cells
# such as _18217_[0]@1. They are named here by the register they drive.
if [ -f report.json ]; then
    POINTS=$(jq -r '.hints // ""' report.json | grep -o '_[0-9]*_\[[0-9]*\]' | awk '!seen[$0]++' | tr '\n' ' ') \
    tclsh <<'TCL'
set channel [open in/ref.v]
set text [read $channel]
close $channel
set names {}
foreach point $::env(POINTS) {
    regexp {^(_[0-9]+_)\[([0-9]+)\]$} $point -> cell bit
    set pattern [format {\) %s \((?:[^;]*?)\.Q\(\\?([^ )]+) ?\)} $cell]
    if {[regexp $pattern $text -> register]} {
        lappend names "$register\[$bit\]"
    } else {
        lappend names $point
    }
}
if {[llength $names]} { puts "equiv: open points: [join $names {, }]" }
TCL
fi
exit 1
