#!/bin/bash
# Tools that the build and checks need

# Stop at once if one is missing
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator yosys sby yices-smt2 python3 magick make; do
  if ! command -v $tool >/dev/null; then
    echo "require: FAIL, $tool is not installed"
    exit 1
  fi
done
echo "require: every tool is installed"
