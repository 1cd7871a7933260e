#!/usr/bin/env bash
# Bench run outside sign-off's list

set -u -o pipefail

build=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

fail() {
    echo "BENCH RUN FAIL: $*"
    exit 1
}

[ $# -ge 1 ] || fail "no plusargs given"

# Build the bench with the files that design.json lists
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
    || fail "design.json unreadable"
echo "bench: building with Verilator into $build"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 8 \
    --top-module simancas_tvf_tb --Mdir $build/obj -o bench \
    -v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v -v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $stdcell/sg13g2_udp.v -v $stdcell/sg13g2_stdcell.v \
    $files >$build/build.log 2>&1 || { tail -20 $build/build.log; fail "build failed, see $build/build.log"; }

# Run with the pixel clock of design.json
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
echo "bench: running $* +period_ns=$period"
$build/obj/bench "$@" +period_ns=$period >$build/run.log 2>&1
status=$?
grep -E "BENCH|case " $build/run.log | tail -20
[ $status -eq 0 ] || fail "the simulation exited with status $status"
last=$(grep -v '^-' $build/run.log | grep -v '^\s*$' | grep -v '^SIGNOFF' | tail -1)
grep -q "BENCH FAIL\|%Error" $build/run.log && fail "see $build/run.log"
[[ "$last" == *"BENCH PASS"* ]] || fail "the run did not end with BENCH PASS, see $build/run.log"
echo "bench: $* passed"
