#!/usr/bin/env bash
# Release 3.2 units against release 3.1
# Usage: run.sh [CHECK ...]; every check by default. LP_UNITS_CHIP=0 leaves out
# the two chip-level proofs, which take up to an hour each.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1

build=${LP_UNITS_BUILD:-$root/build/lp_units}
threads=${LP_UNITS_THREADS:-2}
seeds=${LP_UNITS_SEEDS:-1 2 3}
chip=${LP_UNITS_CHIP:-1}
chip_wall=${LP_UNITS_CHIP_WALL:-3600}
cases=$root/tests/cases/lp_units
old_rtl=$root/build/g125_eco/src/rtl
syn_dir=$root/build/g125_lp/syn
mkdir -p "$build/logs"

checks=("$@")
if [ ${#checks[@]} -eq 0 ]; then
  checks=(bench_regfile_64x64 bench_regfile_32x46 bench_ram_64x28
          proof_regfile_64x64 proof_regfile_32x46 proof_ram_64x28
          proof_regs_apb bench_regs_apb gated_banks_list proof_gated_units
          bad_bench_regfile bad_proof_regfile bad_proof_regs_apb bad_bench_regs_apb bad_proof_gated_unit)
  if [ "$chip" = 1 ]; then
    checks+=(proof_gated_banks bad_proof_gated_banks)
  fi
fi

for path in "$old_rtl/txeq_regs_apb.sv" "$old_rtl/txeq_regfile_64x64.sv" "$syn_dir/registers.tsv"; do
  if [ ! -f "$path" ]; then
    echo "lp_units: $path is missing (make VARIANT=g125 g125-eco-source, make g125-lp-synth)"
    exit 1
  fi
done

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "lp_units: $2 PASS${3:+ | $3}"
  else
    failed=$((failed + 1))
    echo "lp_units: $2 FAIL${3:+ | $3}"
  fi
}

# Rename release 3.1's copies so both releases load in one bench
renamed=$build/rtl_31
mkdir -p "$renamed"
for unit in txeq_regfile_64x64 txeq_regfile_32x46 txeq_ram_64x28 txeq_regs_apb; do
  sed -E "s/\bmodule $unit\b/module ${unit}_r31/" "$old_rtl/$unit.sv" > "$renamed/${unit}_r31.sv"
done

# Copy the release 3.2 sources with a patch of tests/cases applied
patched() {
  local folder=$1
  local patch_file=$2
  rm -rf "$folder"
  mkdir -p "$folder/g125_lp"
  cp -r g125_lp/rtl "$folder/g125_lp/rtl"
  patch -s -p1 -d "$folder" < "$patch_file" && echo "lp_units: applied $(basename "$patch_file")"
}

macro_of() {
  case $1 in
    txeq_regfile_64x64) echo fakeregfile_64x64 ;;
    txeq_regfile_32x46) echo fakeregfile_32x46 ;;
    txeq_ram_64x28) echo fakeram7_64x28 ;;
  esac
}

# Run a wrapper bench over the seeds; status 0 only if every seed printed PASS
wrapper_bench() {
  local name=$1
  local unit=$2
  local source=$3
  local status=0
  local log
  local top=regfile_lockstep_tb
  local parameters=()
  case $unit in
    txeq_regfile_64x64) parameters=(ADDR_BITS=6 WIDTH=64) ;;
    txeq_regfile_32x46) parameters=(ADDR_BITS=5 WIDTH=46) ;;
    txeq_ram_64x28) top=ram_lockstep_tb ;;
  esac
  local files=("$source" "$renamed/${unit}_r31.sv" model/cells/ICGx1_ASAP7_75t_SL.sv "model/macros/$(macro_of "$unit").sv")
  if [ $top = regfile_lockstep_tb ]; then
    # The bench names both sizes, so both are compiled
    local other=txeq_regfile_32x46
    [ "$unit" = txeq_regfile_32x46 ] && other=txeq_regfile_64x64
    files+=("g125_lp/rtl/$other.sv" "$renamed/${other}_r31.sv" "model/macros/$(macro_of $other).sv"
            "$here/regfile_lockstep_tb.sv")
  else
    files+=("$here/ram_lockstep_tb.sv")
  fi
  for seed in $seeds; do
    log=$build/logs/$name.$seed.log
    echo "lp_units: $name, seed $seed"
    tools/unit_sim.sh "$build/sim_$name" $top "${parameters[@]}" +seed="$seed" "${files[@]}" > "$log" 2>&1 \
      && grep -q "_tb: PASS" "$log" || status=1
    grep -E "_tb: ([0-9]+ cycles|DIFFERENCE|HOLD BROKEN|WRONG READ|FAIL)" "$log" | head -n 4 | sed 's/^/    /'
  done
  return $status
}

