#!/usr/bin/env bash
# Unit bench run in Poppy
#   tools/sim_unit.sh FILELIST TOP CACHE START [ARGUMENTS...]
# START is x for a four-state run, or SEED:MODULE for a random two-state start
# of MODULE. ARGUMENTS pass through, for example -Irtl and plusargs.
set -u
filelist=$1
top=$2
cache=$3
start=$4
shift 4

start_options=()
if [ "$start" != "x" ]; then
  start_options=(--two-state=random:"${start%%:*}" --two-state-module "${start#*:}")
fi

exec poppy sim -f "$filelist" --top "$top" --seed 1 --cache "$cache" --build-threads 2 "${start_options[@]}" "$@"
