# Simulation and equivalence commands of the project checks

POPPY ?= poppy

# Keep every check to four threads on its own cores
CHECK_THREADS ?= 4
CHECK_CPUS ?= 8-11
CHECK_PIN = taskset -c $(CHECK_CPUS)

# Four-state simulation: file list, top, seed, further options
simulate = $(CHECK_PIN) $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4)
SIM_INCLUDE = +incdir+
# Gate-level runs take the cells' functions only, from unknown power-up values
SIM_GATE_LEVEL = -nospecify
# A failing bench ends with exit 1
SIM_FAILED_EXIT = 1

# Equivalence: working folder, netlist
prove = $(CHECK_PIN) env RTL_FILES="$(CHECK_RTL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) \
  LANES=$(LANES) SYNTH_SDC=constraints/func.sdc SYNTH_NETLIST=$(GATE_NETLIST) \
  EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) EQUIVALENCE_HINTS=$(EQUIVALENCE_HINTS) SYNTH_LIKE=$(EQUIVALENCE_LIKE) \
  tools/equivalence.sh $(1) $(2)
EQUIVALENCE_BUDGET ?= 1800
EQUIVALENCE_HINTS ?= 1
EQUIVALENCE_LIKE ?=
EQUIVALENCE_LIMIT ?= 2100
EQUIVALENT_LINE = Verdict: EQUIVALENT \(exit 0\)
DIFFERENT_LINE = Verdict: NOT-EQUIVALENT \(exit 1\)
DIFFERENT_EXIT = 1

.PHONY: eqcheck eqcheck-selftest eqcheck-selftest-datapath
eqcheck: equivalence
eqcheck-selftest: equivalence-selftest
eqcheck-selftest-datapath: equivalence-selftest-datapath
