#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh
# Build the top-level testbench and run its tests
# -----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${BENCH_OUT:-build/bench}
period=${PERIOD_NS:-0.868}
mkdir -p "$out/logs"

# Size: USERS_PER_SLICE=3 builds the twelve-user derivative
defines=()
case ${USERS_PER_SLICE:-2} in
    2) ;;
    3) defines=(+define+FLM_USERS_PER_SLICE=3) ;;
    *) echo "USERS_PER_SLICE is 2 or 3, not $USERS_PER_SLICE"; exit 1 ;;
esac

# Sources: the RTL list of design.json, the SRAM model and the clock gate cell
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t tests < <(python3 -c 'import json; print("\n".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
    tests=("$@")
fi

# Build
verilator --binary --timing -j 4 -O2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --top-module jishui_flm_tb "${defines[@]}" \
    -Mdir "$out/obj" -o jishui_flm_tb \
    "${rtl[@]}" \
    macros/fakeregfile_128x64.v \
    "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tb/jishui_flm_tb.sv > "$out/logs/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$out/logs/build.log"
    echo "build failed, see $out/logs/build.log"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
fi

# Run each test from the project root, period last as sign-off passes it
passed=0
failed=0
for test in "${tests[@]}"; do
    log="$out/logs/$test.log"
    start=$(date +%s.%N)
    "$out/obj/jishui_flm_tb" "+test=$test" "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -e '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' "$log"; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-14s %s  %6.2f s\n' "$test" "$result" "$seconds"
    grep '^FIGURE' "$log" | sed 's/^/               /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