# Prove a release 3.2 unit against a release 3.1 unit, both over the macro models
unit_proof() {
  local name=$1
  local top=$2
  local golden_source=$3
  local candidate_source=$4
  shift 4
  local work=$build/$name
  local extra=()
  local models=0
  local macro
  macro=$(macro_of "$top")
  if [ -n "$macro" ]; then
    models=1
    extra=("$root/model/macros/$macro.sv")
  else
    extra=("$root/build/eco/src/rtl/txeq_sync.sv")
  fi
  local clocks=clk
  [ "$top" = txeq_regs_apb ] && clocks=pclk
  mkdir -p "$work"
  echo "lp_units: $name, building"
  gatesyn tools/mutant_synth.tcl -top "$top" -clocks $clocks -threads "$threads" -models $models -netlist 0 \
    -out "$work/golden" -files "$(realpath "$golden_source") ${extra[*]}" > "$work/golden.log" 2>&1 || return 5
  gatesyn tools/mutant_synth.tcl -top "$top" -clocks $clocks -threads "$threads" -models $models -netlist 1 \
    -out "$work/candidate" -files "$(realpath "$candidate_source") ${extra[*]}" > "$work/candidate.log" 2>&1 || return 5
  tools/lp_unit_equiv.sh "$work/golden" "$work/candidate" "$work/job" "$top" "clock: ['$clocks']" \
    "threads: $threads" "$@" > "$build/logs/$name.log" 2>&1
  local status=$?
  grep -E "^unit_equiv: (txeq|\[)" "$build/logs/$name.log" | sed 's/^/    /'
  return $status
}

# Units with gated banks: top, clocks, parameters, sources
gated_units=(
  "txeq_regs|pclk clk|FFT_POINTS=64|build/eco/src/rtl/txeq_sync.sv g125_lp/rtl/txeq_regs_apb.sv build/eco/src/rtl/txeq_regs_dsp.sv build/eco/src/rtl/txeq_regs.sv"
  "txeq_dfifo|wclk rclk||build/eco/src/rtl/txeq_sync.sv g125_lp/rtl/txeq_dfifo.sv"
  "txeq_blk|clk|FFT_POINTS=64|g125_lp/rtl/txeq_regfile_64x64.sv build/eco/src/rtl/txeq_blk.sv"
  "txeq_clip|clk||build/eco/src/rtl/txeq_booth_code.sv r2/rtl/txeq_mul_cs.sv r2/rtl/txeq_clip.sv"
  "txeq_eq|clk|FFT_POINTS=64|build/eco/src/rtl/txeq_booth_code.sv r2/rtl/txeq_mul_cs.sv g125_lp/rtl/txeq_ram_64x28.sv r2/rtl/txeq_eq.sv"
  "txeq_rbuf|clk|FFT_POINTS=64|g125_lp/rtl/txeq_regfile_64x64.sv r2/rtl/txeq_rbuf.sv"
  "txeq_rchk|clk||build/eco/src/rtl/txeq_booth_code.sv r2/rtl/txeq_mul_cs.sv r2/rtl/txeq_rchk.sv"
)

