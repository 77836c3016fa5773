#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/learn}
units="interp accum solver"
status=0

mkdir -p "$build"

# LINT
for unit in $units; do
    if ! verilator --lint-only -Wall "$rtl/pyr_$unit.sv" > "$build/$unit.lint.log" 2>&1; then
        echo "$unit: lint failed, see $build/$unit.lint.log"
        status=1
    fi
done

# BENCHES
for unit in $units; do
    rm -rf "$build/$unit"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module "tb_$unit" \
            -Mdir "$build/$unit" -o "tb_$unit" \
            "$root/tests/learn/tb_$unit.sv" "$rtl/pyr_$unit.sv" > "$build/$unit.build.log" 2>&1; then
        echo "$unit: build failed, see $build/$unit.build.log"
        status=1
        continue
    fi
    "$build/$unit/tb_$unit" "$@" > "$build/$unit.log" 2>&1
    result=$?
    summary=$(grep -E "^$unit: [0-9]+ passed, [0-9]+ failed" "$build/$unit.log")
    if [ "$result" -ne 0 ] || ! echo "$summary" | grep -q ", 0 failed"; then
        grep -m 10 "ERROR" "$build/$unit.log"
        echo "$unit: FAIL (exit $result) ${summary:-no summary}"
        status=1
    else
        echo "$summary"
    fi
done

exit $status
