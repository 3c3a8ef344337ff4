#!/bin/sh
# Bank reset skew bench

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${BENCH_OUT:-build}/bank_reset
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
threads=${BENCH_THREADS:-3}

# Build the bank and the vault with the kit's cell and macro models
echo "building bank_reset_tb in $out"
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module bank_reset_tb -o bank_reset_tb \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    rtl/lib/*.sv rtl/bank.sv rtl/vault_window.sv rtl/response_slots.sv rtl/vault_ctrl.sv \
    tests/bank_reset/bank_reset_tb.sv \
    > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bank_reset_tb" ]; then
    grep -m 5 '%Error' "$out/build.log"
    echo "bank reset build FAILED, see $out/build.log"
    exit 1
fi

# Run and judge by the last line
echo "running bank_reset_tb"
"$out/obj/bank_reset_tb" | tee "$out/run.log" | grep -v '^- '
verdict=$(grep -v '^- ' "$out/run.log" | grep -v '^\s*$' | tail -n 1)
if [ "$verdict" != "BANK RESET PASS" ] || grep -q '%Error' "$out/run.log"; then
    echo "bank reset FAILED"
    exit 1
fi
echo "bank reset passed"
