# Leakage canceller build

include tools/tools.mk

DESIGN := leakage_canceller
LANES ?= 8

# The ASAP7 platform of OpenROAD-flow-scripts, where the machine installs it unless FLOW_HOME says otherwise
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build/flow
FLOW := flow/$(DESIGN)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

export PLATFORM_DIR THREADS
export DESIGN_TOP := $(DESIGN)
export FLOW_DIR := $(FLOW)

.PHONY: all synth floorplan pdn scan place cts grt route final gds views checks clean FORCE
.DELETE_ON_ERROR:

all: views

# Stage order and what each stage reads besides the database before it
STAGES := floorplan pdn scan place cts grt route final
STAGE_SCRIPT_floorplan := floorplan.tcl
STAGE_SCRIPT_final := finish.tcl
previous_floorplan := synth/$(DESIGN)
previous_pdn := floorplan
previous_scan := pdn
previous_place := scan
previous_cts := place
previous_grt := cts
previous_route := grt
previous_final := route
extra_floorplan := $(FLOW)/pins.tcl
extra_place := $(FLOW)/scan.tcl $(FLOW)/report.tcl
extra_cts := $(FLOW)/scan.tcl $(FLOW)/report.tcl tools/pnr_hooks.tcl
extra_grt := $(FLOW)/report.tcl
extra_route := $(FLOW)/report.tcl tools/pnr_hooks.tcl
extra_final := $(FLOW)/report.tcl $(FLOW)/ir.tcl tools/pnr_hooks.tcl

stage_script = $(FLOW)/$(or $(STAGE_SCRIPT_$(1)),$(1).tcl)
stage_input = $(if $(filter floorplan,$(1)),$(SYNTH_NETLIST),$(BUILD)/$(previous_$(1)).odb)
stage_inputs = $(call stage_input,$(1)) $(call stage_script,$(1)) $(extra_$(1)) \
  $(FLOW)/setup.tcl $(FLOW)/config.tcl $(SDC_FILES)

# Record the content of a stage's inputs; the record only changes, and so reruns the stage, when a hash does
$(BUILD)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@echo "settings $(SETTINGS_$*)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
INPUTS_synth = $(RTL_FILES) tools/synth.tcl $(SDC_FILES) tools/tools.mk
SETTINGS_synth = LANES=$(LANES)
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

# Views for integration, named as the sign-off configuration expects
VIEWS := $(BUILD)/views
VIEW_WORK ?= build/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).sdc $(VIEW_MODELS) $(VIEWS)/$(DESIGN).pins

views: $(BUILD)/final.odb $(VIEW_FILES)
	@mkdir -p $(BUILD)/final
	cp $(BUILD)/final.def $(BUILD)/final/$(DESIGN).def
	cp $(BUILD)/final.gds $(BUILD)/final/$(DESIGN).gds
	cp $(BUILD)/final.v $(BUILD)/final/$(DESIGN).v
	cp $(BUILD)/final.spef $(BUILD)/final/$(DESIGN).spef

# Record the content of a view's inputs, as for the stages
$(VIEW_WORK)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEW_INPUTS = $(BUILD)/final.odb $(BUILD)/final.spef $(FLOW)/views.tcl $(FLOW)/config.tcl
VIEW_RUN = STAGE_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=$(VIEWS) VIEW_SPEF=$(BUILD)/final.spef $(RUN_STAGE) $(FLOW)/views.tcl

# Abstract and hand-off constraints, in one session at the slow corner
INPUTS_view_abstract = $(VIEW_INPUTS) $(SDC_FILES)
$(VIEWS)/$(DESIGN).sdc: $(VIEWS)/$(DESIGN).lef
$(VIEWS)/$(DESIGN).lef: $(VIEW_WORK)/hash/view_abstract.sha256 | $(BUILD)/final.odb
	@mkdir -p $(@D)
	VIEW_KIND=abstract VIEW_CORNER=SS $(VIEW_RUN) > $(VIEW_WORK)/abstract.log 2>&1 || (tail -20 $(VIEW_WORK)/abstract.log; exit 1)
	@test -s $@ && test -s $(VIEWS)/$(DESIGN).sdc
	@grep -c "^  PIN " $@ | sed 's/^/abstract pins: /'

