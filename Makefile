# Leakage canceller build

include tools/tools.mk

DESIGN := leakage_canceller
LANES ?= 8

# Levels: the 1474.56 MHz grade and the 1720.32 MHz grade of the same RTL, each with its design description,
# core period, flow settings, build folder, views and sign-off configuration
LEVELS := leakage_canceller leakage_canceller_1720
LEVEL ?= leakage_canceller
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
LEVEL_DESIGN_leakage_canceller := design.json
LEVEL_DESIGN_leakage_canceller_1720 := design_1720.json
LEVEL_DESIGN := $(LEVEL_DESIGN_$(LEVEL))
LEVEL_SDC := constraints/levels/$(LEVEL).sdc
LEVEL_BUILD := build/$(LEVEL)
# The outline is sized at the first level, and the second level keeps it
LEVEL_OUTLINE_leakage_canceller := 1
LEVEL_OUTLINE_leakage_canceller_1720 := 0
export OUTLINE_SIZED_HERE := $(LEVEL_OUTLINE_$(LEVEL))
LEVEL_IMAGE_leakage_canceller := doc/images/layout.png
LEVEL_IMAGE_leakage_canceller_1720 := doc/images/layout_1720.png
export LEVEL LEVEL_SDC

# The ASAP7 platform of OpenROAD-flow-scripts, where the machine installs it unless FLOW_HOME says otherwise
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= $(LEVEL_BUILD)/flow
FLOW := flow/$(DESIGN)
LEVEL_CONFIG := $(FLOW)/levels/$(LEVEL).tcl
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(LEVEL_DESIGN)'))['files']))")
SDC_FILES := $(LEVEL_SDC) constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

export PLATFORM_DIR THREADS
export DESIGN_TOP := $(DESIGN)
export FLOW_DIR := $(FLOW)

.PHONY: all synth floorplan pdn scan place cts grt route recover base final gds views checks clean FORCE
.DELETE_ON_ERROR:

all: views

# A metal-only change on the base layers of the last release starts with eco/rtl.patch (eco/eco.mk)
ECO_CHANGE := $(wildcard eco/rtl.patch)

# Stage order and what each stage reads besides the database before it
# The last stage writes the final layout, or, for a metal-only change, the base layers that the change patches
LAST_STAGE := $(if $(ECO_CHANGE),base,final)
STAGES := floorplan pdn scan place cts grt route recover $(LAST_STAGE)
STAGE_SCRIPT_floorplan := floorplan.tcl
STAGE_SCRIPT_$(LAST_STAGE) := finish.tcl
previous_floorplan := synth/$(DESIGN)
previous_pdn := floorplan
previous_scan := pdn
previous_place := scan
previous_cts := place
previous_grt := cts
previous_route := grt
previous_recover := route
previous_$(LAST_STAGE) := recover
extra_floorplan := $(FLOW)/pins.tcl
extra_place := $(FLOW)/scan.tcl $(FLOW)/spares.tcl $(FLOW)/report.tcl
extra_cts := $(FLOW)/scan.tcl $(FLOW)/report.tcl tools/pnr_hooks.tcl
extra_grt := $(FLOW)/report.tcl tools/pnr_hooks.tcl
extra_route := $(FLOW)/report.tcl tools/pnr_hooks.tcl
extra_recover := $(FLOW)/report.tcl tools/pnr_hooks.tcl
extra_$(LAST_STAGE) := $(FLOW)/report.tcl $(FLOW)/ir.tcl tools/pnr_hooks.tcl

stage_script = $(FLOW)/$(or $(STAGE_SCRIPT_$(1)),$(1).tcl)
stage_input = $(if $(filter floorplan,$(1)),$(SYNTH_NETLIST),$(BUILD)/$(previous_$(1)).odb)
stage_inputs = $(call stage_input,$(1)) $(call stage_script,$(1)) $(extra_$(1)) \
  $(FLOW)/setup.tcl $(FLOW)/config.tcl $(LEVEL_CONFIG) $(SDC_FILES)

