#!/bin/bash
# FFT size check
set -uo pipefail
cd "$(dirname "$0")/.."
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="model/macros/*.sv model/cells/*.sv"
mkdir -p build/sizes
refused=${REFUSED_SIZE:-256}
status=0

# Elaborate the top at each size
for points in 64 128 $refused; do
  log=build/sizes/n$points.log
  echo "sizes: elaborating FFT_POINTS=$points"
  verilator --lint-only -Wno-fatal -GFFT_POINTS=$points --top-module txeq $files $models > "$log" 2>&1
  result=$?
  case $points in
    $refused)
      if [ $result -ne 0 ] && grep -Eq "fft_points_must_be_64_or_128|FFT_POINTS must be 64 or 128" "$log"; then
        echo "sizes: $points refused at elaboration, as required"
      else
        echo "sizes: $points was not refused with the expected message"
        status=1
      fi
      ;;
    *)
      if [ $result -eq 0 ]; then
        echo "sizes: $points elaborates"
      else
        echo "sizes: $points does not elaborate"
        tail -n 20 "$log"
        status=1
      fi
      ;;
  esac
done
exit $status
