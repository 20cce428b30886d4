#!/usr/bin/env bash
# ============================================================================
# prove.sh   One mutant of the transform array against the original
# ============================================================================
#
# tests/mutants/prove.sh --name N --source FILE --line L --old TEXT --new TEXT
#     --apart "SIGNAL.." --rtl LIST --out FOLDER --task TASK --timeout SECONDS
#     [--bind FILE] [--free "NET.."] [--expect pass|fail] [--point NAME]
set -euo pipefail

here=$(dirname "$0")
bind_file=""
free_nets=""
expect=pass
point=""
while [ $# -gt 0 ]; do
    case $1 in
        --name)    name=$2 ;;
        --source)  source_file=$2 ;;
        --line)    line=$2 ;;
        --old)     old=$2 ;;
        --new)     new=$2 ;;
        --apart)   apart=$2 ;;
        --rtl)     rtl_list=$2 ;;
        --out)     out_root=$2 ;;
        --task)    task=$2 ;;
        --timeout) limit=$2 ;;
        --bind)    bind_file=$2 ;;
        --free)    free_nets=$2 ;;
        --expect)  expect=$2 ;;
        --point)   point=$2 ;;
        *) echo "prove.sh: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done
for required in name source_file line old new apart rtl_list out_root task limit; do
    if [ -z "${!required:-}" ]; then
        echo "prove.sh: the option for $required is missing" >&2
        exit 2
    fi
done

out=$out_root/$name
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Mutant and miter
# ============================================================================

bash "$here/make_mutant.sh" "$source_file" "$line" "$old" "$new" "$out/rtl"
awk -v from="$source_file" -v to="$out/rtl/$(basename "$source_file")" \
    '$0 == from { print to; next } { print }' "$rtl_list" > "$out/gate.f"
if cmp -s "$rtl_list" "$out/gate.f"; then
    echo "prove.sh: $source_file is not in $rtl_list" >&2
    exit 1
fi
printf '%s\n' $apart > "$out/apart.txt"

options=()
[ -n "$bind_file" ] && options+=(--bind "$bind_file")
[ -n "$free_nets" ] && options+=(--free "$free_nets")
bash "$here/build_miter.sh" "${options[@]}" "$out" transform_array "$rtl_list" "$out/gate.f" "$out/apart.txt"

# ============================================================================
# Proof
# ============================================================================

cp "$here/proof.sby" "$here/proof_top.sv" "$out/"
start=$(date +%s)
status=0
(cd "$out" && timeout "$limit" sby -f proof.sby "$task" > proof.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'DONE ([A-Z]*' "$out/proof.log" | tail -n 1 | cut -d'(' -f2 || true)
[ "$status" -eq 124 ] && verdict=TIMEOUT
echo "prove.sh: mutant $name, $task: ${verdict:-NONE} after $seconds s (exit $status)"
{ grep -h "failed assertion" "$out/proof.log" || true; } \
    | sed 's/.*failed assertion /prove.sh:   failed /; s/ at *\(step [0-9]*\)/, \1/; s/ at *$//' \
    | sort -u | head -n 8

# A pass needs the proof to end in PASS. A fault needs a counterexample
# that shows the expected point, and not a crash or a time-out.
if [ "$expect" = pass ]; then
    test "$status" -eq 0 && test "$verdict" = PASS
else
    test "$verdict" = FAIL && grep -q "failed assertion .*$point\." "$out/proof.log"
fi
