#!/bin/bash
# Hold buffer recovery self-test
# Usage: test_recovery.sh BUILD FLOW, with RUN_STAGE set to the command line that runs a stage script
set -u
build=$1
flow=$2
work=$build/recover_test
passed=0
failed=0
rm -rf $work
mkdir -p $work

# Judge a case by its exit status and one line of its log
judge() {
  local label=$1 want=$2 got=$3 pattern=$4 log=$5
  if [ $got -eq $want ] && grep -Eq -- "$pattern" $log; then
    echo "recover test: $label as expected (exit $got)"
    passed=$((passed + 1))
  else
    echo "recover test: $label NOT as expected (exit $got, see $log)"
    failed=$((failed + 1))
  fi
}

# Run the stage on the routed database with settings changed in a copy of the flow
spoiled() {
  local label=$1
  shift
  mkdir -p $work/$label
  cp -r $flow $work/$label/flow
  for setting in "$@"; do
    sed -i "s/^set ${setting%% *} .*/set $setting/" $work/$label/flow/config.tcl
    grep -q "^set $setting\$" $work/$label/flow/config.tcl || { echo "recover test: $label cannot set $setting"; return 1; }
  done
  echo "recover test: running $label ($*)"
  FLOW_DIR=$work/$label/flow STAGE_INPUT=$build/route.odb STAGE_OUTPUT=$work/$label/recover \
    timeout --kill-after=10 900 env $RUN_STAGE $work/$label/flow/recover.tcl > $work/$label/recover.log 2>&1
}

# Figures and report lines
echo "recover test: running the figure checks"
tclsh scripts/test_recovery.tcl $flow > $work/figures.log 2>&1
judge figures 0 $? '^recovery figures: PASS' $work/figures.log

# A margin that no buffer meets must skip the removal, so that remove_buffers never runs without instances
spoiled no_buffer "recovery_hold_margin 1e6"
judge no_buffer 0 $? 'no hold buffer can go, so none is removed' $work/no_buffer/recover.log

# Every buffer removed and the repair held off must end in a hold miss
spoiled hold_miss "recovery_hold_margin -1000" "routed_hold_margin -1000"
judge hold_miss 1 $? 'recover: .*hold WNS -' $work/hold_miss/recover.log

echo "recover test: $passed passed, $failed failed"
test $failed -eq 0
