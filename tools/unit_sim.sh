#!/usr/bin/env bash
# Unit testbench run in the simulator
# Arguments: WORKDIR TOP, then NAME=VALUE parameters, +plusargs and source files.
set -euo pipefail
workdir=$1
top=$2
shift 2
args=()
for word in "$@"; do
  case "$word" in
    +*) args+=("$word") ;;
    *=*) args+=(-G "$word") ;;
    *) args+=("$(realpath "$word")") ;;
  esac
done
mkdir -p "$workdir"
cd "$workdir"
exec poppy sim --top "$top" --threads 1 --seed 1 "${args[@]}"
