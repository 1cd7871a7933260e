#!/bin/sh
# Warp and reciprocal equivalence
set -eu
freeze=${FREEZE_COMMIT:-ada2961}
out=${EQUIVALENCE_DIR:-build/equivalence}
gate_rtl=${GATE_RTL_DIR:-rtl}
files="tvf_pkg.sv tvf_clock_gate.sv tvf_recip.sv tvf_warp.sv"
# Outputs added after the freeze are left out of the proof
added=${ADDED_OUTPUTS:-addr_reuse next_valid next_macro next_reuse}
here=$(pwd)

# Take the frozen sources
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
for file in $files; do
    git show "$freeze:rtl/$file" >"$out/gold/$file"
    cp "$gate_rtl/$file" "$out/gate/$file"
done
echo "equivalence: gold is rtl/ at $freeze, gate is $gate_rtl without the outputs $added"

# Elaborate one side of tvf_warp
side() {
    echo "read_verilog -sv $here/tests/equivalence/cells.v"
    printf "read_slang --ignore-assertions --top tvf_warp"
    for file in $files; do
        printf " %s" "$here/$out/$1/$file"
    done
    echo
    echo "hierarchy -top tvf_warp"
    if [ "$1" = gate ]; then
        for port in $added; do
            echo "delete -port tvf_warp/$port"
        done
    fi
    echo "proc"
    echo "flatten"
    echo "memory -nomap"
    echo "memory_map"
    echo "opt_clean"
    echo "rename tvf_warp $1"
}

# Prove the two sides equivalent
{
    side gold
    echo "design -stash gold"
    side gate
    echo "design -copy-from gold -as gold gold"
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "async2sync"
    echo "equiv_simple -seq 2"
    echo "equiv_induct -seq 2"
    echo "equiv_status -assert"
} >"$out/equiv.ys"

echo "equivalence: proving tvf_warp"
if yosys -q -l "$out/equiv.log" "$out/equiv.ys" >/dev/null 2>&1; then
    grep -A3 "Executing EQUIV_STATUS" "$out/equiv.log" | tail -n 3
    echo "equivalence: PASS, tvf_warp and tvf_recip are equivalent to $freeze on its outputs"
else
    grep -A3 "Executing EQUIV_STATUS" "$out/equiv.log" | tail -n 3 || true
    tail -n 5 "$out/equiv.log"
    echo "equivalence: FAIL"
    exit 1
fi
