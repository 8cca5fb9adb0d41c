#!/bin/sh
# Lockstep runs of the release 2.0 transforms against release 1.1
# The 1.1 units come from the patched copy (make eco-source), renamed so that
# both can be built into one bench.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lockstep
build=${LOCKSTEP_BUILD:-$root/build/lockstep}
golden=${LOCKSTEP_GOLDEN:-$root/build/eco/src/rtl}
new=${LOCKSTEP_NEW:-$root/r2/rtl}
cycles=${LOCKSTEP_CYCLES:-200000}
macro="$root/rtl/txeq_regfile_32x46.sv $root/model/macros/fakeregfile_32x46.sv"
passed=0
failed=0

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

for unit in fft ifft; do
    inverse=$([ "$unit" = ifft ] && echo 1 || echo 0)

    # Rename the 1.1 unit
    if [ ! -f "$golden/txeq_$unit.sv" ]; then
        echo "lockstep: $golden/txeq_$unit.sv is missing, run make eco-source"
        result 1 "$unit golden"
        continue
    fi
    sed "s/^module txeq_$unit /module golden_$unit /" "$golden/txeq_$unit.sv" > "$build/golden_$unit.sv"
    grep -q "^module golden_$unit " "$build/golden_$unit.sv"
    result $? "$unit golden renamed"

    for points in 64 128; do
        name="$unit N=$points"
        work="$build/${unit}_$points"
        echo "== $name: $cycles cycles"
        verilator --binary --timing -Wno-fatal -j 4 -GFFT_POINTS="$points" -GINVERSE="$inverse" -GCYCLES="$cycles" \
            --top-module lockstep -Mdir "$work" -o sim "$here/lockstep.sv" "$new/txeq_$unit.sv" \
            "$build/golden_$unit.sv" $macro > "$work.log" 2>&1 \
            && "$work/sim" > "$work.run.log" 2>&1
        status=$?
        grep "mismatches:" "$work.run.log" | tail -n 1
        [ $status -eq 0 ] && grep -q "mismatches: PASS" "$work.run.log"
        result $? "$name lockstep"
    done
done

echo "lockstep: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
