#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$root/tests/control
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/control}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# LINT
for unit in pyr_spi pyr_regs pyr_seq pyr_bist; do
    if verilator --lint-only -Wall --top-module "$unit" \
        "$rtl/$unit.sv" "$rtl/pyr_sync.sv" > "$build/lint_$unit.log" 2>&1; then
        pass "lint $unit"
    else
        fail "lint $unit (see $build/lint_$unit.log)"
    fi
done

# BENCHES
compile() {
    local name=$1
    local top=$2
    shift 2
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$build/obj_$name" -o "$name" "$@" \
        > "$build/build_$name.log" 2>&1
}

run() {
    local label=$1
    local binary=$2
    local top=$3
    shift 3
    "$binary" "$@" > "$build/run_$label.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ] && grep -q "^$top PASS" "$build/run_$label.log"; then
        pass "$label"
    else
        fail "$label (see $build/run_$label.log)"
    fi
}

if compile spi spi_tb "$bench/spi_tb.sv" "$rtl/pyr_spi.sv" "$rtl/pyr_regs.sv" "$rtl/pyr_sync.sv" \
        "$rtl/pyr_reset_sync.sv" "$rtl/pyr_clock_mux.sv" "$root/tb/kit_cells.sv"; then
    run spi "$build/obj_spi/spi" spi_tb
else
    fail "build spi_tb"
fi

if compile regs regs_tb "$bench/regs_tb.sv" "$rtl/pyr_regs.sv"; then
    run regs "$build/obj_regs/regs" regs_tb
else
    fail "build regs_tb"
fi

if compile seq seq_tb "$bench/seq_tb.sv" "$rtl/pyr_seq.sv" "$rtl/pyr_clock_gate.sv" "$root/tb/kit_cells.sv"; then
    run seq "$build/obj_seq/seq" seq_tb
else
    fail "build seq_tb"
fi

# The kit's SRAM model for the passing test, the bench model for stuck bits.
if [ -f "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" ] && \
    compile bist_kit bist_tb +define+FUNCTIONAL "$bench/bist_tb.sv" "$rtl/pyr_bist.sv" "$rtl/pyr_sram.sv" \
        "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
    run bist_kit_pass "$build/obj_bist_kit/bist_kit" bist_tb
else
    fail "build bist_tb with the kit SRAM model"
fi

if compile bist_stuck bist_tb "$bench/bist_tb.sv" "$bench/stuck_sram.sv" "$rtl/pyr_bist.sv" "$rtl/pyr_sram.sv"; then
    stuck=$build/obj_bist_stuck/bist_stuck
    run bist_no_fault "$stuck" bist_tb
    run bist_stuck_f2 "$stuck" bist_tb +stuck_banks=080 +stuck_addr=1000 +stuck_bit=17 +stuck_value=1 \
        +expect_map=080 +expect_first=7
    run bist_stuck_c2_c4 "$stuck" bist_tb +stuck_banks=014 +stuck_addr=3 +stuck_bit=0 +stuck_value=1 \
        +expect_map=014 +expect_first=2
    run bist_stuck_s1 "$stuck" bist_tb +stuck_banks=800 +stuck_addr=2047 +stuck_bit=63 +stuck_value=0 \
        +expect_map=800 +expect_first=11
    run bist_stuck_f4_s0 "$stuck" bist_tb +stuck_banks=600 +stuck_addr=7 +stuck_bit=40 +stuck_value=0 \
        +expect_map=600 +expect_first=10
else
    fail "build bist_tb with the stuck-bit model"
fi

grep -h "BIST cycles" "$build/run_bist_kit_pass.log" 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
