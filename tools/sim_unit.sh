#!/usr/bin/env bash
# Unit bench run in Poppy
#   tools/sim_unit.sh FILELIST TOP CACHE [ARGUMENTS...]
# ARGUMENTS pass through, for example -Irtl, plusargs, or a random two-state
# start given as --two-state=random:N --two-state-module MODULE.
set -u
filelist=$1
top=$2
cache=$3
shift 3

exec poppy sim -f "$filelist" --top "$top" --seed 1 --cache "$cache" --build-threads 2 "$@"
