#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb}
rtl_dir=${RTL_DIR:-}
design=${DESIGN_FILE:-design.json}

# SOURCES AND RUNS
# The RTL, the bench files, the runs and the core period come from the design file, so that the sign-off command
# and this script build and run the same bench. RTL_DIR puts another copy of the same RTL files in place of the
# design's. As in sign-off, the bench runs at the period of the design's first clock.
if ! listing=$(python3 - "$design" "$rtl_dir" <<'EOF'
import json
import os
import sys

design, rtl_dir = sys.argv[1], sys.argv[2]
data = json.load(open(design))
rtl = [os.path.join(rtl_dir, os.path.basename(name)) if rtl_dir else name for name in data["files"]]
for name in rtl:
    print("rtl", name)
for name in data["bench"]["files"]:
    print("bench", name)
for entry in data["bench"]["plusargs"]:
    print("run", entry)
print("period", float(data["clocks"][0]["period_ns"]))
EOF
); then
    echo "cannot read the files and runs from $design"
    echo "0 passed, 1 failed"
    exit 1
fi

rtl_files=()
bench_files=()
all_runs=()
period=""
while read -r kind value; do
    case "$kind" in
        rtl) rtl_files+=("$value") ;;
        bench) bench_files+=("$value") ;;
        run) all_runs+=("$value") ;;
        period) period=$value ;;
    esac
done <<< "$listing"

# Named runs on the command line pick entries out of the design's list.
runs=()
if [ $# -eq 0 ]; then
    runs=("${all_runs[@]}")
else
    for name in "$@"; do
        found=""
        for entry in "${all_runs[@]}"; do
            if [ "$entry" = "+test=$name" ]; then
                found=$entry
            fi
        done
        if [ -z "$found" ]; then
            echo "no run $name in $design"
            echo "0 passed, 1 failed"
            exit 1
        fi
        runs+=("$found")
    done
fi

missing=0
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "missing file $file, named in $design"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# BUILD
mkdir -p "$build"
rm -f "$build"/run.*.log
# Split functions and -O1 keep the C++ build near a minute; one large evaluation file at -Os takes several.
if ! verilator --binary --timing -j 4 -Wno-fatal --output-split-cfuncs 1000 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top pyr_tb --Mdir "$build/obj" -o pyr_tb "${rtl_files[@]}" tb/kit_cells.sv tb/sram_model.sv "${bench_files[@]}" > "$build/build.log" 2>&1; then
    grep -m 20 -E "%Error|error:" "$build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s%N)
for entry in "${runs[@]}"; do
    run=${entry#+test=}
    run=${run%% *}
    log="$build/run.$run.log"
    read -ra words <<< "$entry"
    start=$(date +%s%N)
    "$build/obj/pyr_tb" "${words[@]}" "+period_ns=$period" > "$log" 2>&1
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
tenths=$(( ($(date +%s%N) - total_start) / 100000000 ))
printf "%-12s       %3d.%d s\n" "all runs" $((tenths / 10)) $((tenths % 10))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