# Synthesize one unit with the gating of release 3.2 and prove it against its RTL
gated_unit_proof() {
  local top=$1
  local clocks=$2
  local parameters=$3
  local sources=$4
  local netlist=${5:-}
  local work=$build/gated_units/${top#txeq_}
  local files=()
  local source
  for source in $sources; do
    files+=("$root/$source")
  done
  mkdir -p "$work"
  gatesyn tools/lp_gated_unit_synth.tcl -top "$top" -clocks "$clocks" -parameters "$parameters" -threads "$threads" \
    -out "$work/syn" -files "${files[*]}" > "$work/synth.log" 2>&1 || { tail -3 "$work/synth.log"; return 5; }
  local candidate=$work/syn
  local job=$work/job
  if [ -n "$netlist" ]; then
    # The bad netlist is made from this unit's own netlist
    rm -rf "$work/bad"
    mkdir -p "$work/bad"
    cp -r "$work/syn/hints" "$work/bad/hints"
    python3 "$cases/drop_bank_reset.py" --reset rst --gate "$netlist" "$work/syn/unit.v" "$work/bad/unit.v" \
      | sed 's/^/    /' || return 5
    candidate=$work/bad
    job=$work/job_bad
  fi
  local clock_list
  clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
  local extra=("clock: [$clock_list]" "mode: replace" "clock_gates: as_enables" "threads: $threads")
  [ "$(echo $clocks | wc -w)" -gt 1 ] && extra+=("control_rule: off")
  tools/lp_unit_equiv.sh "$work/syn" "$candidate" "$job" "$top" "${extra[@]}" > "$job.out" 2>&1
  local status=$?
  echo "    $top: $(grep -cE '^\s*ICG\w+ \\?clockgate' "$candidate/unit.v") gates of synthesis, $(grep -o 'exit [0-9]* after [0-9]* s' "$job.out"), $(grep -o 'Verdict: [A-Z-]*' "$job.out")"
  return $status
}

verdict_line() {
  grep -hE "Verdict" "$@" 2>/dev/null | tail -1 | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //' | cut -c1-200
}

for check in "${checks[@]}"; do
  start=$SECONDS
  case $check in
    bench_regfile_64x64 | bench_regfile_32x46 | bench_ram_64x28)
      unit=txeq_${check#bench_}
      wrapper_bench "$check" "$unit" "g125_lp/rtl/$unit.sv"
      result $? "$check" "$(grep -h '_tb: PASS' "$build"/logs/"$check".*.log | sort -u | tr '\n' ' ')" ;;

    proof_regfile_64x64 | proof_regfile_32x46 | proof_ram_64x28)
      unit=txeq_${check#proof_}
      # 3.1 wrapper as the golden, 3.2 wrapper as the netlist, the macro model inside both
      unit_proof "$check" "$unit" "$old_rtl/$unit.sv" "g125_lp/rtl/$unit.sv" "mode: replace"
      result $? "$check" "$(verdict_line "$build/$check/job/equiv.log")" ;;

    proof_regs_apb)
      # 3.1 with its minor number set to 2 must equal 3.2
      mkdir -p "$build/regs_apb_31_minor2"
      sed -E "s/(RELEASE_ID = \{16'd1250, 8'd3, )8'd1\}/\18'd2}/" "$old_rtl/txeq_regs_apb.sv" \
        > "$build/regs_apb_31_minor2/txeq_regs_apb.sv"
      echo "lp_units: 3.1 against the scratch copy, every other line equal:"
      diff "$old_rtl/txeq_regs_apb.sv" "$build/regs_apb_31_minor2/txeq_regs_apb.sv" | sed 's/^/    /'
      unit_proof "$check" txeq_regs_apb "$build/regs_apb_31_minor2/txeq_regs_apb.sv" g125_lp/rtl/txeq_regs_apb.sv \
        "mode: replace"
      result $? "$check" "$(verdict_line "$build/$check/job/equiv.log")" ;;

    bench_regs_apb)
      status=0
      for seed in $seeds; do
        log=$build/logs/$check.$seed.log
        echo "lp_units: $check, seed $seed"
        tools/unit_sim.sh "$build/sim_$check" regs_apb_lockstep_tb +seed="$seed" build/eco/src/rtl/txeq_sync.sv \
          g125_lp/rtl/txeq_regs_apb.sv "$renamed/txeq_regs_apb_r31.sv" "$here/regs_apb_lockstep_tb.sv" > "$log" 2>&1 \
          && grep -q "regs_apb_tb: PASS" "$log" || status=1
        grep -E "regs_apb_tb: ([0-9]+ cycles|DIFFERENCE|FAIL)" "$log" | head -n 4 | sed 's/^/    /'
      done
      result $status "$check" "$(grep -h 'regs_apb_tb: PASS' "$build"/logs/"$check".*.log | sort -u)" ;;

    gated_banks_list)
      python3 scripts/gated_banks.py --syn "$syn_dir" --design g125_lp/design.json --expect 51 \
        -o "$build/gated_banks.tsv" 2> "$build/logs/$check.log"
      status=$?
      sed 's/^/    /' "$build/logs/$check.log"
      result $status "$check" "$(($(wc -l < "$build/gated_banks.tsv") - 1)) gates in $build/gated_banks.tsv" ;;

    proof_gated_units)
      status=0
      for row in "${gated_units[@]}"; do
        IFS='|' read -r top clocks parameters sources <<< "$row"
        gated_unit_proof "$top" "$clocks" "$parameters" "$sources" || status=1
      done
      result $status "$check" "each unit with gated banks proved against its RTL" ;;

    bad_proof_gated_unit)
      IFS='|' read -r top clocks parameters sources <<< "${gated_units[6]}"
      gated_unit_proof "$top" "$clocks" "$parameters" "$sources" 'clockgate$_4'
      [ $? -eq 1 ]
      result $? "$check (must be disproved)" "$(grep -h 'Found difference' "$build/gated_units/rchk/job_bad/equiv.log" |
        head -1 | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //') $(verdict_line "$build/gated_units/rchk/job_bad/equiv.log")" ;;

    proof_gated_banks)
      bash tools/lp_gated_equiv.sh "$syn_dir" "$build/gated" "$threads" "$chip_wall" > "$build/logs/$check.log" 2>&1
      status=$?
      grep -E "added|exit" "$build/logs/$check.log" | sed 's/^/    /'
      result $status "$check" "$(verdict_line "$build/gated/syn/equiv.log")" ;;

    # Bad inputs, each of which the check above it must refuse
    bad_bench_regfile)
      patched "$build/bad_regfile" "$cases/regfile_64x64_gate_inverted.patch"
      wrapper_bench "$check" txeq_regfile_64x64 "$build/bad_regfile/g125_lp/rtl/txeq_regfile_64x64.sv"
      status=$?
      line=$(grep -h "_tb: FAIL" "$build"/logs/"$check".*.log | head -1)
      [ $status -ne 0 ] && [ -n "$line" ]
      result $? "$check (must fail)" "$line" ;;

    bad_proof_regfile)
      patched "$build/bad_regfile" "$cases/regfile_64x64_gate_inverted.patch"
      unit_proof "$check" txeq_regfile_64x64 "$old_rtl/txeq_regfile_64x64.sv" \
        "$build/bad_regfile/g125_lp/rtl/txeq_regfile_64x64.sv" "mode: replace"
      [ $? -eq 1 ]
      result $? "$check (must be disproved)" "$(verdict_line "$build/$check/job/equiv.log")" ;;

    bad_proof_regs_apb)
      # 3.1 as it stands, minor 1, must differ from 3.2
      unit_proof "$check" txeq_regs_apb "$old_rtl/txeq_regs_apb.sv" g125_lp/rtl/txeq_regs_apb.sv "mode: replace"
      [ $? -eq 1 ]
      result $? "$check (must be disproved)" "$(grep -h 'Found difference' "$build/$check/job/equiv.log" | head -1 |
        sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //') $(verdict_line "$build/$check/job/equiv.log")" ;;

    bad_bench_regs_apb)
      patched "$build/bad_regs_apb" "$cases/regs_apb_coef0_reset.patch"
      log=$build/logs/$check.log
      tools/unit_sim.sh "$build/sim_$check" regs_apb_lockstep_tb +seed=1 build/eco/src/rtl/txeq_sync.sv \
        "$build/bad_regs_apb/g125_lp/rtl/txeq_regs_apb.sv" "$renamed/txeq_regs_apb_r31.sv" \
        "$here/regs_apb_lockstep_tb.sv" > "$log" 2>&1
      status=$?
      grep -m 2 "regs_apb_tb: DIFFERENCE" "$log" | sed 's/^/    /'
      line=$(grep -h "regs_apb_tb: FAIL" "$log" | head -1)
      [ $status -ne 0 ] && [ -n "$line" ]
      result $? "$check (must fail)" "$line" ;;

    bad_proof_gated_banks)
      # Only a disproof counts, because the good netlist also ends with no answer (exit 2)
      python3 "$cases/drop_bank_reset.py" "$syn_dir/txeq.v" "$build/txeq_reset_dropped.v" | sed 's/^/    /'
      bash tools/lp_gated_equiv.sh "$syn_dir" "$build/gated_bad" "$threads" "$chip_wall" "$build/txeq_reset_dropped.v" \
        > "$build/logs/$check.log" 2>&1
      status=$?
      grep -E "exit" "$build/logs/$check.log" | sed 's/^/    /'
      grep -h 'suspect' "$build/gated_bad/syn/equiv.log" | head -2 | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] /    /'
      [ $status -eq 1 ]
      result $? "$check (must be disproved, exit $status)" "$(grep -h 'Found difference' "$build/gated_bad/syn/equiv.log" |
        head -1 | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //') $(verdict_line "$build/gated_bad/syn/equiv.log")" ;;

    *)
      echo "lp_units: unknown check $check"
      failed=$((failed + 1)) ;;
  esac
  echo "lp_units: $check took $((SECONDS - start)) s"
done

echo "lp_units: $passed passed, $failed failed"
[ $failed -eq 0 ]
