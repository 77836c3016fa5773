#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build/corr}"
rtl="${RTL_DIR:-$root/rtl}"
here="$root/tests/corr"
sram="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"

if [ ! -f "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" ]; then
    echo "FAIL: SRAM model not found under $sram (is PDK_ROOT set?)"
    echo "0 passed, 1 failed"
    exit 1
fi

lanes=("$@")
if [ ${#lanes[@]} -eq 0 ]; then
    lanes=(8 16 24)
fi

passed=0
failed=0

for count in "${lanes[@]}"; do
    name="lanes$count"
    dir="$build/$name"
    log="$build/$name.log"
    rm -rf "$dir"

    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module corr_tb -GCORR_LANES="$count" --Mdir "$dir" -o corr_tb \
            +define+FUNCTIONAL \
            "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$root/tb/kit_cells.sv" \
            "$rtl/pyr_clock_gate.sv" "$rtl/pyr_sram.sv" "$rtl/pyr_fbuf.sv" \
            "$rtl/pyr_corr_lane.sv" "$rtl/pyr_corr.sv" \
            "$here/corr_tb.sv" > "$build/$name.build.log" 2>&1; then
        echo "FAIL $name: build failed, see $build/$name.build.log"
        failed=$((failed + 1))
        continue
    fi

    "$dir/corr_tb" > "$log" 2>&1
    status=$?
    grep -E "^search cycles|^(PASS|FAIL)|^%Error|^%Fatal" "$log"
    if [ $status -eq 0 ] && grep -q "^PASS corr_tb" "$log"; then
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit status $status, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