# Record the content of a stage's inputs; the record only changes, and so reruns the stage, when a hash does
$(BUILD)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@echo "settings $(SETTINGS_$*)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
INPUTS_synth = $(RTL_FILES) tools/synth.tcl $(SDC_FILES) tools/tools.mk
SETTINGS_synth = LANES=$(LANES) LEVEL=$(LEVEL)
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/hash/synth.sha256
	@mkdir -p $(@D)
	DESIGN_TOP=$(DESIGN) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  SYNTH_DIR=$(@D) SYNTH_NETLIST=$@ $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# Layout stages, each from the database of the one before
# A stage waits for the database before it, but reruns only when the hash record of its inputs changes.
define layout_stage
INPUTS_$(1) = $$(call stage_inputs,$(1))
$(1): $$(BUILD)/$(1).odb
$$(BUILD)/hash/$(1).sha256: | $$(call stage_input,$(1))
$$(BUILD)/$(1).odb: $$(BUILD)/hash/$(1).sha256 | $$(call stage_input,$(1))
	@mkdir -p $$(@D)
	STAGE_INPUT=$$(if $$(filter floorplan,$(1)),netlist,$$(call stage_input,$(1))) SYNTH_NETLIST=$$(SYNTH_NETLIST) \
	  STAGE_OUTPUT=$$(BUILD)/$(1) $$(RUN_STAGE) $$(call stage_script,$(1)) > $$(BUILD)/$(1).log 2>&1 || (tail -20 $$(BUILD)/$(1).log; exit 1)
	@test -f $$@
	@if [ -f $$(BUILD)/$(1).summary.rpt ]; then cat $$(BUILD)/$(1).summary.rpt; fi
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

gds: final

# ECO on the final database: ECO_EDITS names a script of edits, else timing is repaired
ECO_EDITS ?=
.PHONY: eco
eco: $(BUILD)/final.odb
	STAGE_INPUT=$(BUILD)/final.odb ECO_SPEF=$(BUILD)/final.spef ECO_EDITS=$(ECO_EDITS) STAGE_OUTPUT=$(BUILD)/eco \
	  $(RUN_STAGE) $(FLOW)/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)
	@cat $(BUILD)/eco.summary.rpt

# Views for integration, their manifest and the integration checks
include handoff.mk

# A metal-only change on the base layers of the last release
ifneq ($(ECO_CHANGE),)
include eco/eco.mk
endif

# Layout checks
OPENROAD ?= openroad
PYTHON ?= python3
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) QT_QPA_PLATFORM=offscreen
CHECK_MODES := func shift
CHECK_CORNERS := SS TT FF

.PHONY: check-floorplan check-clock check-mirror check-vt test-checks
checks: check-floorplan check-clock check-mirror check-vt

check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/place.odb $(BUILD)/final.odb
	$(CHECK_ENV) LAYOUT_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan $(OPENROAD) -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) LAYOUT_DEF=$(BUILD)/place.def CHECK_STAGE=placed $(OPENROAD) -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) LAYOUT_DEF=$(BUILD)/final.def CHECK_STAGE=final $(OPENROAD) -exit scripts/check_floorplan.tcl

check-clock: $(BUILD)/final.odb
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(BUILD)/check_clock_$${mode}_$${corner}.log; \
	  $(CHECK_ENV) LAYOUT_DEF=$(BUILD)/final.def LAYOUT_SPEF=$(BUILD)/final.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    $(OPENROAD) -exit scripts/check_clock.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(clock check|FAIL|Error)" $$log; test $$status -eq 0 || exit 1; \
	done; done

check-mirror: $(BUILD)/final.odb
	$(PYTHON) scripts/check_pin_mirror.py $(BUILD)/final.def

# Layout picture of the README
.PHONY: layout-image
layout-image: $(BUILD)/final.odb
	$(CHECK_ENV) LAYOUT_DEF=$(BUILD)/final.def LAYOUT_IMAGE=$(LEVEL_IMAGE_$(LEVEL)) $(OPENROAD) -exit scripts/layout_image.tcl

