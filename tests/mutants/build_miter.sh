#!/usr/bin/env bash
# ============================================================================
# build_miter.sh   Merged miter of a module and its mutant
# ============================================================================
#
# tests/mutants/build_miter.sh [--bind FILE] [--free "NET.."] OUT_FOLDER TOP GOLD_LIST GATE_LIST APART_LIST
set -euo pipefail

usage="usage: tests/mutants/build_miter.sh [--bind FILE] [--free \"NET..\"] OUT_FOLDER TOP GOLD_LIST GATE_LIST APART_LIST"
bind_file=""
free_nets=""
while [ $# -gt 0 ]; do
    case $1 in
        --bind) bind_file=$2; shift 2 ;;
        --free) free_nets=$2; shift 2 ;;
        *) break ;;
    esac
done
if [ $# -ne 5 ]; then
    echo "$usage" >&2
    exit 2
fi
out=$1
top=$2
gold_list=$3
gate_list=$4
apart_list=$5
here=$(dirname "$0")

mkdir -p "$out"

# ============================================================================
# Each design on its own
# ============================================================================

# The clock gate's latch becomes an enable on every flip-flop behind it,
# which is what the cell does when its enable settles within the cycle.
# Constant x gives 0, alike in both designs. The RTL's own assertions are
# dropped, because they are no part of the comparison.
for side in gold gate; do
    list=$gold_list
    [ "$side" = gate ] && list=$gate_list
    mapfile -t sources < "$list"
    yosys -q -l "$out/$side.log" -p "
        read_slang ${sources[*]} $bind_file --top $top
        hierarchy -top $top
        proc
        chformal -remove
        flatten
        memory -nomap -nordff
        memory_map
        opt_expr -mux_undef a:src=*ICGx1_ASAP7_75t_R.sv*
        opt_clean
        formalff -declockgate
        opt_clean
        select -assert-none t:\$dlatch
        select -assert-none t:\$*ff* %x:+[CLK] t:\$*ff* %d w:clk %d
        setundef -zero
        rename $top $side
        write_rtlil $out/$side.il"
done

# ============================================================================
# Shared points
# ============================================================================

# Signals of the same name are matched, but for those on the apart list,
# which the mutation changes by design. Each match is compared, and the
# mutant then reads the original's value there, so that merging folds the
# logic that both designs share. Flip-flops folded into one power up alike,
# as the power-up step assumes of the pairs left apart.
yosys -q -l "$out/equiv.log" -p "
    read_rtlil $out/gold.il
    read_rtlil $out/gate.il
    equiv_make -blacklist $apart_list gold gate equiv
    hierarchy -top equiv
    write_rtlil $out/equiv.il"

python3 "$here/miter.py" compare "$out/equiv.il" "$out/compared.il"

# Enables are not folded into the flip-flops, because that leaves x on the
# hold paths, which the AIG model refuses. Both copies of a wire keep its
# hierarchical name, which a counterexample trace cannot tell apart, so
# that attribute goes.
yosys -q -l "$out/merge.log" -p "
    read_rtlil $out/compared.il
    setattr -unset hdlname
    equiv_remove -gold
    opt_merge
    opt -keepdc -nodffe -nosdff
    opt_clean
    select -assert-none t:\$equiv
    write_rtlil $out/merged.il"

# Shared nets on the free list take any value in each cycle, the same in
# both designs, which can only add behaviours.
if [ -n "$free_nets" ]; then
    cut=""
    for net in $free_nets; do cut="$cut w:$net"; done
    yosys -q -l "$out/free.log" -p "
        read_rtlil $out/merged.il
        select -assert-count $(echo $free_nets | wc -w) $cut
        cutpoint $cut
        opt_clean
        write_rtlil $out/merged.il"
fi

python3 "$here/miter.py" power-up "$out/merged.il" "$out/miter.il"

yosys -q -p "read_rtlil $out/miter.il; tee -q -o $out/miter.txt select -count t:\$assert; tee -q -a $out/miter.txt select -count t:\$assume"
echo "build_miter: $(head -1 "$out/miter.txt" | cut -d' ' -f1) comparisons left after merging"
