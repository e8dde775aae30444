#!/bin/bash
# Testbench runs at LANES = 4

set -o pipefail

out=${LANES4_DIR:-build/lanes4}
threads=${THREADS:-4}

# Tell the testbench the size it checks against; EXPECT_LANES=8 makes every run fail on purpose
expect_lanes=${EXPECT_LANES:-4}
run_limit=${RUN_LIMIT:-60}
top_file=rtl/leakage_canceller.v

# Read the file list, the bench and the clock period from the design file
design=${LANES4_DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "lanes4: FAIL, no design file $design"
  exit 1
fi
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") || exit 1
bench_top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])") || exit 1
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") || exit 1
period_ns=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || exit 1
mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('$design'))['bench']['plusargs']]")
if [ ${#runs[@]} -eq 0 ]; then
  echo "lanes4: FAIL, $design lists no bench runs"
  exit 1
fi

# Stop on a missing source
for file in $rtl_files $bench_files; do
  if [ ! -f "$file" ]; then
    echo "lanes4: FAIL, missing $file"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done
echo "lanes4: sources of $design"

# Copy the RTL and change the default of the top's parameter
rm -rf "$out"
mkdir -p "$out/rtl" "$out/logs"
copies=""
for file in $rtl_files; do
  cp "$file" "$out/rtl/" || exit 1
  copies="$copies $out/rtl/$(basename "$file")"
done
top_copy=$out/rtl/$(basename $top_file)
sed -i 's/^\(  parameter LANES = \)8$/\14/' "$top_copy"
if ! grep -q '^  parameter LANES = 4$' "$top_copy"; then
  echo "lanes4: FAIL, no line 'parameter LANES = 8' to change in $top_file"
  exit 1
fi
echo "lanes4: RTL copied to $out/rtl with LANES = 4 (generated, not kept in the repository)"

# Build the unchanged testbench against the copy
echo "lanes4: building with $threads threads, log $out/build.log"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module "$bench_top" \
    -Mdir "$out/obj" tb/models/*.v $copies $bench_files > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "lanes4: FAIL, the build stopped"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "lanes4: built in $(( $(date +%s) - start )) s"

# Run each entry and judge its log
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/logs/$name.log
  start=$(date +%s.%N)
  timeout --kill-after=5 "$run_limit" "$out/obj/V$bench_top" $run "+lanes=$expect_lanes" "+period_ns=$period_ns" \
    > "$log" 2>&1
  status=$?
  seconds=$(printf '%.2f' "$(echo "$(date +%s.%N) - $start" | bc)")
  figures=$(grep -E '^FIGURE (cycles_per_bin|latency_cycles) ' "$log" | awk '{printf " %s %s", $2, $3}')
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    verdict="FAIL, timed out"
  elif [ $status -ne 0 ]; then
    verdict="FAIL, exit status $status"
  elif grep -q '^BENCH FAIL' "$log" || grep -q '^%Error' "$log"; then
    verdict="FAIL, $(grep -m1 -E '^(ERROR|%Error)' "$log" | cut -c1-160)"
  elif ! grep -q '^BENCH PASS$' "$log"; then
    verdict="FAIL, no BENCH PASS line"
  else
    verdict="PASS"
  fi
  echo "lanes4: $name +lanes=$expect_lanes: $verdict (${seconds} s)$figures"
  if [ "$verdict" = "PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test $failed -eq 0
