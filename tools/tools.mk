# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Pin every tool run to its share of the machine
THREADS ?= 8
CPUS ?= 0-7
PIN_CPUS = taskset -c $(CPUS)

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTHESIZE = $(PIN_CPUS) $(GATESYN) tools/synth.tcl

# Print the cell count and the timing estimate of a synthesis log
SYNTH_SUMMARY = grep -E "FLOW-040|FLOW-046"

# Synthesis from a copy of tools/synth.tcl that also writes the operator choices
# (SYNTH_VARIANT choices), or builds the operators as an earlier run's choices tell
# (SYNTH_VARIANT like); SYNTHESIZE_COPY runs the copy
SYNTH_VARIANT = tools/synth_variant.sh
SYNTHESIZE_COPY = $(PIN_CPUS) $(GATESYN)
# Print how many operators and registers followed the earlier choices
SYNTH_FOLLOWED = grep -E "FLOW-063"

# Place and route: one script a stage, run to its end
# The stages reach the tool's own commands through the hooks
RUN_STAGE = TOOL_HOOKS=tools/pnr_hooks.tcl $(PIN_CPUS) $(LAYPNR) -exit

# Simulation and equivalence
SIMULATE = $(PIN_CPUS) $(POPPY) sim
PROVE = $(PIN_CPUS) $(EQCHECK) --config
