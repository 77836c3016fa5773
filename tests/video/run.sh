#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build/video}"
rtl="${RTL_DIR:-$root/rtl}"
here="$root/tests/video"
sram="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"

if [ ! -f "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" ]; then
    echo "FAIL: SRAM model not found under $sram (is PDK_ROOT set?)"
    echo "0 passed, 1 failed"
    exit 1
fi

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(tb_vin tb_coef tb_video)
fi

passed=0
failed=0

for bench in "${benches[@]}"; do
    dir="$build/$bench"
    log="$build/$bench.log"
    rm -rf "$dir"

    # SOURCES
    files=(
        +define+FUNCTIONAL
        "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    )
    case "$bench" in
        tb_vin)
            files+=("$rtl/pyr_sync.sv" "$rtl/pyr_vin.sv")
            ;;
        tb_coef)
            files+=("$rtl/pyr_sram.sv" "$rtl/pyr_coef.sv")
            ;;
        tb_video)
            files+=("$root/tb/kit_cells.sv" "$rtl/pyr_sync.sv" "$rtl/pyr_reset_sync.sv" "$rtl/pyr_clock_mux.sv"
                    "$rtl/pyr_sram.sv" "$rtl/pyr_vin.sv" "$rtl/pyr_correct.sv" "$rtl/pyr_coef.sv" "$rtl/pyr_vout.sv")
            ;;
        *)
            echo "FAIL $bench: no such testbench"
            failed=$((failed + 1))
            continue
            ;;
    esac
    files+=("$here/$bench.sv")

    # BUILD
    if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$bench" --Mdir "$dir" -o "$bench" "${files[@]}" > "$build/$bench.build.log" 2>&1; then
        echo "FAIL $bench: build failed, see $build/$bench.build.log"
        failed=$((failed + 1))
        continue
    fi

    # RUN
    "$dir/$bench" > "$log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL)|^%Error|^%Fatal" "$log"
    if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log"; then
        passed=$((passed + 1))
    else
        echo "FAIL $bench: exit status $status, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
