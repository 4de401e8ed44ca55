#!/usr/bin/env bash
# ======================================================================
# reserve_run.sh : testbench runs with the reserve registers
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/reserve
CASES=(capacity latency workload sync_reads sync_train reset_hits)
JOBS=4
RUN_LIMIT_S=300
PERIOD_NS=8.333

PLUSARGS=on
if [ "${1:-}" = "--without-plusargs" ]; then
    PLUSARGS=off
elif [ $# -gt 0 ]; then
    echo "usage: tests/reserve_run.sh [--without-plusargs]" >&2
    exit 2
fi

# Library models where the kit and the flow keep them
PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
MODELS=(
    "$PLATFORM_DIR/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$PLATFORM_DIR/verilog/sg13g2_stdcell.v"
)

fail() {
    echo "RESERVE FAIL: $*"
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
for model in "${MODELS[@]}"; do
    [ -f "$model" ] || fail "model $model not found"
done

failures=0

# ----------------------------------------------------------------------
# One setting: NAME BROADCAST_EXTRA RETURN_EXTRA
# ----------------------------------------------------------------------
run_setting() {
    local name=$1 broadcast=$2 return=$3
    local dir=$OUT/$name

    # RTL copy with the reserve constants set
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    sed -i -E \
        -e "s/(localparam int BROADCAST_EXTRA *= *)[0-9]+;/\1$broadcast;/" \
        -e "s/(localparam int RETURN_EXTRA *= *)[0-9]+;/\1$return;/" \
        "$dir/rtl/correlator_pkg.sv"
    grep -Eq "BROADCAST_EXTRA *= *$broadcast;" "$dir/rtl/correlator_pkg.sv" \
        && grep -Eq "RETURN_EXTRA *= *$return;" "$dir/rtl/correlator_pkg.sv" \
        || fail "$name: reserve constants not found in correlator_pkg.sv"

    # Testbench build
    local sources=()
    while read -r file; do
        [ -n "$file" ] && sources+=("$dir/$file")
    done < rtl/correlator.f
    echo "build $name (BROADCAST_EXTRA = $broadcast, RETURN_EXTRA = $return)"
    if ! verilator --binary --build-jobs "$JOBS" -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
            --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique --assert \
            --Mdir "$dir/obj" --top-module correlator_tb -o bench \
            -I"$dir/rtl" "${MODELS[@]}" "${sources[@]}" tb/correlator_tb.sv \
            > "$dir/build.log" 2>&1; then
        fail "$name: build failed, see $dir/build.log"
    fi

    # Cases with the matching expectations
    local plusargs="+broadcast_extra=$broadcast +return_extra=$return"
    [ "$PLUSARGS" = off ] && plusargs=""
    for case_name in "${CASES[@]}"; do
        local log=$dir/$case_name.log
        local status=0
        # shellcheck disable=SC2086
        timeout "$RUN_LIMIT_S" "$dir/obj/bench" +case="$case_name" $plusargs \
            +period_ns=$PERIOD_NS > "$log" 2>&1 || status=$?
        if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" \
                && ! grep -q "BENCH FAIL" "$log"; then
            echo "  $case_name: pass ($(grep -m1 '^RESULT' "$log"))"
        else
            echo "  $case_name: FAIL (exit $status), see $log"
            grep -m5 "MISMATCH\|ERROR" "$log" | sed 's/^/    /' || true
            failures=$((failures + 1))
        fi
    done
}

# ----------------------------------------------------------------------
# Broadcast register, return register, both
# ----------------------------------------------------------------------
run_setting broadcast 1 0
run_setting return 0 1
run_setting both 1 1

runs=$((3 * ${#CASES[@]}))
if [ "$failures" -ne 0 ]; then
    echo "RESERVE FAIL: $failures of $runs runs failed"
    exit 1
fi
echo "RESERVE PASS: $runs runs"
