#!/bin/sh
# Quick bench run

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${BENCH_OUT:-build/tb}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
threads=${BENCH_THREADS:-3}
period_ns=10
tests=${*:-workload latency ordering errors credits chain_end resets stale_init crossings registers bist test_mode fault_stuck fault_short sync_drops}
open_cases=$(awk '!/^#/ && $1 ~ /^bench_/ {print substr($1, 7)}' signoff/pending 2>/dev/null)

# Build one bench top with its own files
build() {
    top=$1
    shift
    echo "building $top in $out/$top"
    mkdir -p $out/$top
    verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --Mdir $out/$top/obj --top-module $top -o $top \
        -Itb \
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $kit/sg13g2_io/verilog/sg13g2_io.v \
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
        rtl/lib/*.sv rtl/*.sv "$@" \
        > $out/$top/build.log 2>&1
    if [ $? -ne 0 ] || [ ! -x $out/$top/obj/$top ]; then
        grep -m 5 '%Error' $out/$top/build.log
        echo "bench build FAILED, see $out/$top/build.log"
        exit 1
    fi
}

# Build the chip bench, and the BIST fault bench when a fault run is asked for
build hornpipe_tb tb/link_pkg.sv model/hornpipe_ref.sv tb/scoreboard.sv \
    tb/link_port.sv tb/link_host.sv tb/link_neighbour.sv tb/spi_host.sv tb/hornpipe_tb.sv
case " $tests " in
    *" fault_"*)
        build bist_fault_tb tb/spi_host.sv tb/sram_1p_fault.sv tb/sram_2p_fault.sv tb/bist_fault_tb.sv
        ;;
esac

# Run every test
failed=0
open_failed=0
for test in $tests; do
    [ "$test" = none ] && continue
    log=$out/$test.log
    case $test in
        fault_*) command="$out/bist_fault_tb/obj/bist_fault_tb +fault=${test#fault_}" ;;
        *) command="$out/hornpipe_tb/obj/hornpipe_tb +test=$test +seed=1" ;;
    esac
    start=$(date +%s.%N)
    $command +period_ns=$period_ns > $log 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- \|^FIGURE ' $log | grep -v '^\s*$' | tail -n 1)
    if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $log; then
        verdict="BENCH FAIL"
        if echo " $open_cases " | grep -q " $test "; then
            verdict="BENCH FAIL (open in signoff/pending)"
            open_failed=$((open_failed + 1))
        else
            failed=$((failed + 1))
        fi
    elif echo " $open_cases " | grep -q " $test "; then
        verdict="BENCH PASS (open in signoff/pending: remove the row)"
        failed=$((failed + 1))
    fi
    grep '^FIGURE ' $log
    printf '%-11s %-10s %6.1f s\n' "$test" "$verdict" "$seconds"
done

if [ $failed -ne 0 ]; then
    echo "$failed of $(echo $tests | wc -w) runs failed"
    exit 1
fi
if [ $open_failed -ne 0 ]; then
    echo "all runs passed apart from $open_failed open in signoff/pending"
    exit 0
fi
echo "all runs passed"
