#!/usr/bin/env bash
# Testbench run in Poppy
set -u

# take FILELIST TOP SEED START PLUSARGS..., START being x (four states) or N (random two-state start of fde_rx)
filelist=$1
top=$2
seed=$3
start=$4
shift 4

start_options=()
if [ "$start" != "x" ]; then
  start_options=(--two-state=random:"$start" --two-state-module fde_rx)
fi

exec poppy sim -f "$filelist" --top "$top" --seed "$seed" \
  --cache build/tb/poppy_cache --build-threads 4 "${start_options[@]}" "$@"
