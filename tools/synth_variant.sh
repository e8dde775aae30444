#!/bin/bash
# Write a copy of tools/synth.tcl for the metal-only change
#   choices OUT: also writes the operator choices of the run to $SYNTH_CHOICES
#   like OUT:    builds the operators as $SYNTH_LIKE tells, and writes its own choices too
# The copy differs from tools/synth.tcl only on its single synthesize line.

set -e -o pipefail
kind=$1
out=$2
case "$kind" in
  choices) line='synthesize\nreport_choices > $::env(SYNTH_CHOICES)' ;;
  like)    line='synthesize -like $::env(SYNTH_LIKE)\nreport_choices > $::env(SYNTH_CHOICES)' ;;
  *) echo "synthesis variant: FAIL, unknown kind '$kind'"; exit 2 ;;
esac
if [ "$(grep -c '^synthesize$' tools/synth.tcl)" != 1 ]; then
  echo "synthesis variant: FAIL, tools/synth.tcl has no single plain synthesize line"
  exit 2
fi
mkdir -p "$(dirname "$out")"
sed "s/^synthesize\$/$(printf '%s' "$line" | sed 's/[&/]/\\&/g')/" tools/synth.tcl > "$out.new"
if [ "$(grep -c '^report_choices > ' "$out.new")" != 1 ]; then
  echo "synthesis variant: FAIL, the copy does not write the choices once"
  exit 2
fi
mv "$out.new" "$out"
