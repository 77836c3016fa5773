#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/tb
runs=(workload correction bist bist_frozen resets learning rejects video review learn_control)
period=11.428

mkdir -p "$build"
rm -f "$build"/run.*.log
if ! verilator --binary --timing -j 4 -Wno-fatal --top pyr_tb --Mdir "$build/obj" -o pyr_tb \
        rtl/*.sv tb/kit_cells.sv tb/pyr_tb_pkg.sv tb/sram_model.sv tb/pyr_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 -E "%Error|error:" "$build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    log="$build/run.$run.log"
    start=$(date +%s%N)
    "$build/obj/pyr_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
    status=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    grep -E "^FIGURE " "$log"
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "%Error|BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf "%-12s pass  %3d.%d s\n" "$run" $((tenths / 10)) $((tenths % 10))
    else
        failed=$((failed + 1))
        first=$(grep -m 1 -E "^ERROR|%Error" "$log")
        printf "%-12s FAIL  %3d.%d s  %s\n" "$run" $((tenths / 10)) $((tenths % 10)) "${first:-${verdict:-no verdict, exit $status}}"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
