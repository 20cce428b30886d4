#!/usr/bin/env bash
# ============================================================================
# make_mutant.sh   Copy of one RTL file with one line changed
# ============================================================================
#
# tests/mutants/make_mutant.sh SOURCE LINE OLD NEW OUT_FOLDER
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: tests/mutants/make_mutant.sh SOURCE LINE OLD NEW OUT_FOLDER" >&2
    exit 2
fi
source_file=$1
line=$2
old=$3
new=$4
out=$5

mkdir -p "$out"
target=$out/$(basename "$source_file")

# The text is matched as written, so that an edit of the RTL that moves or
# changes the line stops the proof instead of proving another mutant.
OLD=$old NEW=$new awk -v line="$line" '
    NR == line {
        at = index($0, ENVIRON["OLD"])
        if (at == 0) {
            print "make_mutant: line " line " of " FILENAME " does not hold: " ENVIRON["OLD"] > "/dev/stderr"
            exit 1
        }
        $0 = substr($0, 1, at - 1) ENVIRON["NEW"] substr($0, at + length(ENVIRON["OLD"]))
    }
    { print }' "$source_file" > "$target"

changed=$(diff "$source_file" "$target" | grep -c '^[<>]' || true)
if [ "$changed" -ne 2 ]; then
    echo "make_mutant: $target differs from $source_file in more than line $line" >&2
    exit 1
fi
echo "make_mutant: $target:$line: $(sed -n "${line}p" "$target" | sed 's/^ *//')"
