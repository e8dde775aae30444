#!/bin/bash
# Layout gate self-test
set -u
build=$1
work=$build/gate_test
passed=0
failed=0

# Run the gate on a copy, expecting the given exit
expect() {
  local want=$1 label=$2
  python3 scripts/check_layout_gate.py $work signoff/pending > $work/$label.log 2>&1
  local got=$?
  if { [ $want -eq 0 ] && [ $got -eq 0 ]; } || { [ $want -ne 0 ] && [ $got -ne 0 ]; }; then
    echo "gate test: $label as expected (exit $got)"
    passed=$((passed + 1))
  else
    echo "gate test: $label NOT as expected (exit $got)"
    failed=$((failed + 1))
  fi
}

# Copy the real reports
fresh() {
  rm -rf $work
  mkdir -p $work
  cp $build/final.summary.rpt $build/final.gate.rpt $build/grt.overflow.rpt $work/
}

fresh
expect 0 clean

# Spoil the setup slack of one scene
fresh
sed -i 's/^func_slow setup_wns [^ ]*/func_slow setup_wns -3.0/' $work/final.summary.rpt
expect 1 negative_setup

# Spoil the router count
fresh
sed -i 's/^router_violations .*/router_violations 2/' $work/final.gate.rpt
expect 1 router_violations

# Leave a gcell edge over capacity after repair
fresh
sed -i 's/^repaired_route_edges .*/repaired_route_edges 1/' $work/grt.overflow.rpt
expect 1 global_route_overflow

# Leave a net unrouted
fresh
sed -i 's/^unrouted_nets .*/unrouted_nets 1/' $work/final.gate.rpt
expect 1 unrouted_net

# Drop a line of the report
fresh
sed -i '/^unconnected_supply_pins/d' $work/final.gate.rpt
expect 1 missing_line

echo "$passed passed, $failed failed"
test $failed -eq 0