# Setup paths of a stage by class, on estimated wires up to global route and extracted wires after
PATH_STAGE ?= place
PATH_SPEF := $(if $(filter final,$(PATH_STAGE)),$(BUILD)/final.spef)
PATH_TREE := $(if $(filter floorplan pdn scan place,$(PATH_STAGE)),0,1)
.PHONY: path-classes
path-classes: $(BUILD)/$(PATH_STAGE).odb
	@mkdir -p $(LEVEL_BUILD)/classes
	$(CHECK_ENV) LAYOUT_DEF=$(BUILD)/$(PATH_STAGE).def LAYOUT_SPEF=$(PATH_SPEF) CLOCK_TREE_BUILT=$(PATH_TREE) SLACK_BOUND=100 \
	  PATH_REPORT=$(LEVEL_BUILD)/classes/$(PATH_STAGE).json $(PIN_CPUS) $(OPENROAD) -exit scripts/path_classes.tcl \
	  > $(LEVEL_BUILD)/classes/$(PATH_STAGE).log 2>&1 || (tail -20 $(LEVEL_BUILD)/classes/$(PATH_STAGE).log; exit 1)
	$(PYTHON) scripts/path_classes.py $(LEVEL_BUILD)/classes/$(PATH_STAGE).json --label "$(LEVEL) $(PATH_STAGE)" \
	  | tee $(LEVEL_BUILD)/classes/$(PATH_STAGE).txt

check-vt: $(BUILD)/final.odb
	$(PYTHON) scripts/check_vt_share.py $(BUILD)/final.def

# Each check must fail on a copy of the layout that the test spoils itself
test-checks: $(BUILD)/place.odb $(BUILD)/final.odb
	$(CHECK_ENV) OPENROAD=$(OPENROAD) $(PYTHON) scripts/test_layout_checks.py $(BUILD)

clean:
	rm -rf $(BUILD)

# Routed layout gate: what must be zero, and what signoff/pending may hold
.PHONY: check-gate test-gate
checks: check-gate
check-gate: $(BUILD)/final.odb
	$(PYTHON) scripts/check_layout_gate.py $(BUILD) signoff/pending

test-gate: $(BUILD)/final.odb
	bash scripts/test_layout_gate.sh $(BUILD)

# The hold buffer recovery must stop on spoiled settings and figures
.PHONY: test-recover
test-recover: $(BUILD)/route.odb
	RUN_STAGE="$(RUN_STAGE)" bash scripts/test_recovery.sh $(BUILD) $(FLOW)

# Start of sign-off's frozen check: an extract of the release 1.2 DEF, with its checksum
FROZEN_START := signoff/start/release_1_2.def
FROZEN_MACROS := --macro fakeram7_256x32 --macro fakeram_256x128
.PHONY: check-frozen-start frozen-start test-frozen-start
check-frozen-start:
	cd $(dir $(FROZEN_START)) && sha256sum --check --strict $(notdir $(FROZEN_START:.def=.sha256))

# Write the extract again from the release 1.2 DEF (the DEF view that make views writes at commit 1c9ca8e)
frozen-start:
	@test -n "$(RELEASE_DEF)" || { echo "frozen start: FAIL, give the release 1.2 DEF as RELEASE_DEF"; exit 1; }
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/frozen_start.py $(RELEASE_DEF) $(BUILD)/frozen_start.def --release 1.2 $(FROZEN_MACROS)
	cmp $(BUILD)/frozen_start.def $(FROZEN_START)

# The extract must fail on a DEF without rows
test-frozen-start:
	@mkdir -p $(BUILD)/frozen_start_test
	grep -v "^ROW " $(FROZEN_START) > $(BUILD)/frozen_start_test/no_rows.def
	tests/run_check.sh --expect-exit 1 test-frozen-start 60 $(BUILD)/frozen_start_test/no_rows.log \
	  '^frozen start: FAIL, .* has no rows' -- \
	  $(PYTHON) scripts/frozen_start.py $(BUILD)/frozen_start_test/no_rows.def $(BUILD)/frozen_start_test/out.def \
	  --release 1.2 $(FROZEN_MACROS)

# Mode constraints hold no level's period as a number, since every bound of one core period follows the level
MODE_SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/shift.sdc constraints/model.sdc
.PHONY: check-period-literals test-period-literals
check-period-literals:
	$(PYTHON) scripts/check_period_literals.py --levels constraints/levels $(MODE_SDC_FILES)

