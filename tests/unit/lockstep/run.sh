#!/bin/sh
# Lockstep runs of the release 2.0 units against release 1.1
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

# Rename the 1.1 datapath units and the multiplier they share
dp_cycles=${LOCKSTEP_DP_CYCLES:-1000000}
dp_units="eq clip rchk rbuf mul_cs booth_code"
renamed=$(echo $dp_units | sed 's/ /\\|/g')
dp_golden=""
for unit in $dp_units; do
    if [ ! -f "$golden/txeq_$unit.sv" ]; then
        echo "lockstep: $golden/txeq_$unit.sv is missing, run make eco-source"
        result 1 "$unit golden"
        continue
    fi
    sed "s/\\btxeq_\\($renamed\\)\\b/txeq_\\1_ref/g" "$golden/txeq_$unit.sv" > "$build/txeq_${unit}_ref.sv"
    dp_golden="$dp_golden $build/txeq_${unit}_ref.sv"
done

# Take each 2.0 unit from the 2.0 folder where it has one
dp_new=""
for unit in $dp_units; do
    if [ -f "$new/txeq_$unit.sv" ]; then dp_new="$dp_new $new/txeq_$unit.sv"; else dp_new="$dp_new $golden/txeq_$unit.sv"; fi
done
dp_macros="$root/rtl/txeq_ram_64x28.sv $root/model/macros/fakeram7_64x28.sv $root/rtl/txeq_regfile_64x64.sv \
    $root/model/macros/fakeregfile_64x64.sv"

for points in 64 128; do
    name="eq, clip, rchk and rbuf N=$points"
    work="$build/dp_$points"
    echo "== $name: $dp_cycles cycles"
    verilator --binary --timing -Wno-fatal -j 4 -GPOINTS="$points" --top-module dp_lockstep -Mdir "$work" -o sim \
        "$here/dp_lockstep.sv" $dp_new $dp_golden $dp_macros > "$work.log" 2>&1 \
        && "$work/sim" +cycles="$dp_cycles" > "$work.run.log" 2>&1
    status=$?
    grep "differences" "$work.run.log" | tail -n 2
    [ $status -eq 0 ] && grep -q "cycles compared, 0 differences" "$work.run.log"
    result $? "$name lockstep"
done

echo "lockstep: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
