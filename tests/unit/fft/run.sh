#!/bin/sh
# FFT unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fft
build=${FFT_BUILD:-$root/build/fft}
threads=4

# UNIT_RTL=DIR takes each module from DIR where it has one, UNIT_EXTREME=1 adds the extreme vectors
unit_rtl=${UNIT_RTL:-rtl}
extreme=${UNIT_EXTREME:-0}

# Take a module from UNIT_RTL where that folder has it
source_of() {
    if [ -f "$unit_rtl/$1" ]; then echo "$unit_rtl/$1"; else echo "rtl/$1"; fi
}

macro="$(source_of txeq_regfile_32x46.sv) model/macros/fakeregfile_32x46.sv"
passed=0
failed=0

cd "$root" || exit 1
mkdir -p "$build"
if [ "$unit_rtl" != rtl ]; then
    echo "== units from $unit_rtl where it has them, from rtl otherwise: $(source_of txeq_fft.sv) $(source_of txeq_ifft.sv) $macro"
fi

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

echo "== twiddle tables"
python3 "$here/gen_twiddles.py" fft --check "$(source_of txeq_fft.sv)"
result $? "fft tables"
python3 "$here/gen_twiddles.py" ifft --check "$(source_of txeq_ifft.sv)"
result $? "ifft tables"

for points in 128 64; do
    for unit in fft ifft; do
        name="$unit N=$points"
        vectors="$build/vectors"
        stimulus="+stimulus=$vectors/${unit}_${points}_stimulus.hex"
        expected="+expected=$vectors/${unit}_${points}_expected.hex"

        echo "== $name: lint"
        verilator --lint-only -Wall -GFFT_POINTS="$points" --top-module "txeq_$unit" "$(source_of "txeq_$unit.sv")" $macro
        result $? "$name lint"

        echo "== $name: vectors"
        python3 "$here/gen_vectors.py" "$unit" --points "$points" --out "$vectors"
        result $? "$name vectors"

        echo "== $name: Verilator"
        work="$build/verilator_${unit}_$points"
        verilator --binary --timing -Wno-fatal -j "$threads" -GFFT_POINTS="$points" \
            --top-module "txeq_${unit}_tb" -Mdir "$work" -o sim \
            "$here/txeq_${unit}_tb.sv" "$(source_of "txeq_$unit.sv")" $macro > "$work.log" 2>&1 \
            && "$work/sim" "$stimulus" "$expected"
        result $? "$name Verilator"

        echo "== $name: simulator"
        tools/unit_sim.sh "$build/simulator_${unit}_$points" "txeq_${unit}_tb" FFT_POINTS="$points" \
            "$here/txeq_${unit}_tb.sv" "$(source_of "txeq_$unit.sv")" $macro "$stimulus" "$expected"
        result $? "$name simulator"

        # Full-scale and saturating blocks, with UNIT_EXTREME=1
        if [ "$extreme" = 1 ]; then
            echo "== $name: extreme vectors"
            python3 "$here/gen_vectors.py" "$unit" --points "$points" --extreme --out "$vectors/extreme"
            result $? "$name extreme vectors"
            stimulus="+stimulus=$vectors/extreme/${unit}_${points}_stimulus.hex"
            expected="+expected=$vectors/extreme/${unit}_${points}_expected.hex"

            echo "== $name: extreme, Verilator"
            "$work/sim" "$stimulus" "$expected"
            result $? "$name extreme Verilator"

            echo "== $name: extreme, simulator"
            tools/unit_sim.sh "$build/simulator_${unit}_${points}_extreme" "txeq_${unit}_tb" FFT_POINTS="$points" \
                "$here/txeq_${unit}_tb.sv" "$(source_of "txeq_$unit.sv")" $macro "$stimulus" "$expected"
            result $? "$name extreme simulator"
        fi
    done
done

# Sizes other than 64 and 128 must stop elaboration
for unit in fft ifft; do
    echo "== $unit N=32: must not elaborate"
    if verilator --lint-only -GFFT_POINTS=32 --top-module "txeq_$unit" "$(source_of "txeq_$unit.sv")" $macro > "$build/size32_$unit.log" 2>&1; then
        result 1 "$unit N=32 refused"
    else
        result 0 "$unit N=32 refused"
    fi
done

echo "fft unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
