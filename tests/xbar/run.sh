#!/bin/bash
# stage_xbar alone under W0 streams within the limit of the pcie_rx pause:
# every R1 unit must keep r1_valid high while r1_ready is high
# usage: tests/xbar/run.sh [RTL_DIR] [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
build=${2:-build/xbar_unit}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mkdir -p "$build"
if ! nice verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module xbar_tb -Mdir "$build" tests/xbar/xbar_tb.sv \
    "$rtl/stage_xbar.v" "$rtl/read_port.v" "$rtl/skid_buffer.v" "$rtl/clock_gate.v" "$rtl/sram_256x64.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    > "$build.log" 2>&1; then
    tail -20 "$build.log"
    echo "xbar unit: build failed"
    exit 1
fi

# W0 modes 0 and 5, R1 units of random length and of one beat between full
# slots, r1_ready high or low one cycle in four
failed=0
for wmode in 0 5; do
    for partial in 1 3; do
        for drop in 0 1; do
        for seed in 1 2 3; do
            log=$build/w${wmode}_p${partial}_d${drop}_s${seed}.log
            "$build/Vxbar_tb" +wmode=$wmode +r1partial=$partial +r1drop=$drop +seed=$seed +cycles=50000 > "$log" 2>&1
            if grep -q "^XBAR PASS" "$log" && ! grep -q -e "XBAR FAIL" -e "Assertion failed" "$log"; then
                result=pass
            else
                result=FAIL
                failed=1
            fi
            echo "wmode $wmode r1partial $partial r1drop $drop seed $seed: $result $(grep -m1 '^DONE' "$log" | cut -d' ' -f2-)"
        done
        done
    done
done
if [ $failed -ne 0 ]; then
    echo "xbar unit: FAIL"
    exit 1
fi
echo "xbar unit: PASS"
