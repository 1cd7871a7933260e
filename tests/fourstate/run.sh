#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

build=build/fourstate
bench=tests/fourstate/simancas_tvf_fourstate_tb.sv
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

# Convert the RTL
if [ $# -ge 1 ]; then
    verilog=$1
    echo "fourstate: using $verilog as given"
else
    verilog=$build/rtl.v
    echo "fourstate: converting ${RTL_DIR:-rtl} to $verilog"
    FOURSTATE_OUTPUT=$verilog yosys -q -l $build/convert.log -c tests/fourstate/convert.tcl \
        || fail "conversion failed, see $build/convert.log"
fi
[ -f "$verilog" ] || fail "$verilog does not exist"

# Refuse initialised registers, which would hide an unknown state
initialised=$(grep -c -E '^\s*initial\b|^\s*reg\b[^;]*=' "$verilog")
[ "$initialised" -eq 0 ] || fail "$verilog initialises $initialised registers"
flops=$(grep -c -E '^\s*always @\(posedge' "$verilog")
echo "fourstate: $flops register processes, none initialised"

# Compile the testbench
echo "fourstate: compiling with Icarus Verilog"
iverilog -g2012 -DFUNCTIONAL -o $build/fourstate.vvp -s simancas_tvf_fourstate_tb \
    $bench "$verilog" \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v \
    >$build/compile.log 2>&1 || { tail -20 $build/compile.log; fail "compilation failed, see $build/compile.log"; }

# Simulate
echo "fourstate: simulating"
vvp -n $build/fourstate.vvp 2>&1 | tee $build/sim.log
grep -q '^FOURSTATE PASS$' $build/sim.log || { grep -q '^FOURSTATE FAIL' $build/sim.log || fail "the simulation ended without a result"; exit 1; }
! grep -q '^FAIL' $build/sim.log || fail "the simulation reported failures"
