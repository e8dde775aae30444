#!/bin/bash
# Equivalence of a netlist with the RTL

set -e -o pipefail

# eqcheck refuses paths through links and inputs in its working folder, so it runs in the
# real folder with every input one folder below.
work=$(realpath -m "$1")
netlist=$2
platform=$(realpath "$PLATFORM_DIR")
libraries=$platform/lib/NLDM
threads=${CHECK_THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-1800}

# Check the inputs
for file in $RTL_FILES "$netlist" "$SYNTH_SDC" tools/synth.tcl; do
  if [ ! -f "$file" ]; then
    echo "equivalence: FAIL, missing input $file"
    exit 5
  fi
done
liberty=("$libraries/fakeram7_256x32.lib" "$libraries/fakeram_256x128.lib")
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    liberty+=($(ls "$libraries"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1))
  done
done
if [ ${#liberty[@]} -ne 17 ]; then
  echo "equivalence: FAIL, found ${#liberty[@]} of 17 Liberty files in $libraries"
  exit 5
fi

mkdir -p "$work/in"
rm -rf "$work"/eqcheck.work.* "$work/in/reference.v" "$work/in/reference.v.boxes" "$work/report.json" "$work/eqcheck.log"
cp "$netlist" "$work/in/netlist.v"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: writing the reference from $(echo $RTL_FILES | wc -w) RTL files"
gatesyn ref --top leakage_canceller --threads "$threads" \
  --lib "$libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --lib "$libraries/fakeram7_256x32.lib" --lib "$libraries/fakeram_256x128.lib" \
  --remove-port scan_out --findings "$work/in/reference.findings" \
  -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 || {
  tail -20 "$work/reference.log"
  echo "equivalence: FAIL, the reference could not be written"
  exit 4
}
if grep -q "^stop" "$work/in/reference.findings"; then
  grep "^stop" "$work/in/reference.findings"
  echo "equivalence: FAIL, the reference was refused"
  exit 4
fi
grep -Ev "^(wire|module|file|memory) " "$work/in/reference.findings" | sed 's/^/equivalence: reference finding: /' || true

# Rerun synthesis with its inner stages, which guide the search
# The stages come from a copy of the flow's synthesis script, and its netlist is compared with
# the flow's, so that the hints describe the netlist that the layout started from.
lanes=${LANES:-8}
if [ "$lanes" != 8 ]; then
  echo "equivalence: FAIL, the reference takes the RTL's default LANES = 8, not $lanes"
  exit 5
fi
# A netlist that no synthesis run wrote, such as the base with a metal-only patch, gets no hints:
# the changed RTL's stages name nets that the patched base lacks, and they misled the search.
hints="hints: ['in/stages']"
synthesis=$work/synthesis
rm -rf "$synthesis" "$work/in/stages"
if [ "${EQUIVALENCE_HINTS:-1}" = 0 ]; then
  hints=""
  echo "equivalence: no synthesis hints, since the netlist is not one that synthesis wrote"
else
mkdir -p "$synthesis"
# A netlist built like an earlier run's operator choices (SYNTH_LIKE) gets its stages from such a build
like=""
if [ -n "${SYNTH_LIKE:-}" ]; then
  if [ ! -f "$SYNTH_LIKE" ]; then
    echo "equivalence: FAIL, missing choices $SYNTH_LIKE"
    exit 5
  fi
  like=' -like $::env(SYNTH_LIKE)'
  echo "equivalence: the stages' synthesis builds its operators as $SYNTH_LIKE tells"
fi
sed "s/^synthesize\$/synthesize$like -stages \$::env(SYNTH_STAGES)/" tools/synth.tcl > "$synthesis/synth.tcl"
if [ "$(grep -c '^synthesize.* -stages' "$synthesis/synth.tcl")" != 1 ]; then
  echo "equivalence: FAIL, tools/synth.tcl has no single synthesize line to add the stages to"
  exit 5
fi
echo "equivalence: synthesizing again for the stages"
PLATFORM_DIR=$PLATFORM_DIR THREADS=$threads DESIGN_TOP=leakage_canceller LANES=$lanes RTL_FILES="$RTL_FILES" \
  SDC_FILE=$SYNTH_SDC SYNTH_DIR=$synthesis SYNTH_NETLIST=$synthesis/leakage_canceller.v \
  SYNTH_STAGES=$work/in/stages gatesyn "$synthesis/synth.tcl" > "$synthesis/synth.log" 2>&1 || {
  tail -20 "$synthesis/synth.log"
  echo "equivalence: FAIL, synthesis for the stages stopped"
  exit 5
}
if [ ! -f "$work/in/stages/hints.lec" ]; then
  echo "equivalence: FAIL, synthesis wrote no hints.lec"
  exit 5
fi
if [ -n "$SYNTH_NETLIST" ] && cmp -s "$synthesis/leakage_canceller.v" "$SYNTH_NETLIST"; then
  echo "equivalence: the stages' synthesis gives the flow's netlist $SYNTH_NETLIST byte for byte"
else
  echo "equivalence: note, the stages' synthesis differs from the flow's netlist ${SYNTH_NETLIST:-(none given)}"
fi
fi

# Hold scan off and list both clocks
# The two clocks are asynchronous, so control_rule is off and crossings stay with the crossing check.
quoted=$(printf "'%s', " "${liberty[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
$hints
verilog_design1_top: 'leakage_canceller'
verilog_design2_top: 'leakage_canceller'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
EOF

echo "equivalence: proving $netlist, budget $budget s, $threads threads"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
# Hand on the status: 0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or broken
echo "equivalence: eqcheck exit status $status"
exit $status
