#!/usr/bin/env bash
# Check benches in the simulator
set -u

# take FILELIST TOP WORK KIND PLUSARGS..., KIND being rtl or gates
filelist=$1
top=$2
work=$3
kind=$4
shift 4

# Cell models run without their specify blocks, whose zero delays add nothing.
kind_options=()
if [ "$kind" = "gates" ]; then
  kind_options=(-nospecify)
fi

mkdir -p "$work"
exec poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps --cache "$work/cache" \
  --build-threads 4 --threads 4 "${kind_options[@]}" "$@"
