#!/bin/sh
# Control unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ctl
build=${CTL_BUILD:-$root/build/ctl}
threads=4
cells="model/cells/ICGx2_ASAP7_75t_SL.sv model/cells/AO22x2_ASAP7_75t_SL.sv"
passed=0
failed=0

cd "$root" || exit 1
mkdir -p "$build"

# Record one result
result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "-- $2: ok"
    else
        failed=$((failed + 1))
        echo "-- $2: FAILED"
    fi
}

# Run one bench in both simulators, with an optional parameter NAME=VALUE
run_bench() {
    name=$1
    top=$2
    parameter=$3
    shift 3
    define=""
    [ "$parameter" != "-" ] && define="-G$parameter"

    echo "== $name: Verilator"
    work="$build/verilator_$name"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j "$threads" \
        $define --top-module "$top" -Mdir "$work" -o sim "$@" > "$work.log" 2>&1 \
        && "$work/sim" > "$work.run.log" 2>&1
    status=$?
    grep -E "PASS|FAIL" "$work.run.log" 2>/dev/null | tail -n 1
    grep -q "PASS" "$work.run.log" 2>/dev/null || status=1
    result $status "$name Verilator"

    echo "== $name: simulator"
    log="$build/sim_$name.log"
    if [ "$parameter" = "-" ]; then
        "$root/tools/unit_sim.sh" "$build/sim_$name" "$top" "$@" > "$log" 2>&1
    else
        "$root/tools/unit_sim.sh" "$build/sim_$name" "$top" "$parameter" "$@" > "$log" 2>&1
    fi
    status=$?
    grep -q "PASS" "$log" || status=1
    tail -n 1 "$log"
    result $status "$name simulator"
}

echo "== lint"
verilator --lint-only -Wall --top-module txeq_clkctl $cells rtl/txeq_clock_gate.sv \
    rtl/txeq_clock_mux.sv rtl/txeq_reset_sync.sv rtl/txeq_sync.sv rtl/txeq_clkctl.sv
result $? "txeq_clkctl lint"
verilator --lint-only -Wall --top-module txeq_dfifo rtl/txeq_sync.sv rtl/txeq_dfifo.sv
result $? "txeq_dfifo lint"
verilator --lint-only -Wall --top-module txeq_regs rtl/txeq_sync.sv rtl/txeq_regs_apb.sv \
    rtl/txeq_regs_dsp.sv rtl/txeq_regs.sv
result $? "txeq_regs lint"

run_bench dfifo txeq_dfifo_tb - rtl/txeq_sync.sv rtl/txeq_reset_sync.sv rtl/txeq_dfifo.sv \
    "$here/txeq_dfifo_tb.sv"
for points in 128 64; do
    run_bench "regs_$points" txeq_regs_tb "FFT_POINTS=$points" rtl/txeq_sync.sv rtl/txeq_reset_sync.sv \
        rtl/txeq_regs_apb.sv rtl/txeq_regs_dsp.sv rtl/txeq_regs.sv "$here/txeq_regs_tb.sv"
done
run_bench clkctl txeq_clkctl_tb - $cells rtl/txeq_clock_gate.sv rtl/txeq_clock_mux.sv \
    rtl/txeq_reset_sync.sv rtl/txeq_sync.sv rtl/txeq_clkctl.sv "$here/txeq_clkctl_tb.sv"

# The whole top, once every unit is in place
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
missing=""
for file in $files; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    echo "== top: missing$missing"
    result 1 "top lint"
else
    for points in 128 64; do
        echo "== top N=$points: lint"
        verilator --lint-only -Wall -GFFT_POINTS="$points" --top-module txeq $cells \
            model/macros/*.sv $files
        result $? "top N=$points lint"
    done
    echo "== top N=32: must not elaborate"
    if verilator --lint-only -GFFT_POINTS=32 --top-module txeq $cells model/macros/*.sv $files \
        > "$build/top_size32.log" 2>&1; then
        result 1 "top N=32 refused"
    else
        result 0 "top N=32 refused"
    fi
fi

echo "ctl unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