# The check must fail on a copy of the functional constraints with one crossing bound written as 678
test-period-literals:
	@mkdir -p $(LEVEL_BUILD)/period_literals
	sed 's/^set_max_delay $$::clk_period -ignore_clock_latency -from \[get_clocks clk\]/set_max_delay 678 -ignore_clock_latency -from [get_clocks clk]/' \
	  constraints/func.sdc > $(LEVEL_BUILD)/period_literals/func.sdc
	! cmp -s constraints/func.sdc $(LEVEL_BUILD)/period_literals/func.sdc
	tests/run_check.sh --expect-exit 1 test-period-literals 60 $(LEVEL_BUILD)/period_literals/check.log \
	  '^period literals: FAIL, .*func.sdc:[0-9]+ holds the period 678' -- \
	  $(PYTHON) scripts/check_period_literals.py --levels constraints/levels $(LEVEL_BUILD)/period_literals/func.sdc

# Sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-function signoff-early feeds
feeds: $(BUILD)/final.odb
	$(PYTHON) scripts/feed_points.py $(BUILD)/final.VDD.feeds.csv $(BUILD)/final.VSS.feeds.csv signoff/$(LEVEL).feeds.toml

# Mutants and coverage judge the RTL and bench that both levels share, so the second level leaves them to the first
FUNCTION_CHECKS_leakage_canceller := lock,design,bench,mutants,coverage
FUNCTION_CHECKS_leakage_canceller_1720 := lock,design,bench
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS_$(LEVEL)) -j $(SIGNOFF_JOBS) --out $(LEVEL_BUILD)/signoff-function

signoff-early: $(BUILD)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(LEVEL_BUILD)/signoff-early

# Both levels, one after the other, each to its verdict and the checks after it
.PHONY: signoff-level views-all
signoff:
	@for level in $(LEVELS); do $(MAKE) LEVEL=$$level signoff-level || exit 1; done

views-all:
	@for level in $(LEVELS); do $(MAKE) LEVEL=$$level views || exit 1; done

# The integration checks, the hold-fix table and the worst paths read the sign-off's report, so they come after it
SIGNOFF_FLAGS ?=
signoff-level: check-frozen-start check-period-literals views checks check-spares test-spares check-models project-checks prove-clear-rule prove-clear-rule-selftest \
  prove-stage-gates prove-stage-gates-selftest prove-ring-slots prove-ring-slots-selftest prove-credit prove-credit-selftest test-lanes4
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) check-handoff test-handoff hold-report test-hold-report worst-paths test-units clock-report test-clock-report \
	  power-report test-power-report test-recover

# Project checks of simulation and equivalence, the testbench at LANES = 4, hold-fix cells, units and the clock network
include tests/checks.mk
include tests/bench.mk
include tests/hold.mk
include tests/units.mk
include tests/clock.mk

# Continuous integration: the test command of the README
# A step named target@level runs at that level; the others at the default level.
.PHONY: ci
CI_COMMON_STEPS := check-frozen-start test-frozen-start check-period-literals test-period-literals signoff-function test-lanes4 \
  prove-clear-rule prove-clear-rule-selftest prove-stage-gates prove-stage-gates-selftest \
  prove-ring-slots prove-ring-slots-selftest prove-credit prove-credit-selftest
CI_LEVEL_STEPS := views signoff-early checks test-checks test-gate test-recover check-spares test-spares check-models test-models \
  check-handoff-mirror check-handoff-abstract project-checks
CI_STEPS := $(CI_COMMON_STEPS) $(foreach level,$(LEVELS),$(addsuffix @$(level),$(CI_LEVEL_STEPS))) \
  project-checks-selftest signoff-function@leakage_canceller_1720 test-lanes4@leakage_canceller_1720
.PHONY: print-ci-steps
ci:
	@for step in $(CI_STEPS); do $(MAKE) LEVEL=$$(echo $$step@$(LEVEL) | cut -d@ -f2) $${step%@*} || exit 1; done

print-ci-steps:
	@echo $(CI_STEPS)