# One timing model a corner, each in a session of its own
define view_model
INPUTS_view_$(1) = $$(VIEW_INPUTS) constraints/model.sdc
$$(VIEWS)/$$(DESIGN)_$(1).lib: $$(VIEW_WORK)/hash/view_$(1).sha256 constraints/model.sdc | $$(BUILD)/final.odb
	@mkdir -p $$(@D)
	VIEW_KIND=model VIEW_CORNER=$(1) VIEW_SDC=constraints/model.sdc $$(VIEW_RUN) > $$(VIEW_WORK)/model_$(1).log 2>&1 \
	  || (tail -20 $$(VIEW_WORK)/model_$(1).log; exit 1)
	@test -s $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

# Pin order for the integrator
INPUTS_view_pins = $(BUILD)/final.def scripts/pin_order.py
$(VIEWS)/$(DESIGN).pins: $(VIEW_WORK)/hash/view_pins.sha256 | $(BUILD)/final.odb
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(BUILD)/final.def $@

# Timing models against flat timing of the extracted layout, each corner on its own
MODEL_WORK := $(VIEW_WORK)/models
MODEL_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MODEL_NETLIST=$(BUILD)/final.v MODEL_DESIGN=$(DESIGN) \
  MODEL_SPEF=$(BUILD)/final.spef
FLAT_TIMING = $(PIN_CPUS) $(STA) -exit scripts/model_flat_timing.tcl
STA ?= sta

.PHONY: check-models test-models
define model_flat
INPUTS_flat_$(1) = $$(BUILD)/final.v $$(BUILD)/final.spef $$(SDC_FILES) scripts/model_flat_timing.tcl
$$(MODEL_WORK)/$(1).flat.txt: $$(VIEW_WORK)/hash/flat_$(1).sha256 constraints/model.sdc | $$(BUILD)/final.odb
	@mkdir -p $$(@D)
	$$(MODEL_ENV) MODEL_CORNER=$(1) MODEL_PHASE=drive MODEL_SDC=constraints/func.sdc MODEL_DRIVE=$$(MODEL_WORK)/$(1).drive.tcl \
	  $$(FLAT_TIMING) > $$(MODEL_WORK)/$(1).drive.log 2>&1 || (grep -v "^Warning" $$(MODEL_WORK)/$(1).drive.log | tail -20; exit 1)
	$$(MODEL_ENV) MODEL_CORNER=$(1) MODEL_PHASE=arcs MODEL_SDC=constraints/model.sdc MODEL_DRIVE=$$(MODEL_WORK)/$(1).drive.tcl \
	  MODEL_RESULTS=$$@.new $$(FLAT_TIMING) > $$(MODEL_WORK)/$(1).arcs.log 2>&1 || (grep -v "^Warning" $$(MODEL_WORK)/$(1).arcs.log | tail -20; exit 1)
	@grep "^flat timing" $$(MODEL_WORK)/$(1).arcs.log
	@mv $$@.new $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_flat,$(corner))))

MODEL_FLAT := $(foreach corner,$(VIEW_CORNERS),$(MODEL_WORK)/$(corner).flat.txt)

check-models: $(VIEW_MODELS) $(MODEL_FLAT)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/check_models.py --corner $$corner --model $(VIEWS)/$(DESIGN)_$$corner.lib \
	    --flat $(MODEL_WORK)/$$corner.flat.txt || status=1; \
	done; exit $$status

# The comparison must fail on a model with one arc spoiled
test-models: $(VIEWS)/$(DESIGN)_TT.lib $(MODEL_WORK)/TT.flat.txt
	$(PYTHON) scripts/test_check_models.py --model $(VIEWS)/$(DESIGN)_TT.lib --flat $(MODEL_WORK)/TT.flat.txt \
	  --work $(MODEL_WORK)/spoiled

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

check-vt: $(BUILD)/final.odb
	$(PYTHON) scripts/check_vt_share.py $(BUILD)/final.def

# Each check must fail on a copy of the layout that the test spoils itself
test-checks: $(BUILD)/place.odb $(BUILD)/cts.odb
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

# Sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-function signoff-early feeds
feeds: $(BUILD)/final.odb
	$(PYTHON) scripts/feed_points.py $(BUILD)/final.VDD.feeds.csv $(BUILD)/final.VSS.feeds.csv signoff/$(DESIGN).feeds.toml

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff-function

signoff-early: $(BUILD)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j $(SIGNOFF_JOBS) --out build/signoff-early

signoff: views checks check-models project-checks test-lanes4
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# Project checks of simulation and equivalence, and the testbench at LANES = 4
include tests/checks.mk
include tests/bench.mk

# Continuous integration: the test command of the README
.PHONY: ci
CI_STEPS := signoff-function test-lanes4 views signoff-early checks test-checks test-gate check-models test-models \
  project-checks project-checks-selftest
.PHONY: print-ci-steps
ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)
