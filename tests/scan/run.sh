#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

build=build/scan
bench=tests/scan/simancas_tvf_scan_tb.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: tests/scan/run.sh NETLIST.v|DATABASE.odb, with stitched chains"
input=$1
[ -f "$input" ] || fail "$input does not exist"

# Write a database's netlist
case $input in
    *.odb)
        netlist=$build/simancas_tvf.v
        echo "scan: writing $netlist from $input"
        echo "read_db $input
write_verilog $netlist" >$build/write_netlist.tcl
        openroad -no_init -no_splash -exit -threads 1 $build/write_netlist.tcl >$build/write_netlist.log 2>&1 \
            || fail "openroad could not write the netlist, see $build/write_netlist.log"
        ;;
    *)
        netlist=$input
        ;;
esac
echo "scan: netlist $netlist"

# Build the cell models
echo "scan: building cell models from the typical Liberty"
yosys -q -l $build/cells.log -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v" \
    || fail "yosys could not build the cell models, see $build/cells.log"

# Count the scan flops
scan_flops=$(grep -c '\.SCD *(' "$netlist")
echo "scan: $scan_flops scan flops in the netlist"
[ "$scan_flops" -gt 0 ] || fail "$netlist has no scan flops"

# Build the simulation
# Verilator's C++ builds at -O0, because the optimised build of the netlist takes minutes and the run is short.
echo "scan: building with Verilator"
rm -rf $build/obj
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module simancas_tvf_scan_tb --Mdir $build/obj -o simancas_tvf_scan_tb \
    $bench "$netlist" $build/cells.v tests/scan/clock_gate_models.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    >$build/build.log 2>&1 || { tail -20 $build/build.log; fail "the build failed, see $build/build.log"; }

# Shift every chain
echo "scan: shifting"
$build/obj/simancas_tvf_scan_tb +scan_flops=$scan_flops 2>&1 | tee $build/sim.log
grep -q '^SCAN PASS$' $build/sim.log || { grep -q '^SCAN FAIL' $build/sim.log || fail "the simulation ended without a result"; exit 1; }
! grep -q '^FAIL' $build/sim.log || fail "the simulation reported failures"
