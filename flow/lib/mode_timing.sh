#!/bin/bash
# Times one stage of a level in every mode, one session a mode side by side
# usage: flow/lib/mode_timing.sh LEVEL STAGE OPENROAD MODE...
set -u
level=$1
stage=$2
openroad=$3
shift 3
build=build/$level
mkdir -p $build/logs $build/reports

for mode in "$@"; do
  LEVEL=$level MODE=$mode STAGE=$stage $openroad -threads 2 -no_init -no_splash -exit flow/lib/mode_timing.tcl \
    > $build/logs/${stage}_$mode.log 2>&1 &
done
failed=0
for job in $(jobs -p); do
  wait $job || failed=1
done

summary=$build/reports/$stage.modes.txt
: > $summary
for mode in "$@"; do
  if ! grep -h "^MODE" $build/logs/${stage}_$mode.log >> $summary; then
    echo "mode_timing: no figures for $mode in $build/logs/${stage}_$mode.log"
    failed=1
  fi
done
cat $summary
exit $failed
