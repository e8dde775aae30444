# Hand-off views and integration checks

VIEWS ?= $(BUILD)/views
VIEW_WORK ?= $(LEVEL_BUILD)/views_work
FINAL_COPIES ?= $(BUILD)/final
SIGNOFF_RUN ?= build/signoff/$(LEVEL)

# Views carry the level's name; the cell in them is the design's
VIEW_NAME := $(LEVEL)
export VIEW_NAME
PYTHON ?= python3
STA ?= sta
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib)
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).spef)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)
VIEW_COPIES := $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).def $(VIEWS)/$(VIEW_NAME).v
VIEW_FILES := $(VIEW_COPIES) $(VIEWS)/$(VIEW_NAME).lef $(VIEW_MODELS) $(VIEW_PARASITICS) $(VIEW_CONSTRAINTS) \
  $(VIEWS)/$(VIEW_NAME).pins $(VIEWS)/$(VIEW_NAME).scan $(VIEWS)/$(VIEW_NAME).spares

# Every view is cleared of dates as it is written, so that two builds of one commit give the same checksums.
# Today's writers put in none, and the step stays in case a writer changes.
STRIP_DATES = $(PYTHON) scripts/strip_view_dates.py

.PHONY: views check-handoff test-handoff check-handoff-mirror check-handoff-abstract check-handoff-budgets
.PHONY: check-handoff-sdc check-models test-models model-probe

# Every view in one folder, with its manifest, and the copies that the sign-off configuration reads
views: $(VIEW_FILES) $(FINAL_COPIES)/$(DESIGN).def $(FINAL_COPIES)/$(DESIGN).gds
	@for file in $(VIEWS)/*; do \
	  case " $(VIEW_FILES) $(VIEWS)/MANIFEST.txt " in *" $$file "*) ;; \
	    *) echo "views: removing $$file, which is not a view"; rm -f "$$file";; esac; \
	done
	$(PYTHON) scripts/view_manifest.py --design $(VIEW_NAME) --output $(VIEWS)/MANIFEST.txt $(VIEW_FILES)

# Record the content of a view's inputs, as for the stages
$(VIEW_WORK)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEW_SCRIPTS = $(FLOW)/views.tcl $(FLOW)/config.tcl
VIEW_RUN = STAGE_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=$(VIEWS) $(RUN_STAGE) $(FLOW)/views.tcl

# Layout, netlist and GDS as the final stage wrote them
define view_copy
$$(VIEWS)/$$(VIEW_NAME).$(1): $$(BUILD)/final.odb
	@mkdir -p $$(@D)
	cp $$(BUILD)/final.$(1) $$@
	@$$(STRIP_DATES) $$@
endef
$(foreach kind,def v gds,$(eval $(call view_copy,$(kind))))

$(FINAL_COPIES)/$(DESIGN).%: $(VIEWS)/$(VIEW_NAME).%
	@mkdir -p $(@D)
	cp $< $@

# Extracted parasitics, one corner a session
define view_parasitics
INPUTS_view_spef_$(1) = $$(BUILD)/final.odb $$(VIEW_SCRIPTS)
$$(VIEW_WORK)/hash/view_spef_$(1).sha256: | $$(BUILD)/final.odb
$$(VIEWS)/$$(VIEW_NAME)_$(1).spef: $$(VIEW_WORK)/hash/view_spef_$(1).sha256 | $$(BUILD)/final.odb
	@mkdir -p $$(@D)
	VIEW_KIND=parasitics VIEW_CORNER=$(1) $$(VIEW_RUN) > $$(VIEW_WORK)/parasitics_$(1).log 2>&1 \
	  || (tail -20 $$(VIEW_WORK)/parasitics_$(1).log; exit 1)
	@test -s $$@
	@$$(STRIP_DATES) $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(corner))))

# Abstract
INPUTS_view_abstract = $(BUILD)/final.odb $(VIEW_SCRIPTS)
$(VIEW_WORK)/hash/view_abstract.sha256: | $(BUILD)/final.odb
$(VIEWS)/$(VIEW_NAME).lef: $(VIEW_WORK)/hash/view_abstract.sha256 | $(BUILD)/final.odb
	@mkdir -p $(@D)
	VIEW_KIND=abstract VIEW_CORNER=SS $(VIEW_RUN) > $(VIEW_WORK)/abstract.log 2>&1 || (tail -20 $(VIEW_WORK)/abstract.log; exit 1)
	@test -s $@
	@$(STRIP_DATES) $@
	@grep -c "^  PIN " $@ | sed 's/^/abstract pins: /'

# Constraints of each mode, written at the slow corner from the mode's own SDC
define view_constraints
INPUTS_view_sdc_$(1) = $$(BUILD)/final.odb $$(VIEWS)/$$(VIEW_NAME)_SS.spef $$(VIEW_SCRIPTS) $$(SDC_FILES)
$$(VIEW_WORK)/hash/view_sdc_$(1).sha256: | $$(VIEWS)/$$(VIEW_NAME)_SS.spef
$$(VIEWS)/$$(VIEW_NAME)_$(1).sdc: $$(VIEW_WORK)/hash/view_sdc_$(1).sha256 $$(VIEWS)/$$(VIEW_NAME)_SS.spef | $$(BUILD)/final.odb
	@mkdir -p $$(@D)
	VIEW_KIND=constraints VIEW_MODE=$(1) VIEW_CORNER=SS VIEW_SPEF=$$(VIEWS)/$$(VIEW_NAME)_SS.spef $$(VIEW_RUN) \
	  > $$(VIEW_WORK)/constraints_$(1).log 2>&1 || (tail -20 $$(VIEW_WORK)/constraints_$(1).log; exit 1)
	@test -s $$@
	@$$(STRIP_DATES) $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(mode))))

# One timing model a corner, each in a session of its own on that corner's parasitics
define view_model
INPUTS_view_$(1) = $$(BUILD)/final.odb $$(VIEWS)/$$(VIEW_NAME)_$(1).spef $$(VIEW_SCRIPTS) constraints/model.sdc
$$(VIEW_WORK)/hash/view_$(1).sha256: | $$(VIEWS)/$$(VIEW_NAME)_$(1).spef
$$(VIEWS)/$$(VIEW_NAME)_$(1).lib: $$(VIEW_WORK)/hash/view_$(1).sha256 $$(VIEWS)/$$(VIEW_NAME)_$(1).spef | $$(BUILD)/final.odb
	@mkdir -p $$(@D)
	VIEW_KIND=model VIEW_CORNER=$(1) VIEW_SDC=constraints/model.sdc VIEW_SPEF=$$(VIEWS)/$$(VIEW_NAME)_$(1).spef $$(VIEW_RUN) \
	  > $$(VIEW_WORK)/model_$(1).log 2>&1 || (tail -20 $$(VIEW_WORK)/model_$(1).log; exit 1)
	@test -s $$@
	@$$(STRIP_DATES) $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

# Pin order and scan chains, from the layout and the netlist
$(VIEWS)/$(VIEW_NAME).pins: $(VIEWS)/$(VIEW_NAME).def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< $@

$(VIEWS)/$(VIEW_NAME).scan: $(VIEWS)/$(VIEW_NAME).v scripts/scan_description.py tests/scan_chains.py
	$(PYTHON) scripts/scan_description.py $< $@ --design $(VIEW_NAME)

# Spare cells: the list for metal-only changes, and the check that each is tied and unread
SPARE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARE_LEF_FLAGS := $(foreach lef,$(SPARE_LEFS),--lef $(lef))
SPARE_WORK := $(VIEW_WORK)/spares
# The patch table of a metal-only change names the spares that it uses; without one every spare is free
SPARE_TABLE := $(wildcard eco/spare_patch.tsv)
SPARE_USED := $(if $(SPARE_TABLE),--used $(SPARE_TABLE))
$(VIEWS)/$(VIEW_NAME).spares: $(VIEWS)/$(VIEW_NAME).def scripts/spare_list.py scripts/unit_map.py $(SPARE_TABLE)
	$(PYTHON) scripts/spare_list.py $< $@ $(SPARE_LEF_FLAGS) $(SPARE_USED)

.PHONY: check-spares test-spares
check-spares: $(VIEWS)/$(VIEW_NAME).v
	$(PYTHON) scripts/check_spares.py $< $(SPARE_LEF_FLAGS) $(SPARE_USED)

# The check must fail on a free spare input moved to a logic net, on a free spare output that a gate reads,
# on a free group's clock gate opened, on a used spare flop behind a closed gate, and on a used spare
# that the patch table leaves out; the last two write their own patch tables
test-spares: $(VIEWS)/$(VIEW_NAME).v
	$(PYTHON) tests/spoil.py spare-input $< $(SPARE_WORK)/spare-input/netlist.v
	tests/run_check.sh --expect-exit 1 test-spares-input 120 $(SPARE_WORK)/spare-input/check.log \
	  '^spare check: FAIL spare_.*/A is on .*, driven by .*not by a spare tie' -- \
	  $(PYTHON) scripts/check_spares.py $(SPARE_WORK)/spare-input/netlist.v $(SPARE_LEF_FLAGS) $(SPARE_USED)
	$(PYTHON) tests/spoil.py spare-output $< $(SPARE_WORK)/spare-output/netlist.v
	tests/run_check.sh --expect-exit 1 test-spares-output 120 $(SPARE_WORK)/spare-output/check.log \
	  '^spare check: FAIL spare_.*/Y is read by ' -- \
	  $(PYTHON) scripts/check_spares.py $(SPARE_WORK)/spare-output/netlist.v $(SPARE_LEF_FLAGS) $(SPARE_USED)
	$(PYTHON) tests/spoil.py spare-gate-open $< $(SPARE_WORK)/gate-open/netlist.v
	tests/run_check.sh --expect-exit 1 test-spares-gate-open 120 $(SPARE_WORK)/gate-open/check.log \
	  "^spare check: FAIL open gate listed as free: spare_.*_clockgate/ENA is on 'spare_.*_high'" -- \
	  $(PYTHON) scripts/check_spares.py $(SPARE_WORK)/gate-open/netlist.v $(SPARE_LEF_FLAGS) $(SPARE_USED)
	$(PYTHON) tests/spoil.py spare-gate-closed $< $(SPARE_WORK)/gate-closed/netlist.v --table $(SPARE_WORK)/gate-closed/patch.tsv
	tests/run_check.sh --expect-exit 1 test-spares-gate-closed 120 $(SPARE_WORK)/gate-closed/check.log \
	  '^spare check: FAIL spare_.*_clockgate stays closed .*, but spare_.*_flop_0 of its group is listed as used' -- \
	  $(PYTHON) scripts/check_spares.py $(SPARE_WORK)/gate-closed/netlist.v $(SPARE_LEF_FLAGS) \
	  --used $(SPARE_WORK)/gate-closed/patch.tsv
	$(PYTHON) tests/spoil.py spare-unlisted $< $(SPARE_WORK)/unlisted/netlist.v --table $(SPARE_WORK)/unlisted/patch.tsv
	tests/run_check.sh --expect-exit 1 test-spares-unlisted 120 $(SPARE_WORK)/unlisted/check.log \
	  '^spare check: FAIL spare_.*_nand2_[0-9]+/A is on .*, driven by .*not by a spare tie' -- \
	  $(PYTHON) scripts/check_spares.py $(SPARE_WORK)/unlisted/netlist.v $(SPARE_LEF_FLAGS) \
	  --used $(SPARE_WORK)/unlisted/patch.tsv

# Timing models against flat timing of the extracted layout, each corner on its own
MODEL_WORK := $(VIEW_WORK)/models
MODEL_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MODEL_NETLIST=$(VIEWS)/$(VIEW_NAME).v MODEL_DESIGN=$(DESIGN)
FLAT_TIMING = $(PIN_CPUS) $(STA) -exit scripts/model_flat_timing.tcl

define model_flat
INPUTS_flat_$(1) = $$(VIEWS)/$$(VIEW_NAME).v $$(VIEWS)/$$(VIEW_NAME)_$(1).spef $$(SDC_FILES) scripts/model_flat_timing.tcl
$$(VIEW_WORK)/hash/flat_$(1).sha256: | $$(VIEWS)/$$(VIEW_NAME).v $$(VIEWS)/$$(VIEW_NAME)_$(1).spef
$$(MODEL_WORK)/$(1).flat.txt: $$(VIEW_WORK)/hash/flat_$(1).sha256 constraints/model.sdc $$(VIEWS)/$$(VIEW_NAME)_$(1).spef
	@mkdir -p $$(@D)
	$$(MODEL_ENV) MODEL_SPEF=$$(VIEWS)/$$(VIEW_NAME)_$(1).spef MODEL_CORNER=$(1) MODEL_PHASE=drive MODEL_SDC=constraints/func.sdc \
	  MODEL_DRIVE=$$(MODEL_WORK)/$(1).drive.tcl $$(FLAT_TIMING) > $$(MODEL_WORK)/$(1).drive.log 2>&1 \
	  || (grep -v "^Warning" $$(MODEL_WORK)/$(1).drive.log | tail -20; exit 1)
	$$(MODEL_ENV) MODEL_SPEF=$$(VIEWS)/$$(VIEW_NAME)_$(1).spef MODEL_CORNER=$(1) MODEL_PHASE=arcs MODEL_SDC=constraints/model.sdc \
	  MODEL_DRIVE=$$(MODEL_WORK)/$(1).drive.tcl MODEL_RESULTS=$$@.new $$(FLAT_TIMING) > $$(MODEL_WORK)/$(1).arcs.log 2>&1 \
	  || (grep -v "^Warning" $$(MODEL_WORK)/$(1).arcs.log | tail -20; exit 1)
	@grep "^flat timing" $$(MODEL_WORK)/$(1).arcs.log
	@mv $$@.new $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_flat,$(corner))))

MODEL_FLAT := $(foreach corner,$(VIEW_CORNERS),$(MODEL_WORK)/$(corner).flat.txt)

check-models: $(VIEW_MODELS) $(MODEL_FLAT)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/check_models.py --corner $$corner --model $(VIEWS)/$(VIEW_NAME)_$$corner.lib \
	    --flat $(MODEL_WORK)/$$corner.flat.txt || status=1; \
	done; exit $$status

# The comparison must fail on a model with one arc spoiled
test-models: $(VIEWS)/$(VIEW_NAME)_TT.lib $(MODEL_WORK)/TT.flat.txt
	$(PYTHON) scripts/test_check_models.py --model $(VIEWS)/$(VIEW_NAME)_TT.lib --flat $(MODEL_WORK)/TT.flat.txt \
	  --work $(MODEL_WORK)/spoiled

# Checks on the views as the integrator receives them
# The budget and constraint checks read the last sign-off run, which must have judged the same DEF.
HANDOFF_WORK := $(VIEW_WORK)/handoff
REPLAY_JOBS ?= 2
REPLAY_THREADS ?= 2
CHECK_REPLAY = $(PIN_CPUS) $(PYTHON) scripts/check_sdc_replay.py --views $(VIEWS) --design $(VIEW_NAME) --top $(DESIGN) \
  --signoff $(SIGNOFF_RUN) --platform $(PLATFORM_DIR) --sta $(STA) --jobs $(REPLAY_JOBS) --threads $(REPLAY_THREADS)

check-handoff: check-handoff-mirror check-handoff-abstract check-handoff-budgets check-handoff-sdc

check-handoff-mirror: $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).def
	$(PYTHON) scripts/check_pin_mirror.py $(VIEWS)/$(VIEW_NAME).lef
	$(PYTHON) scripts/check_pin_mirror.py $(VIEWS)/$(VIEW_NAME).def

check-handoff-abstract: $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).def
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS)/$(VIEW_NAME).lef --def $(VIEWS)/$(VIEW_NAME).def

check-handoff-budgets: $(VIEWS)/$(VIEW_NAME)_SS.lib $(MODEL_WORK)/SS.flat.txt $(VIEWS)/$(VIEW_NAME).def
	$(PYTHON) scripts/check_port_budgets.py --model $(VIEWS)/$(VIEW_NAME)_SS.lib --flat $(MODEL_WORK)/SS.flat.txt \
	  --signoff $(SIGNOFF_RUN) --def $(VIEWS)/$(VIEW_NAME).def

check-handoff-sdc: $(VIEW_CONSTRAINTS) $(VIEW_PARASITICS) $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME).def
	$(CHECK_REPLAY) --work $(HANDOFF_WORK)/replay

# Each check must fail on a view that the test spoils itself
test-handoff: $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).def $(VIEWS)/$(VIEW_NAME)_SS.lib $(MODEL_WORK)/SS.flat.txt \
  $(VIEW_CONSTRAINTS) $(VIEW_PARASITICS) $(VIEWS)/$(VIEW_NAME).v
	$(PIN_CPUS) $(PYTHON) scripts/test_handoff_checks.py --views $(VIEWS) --design $(VIEW_NAME) --top $(DESIGN) --flat $(MODEL_WORK)/SS.flat.txt \
	  --signoff $(SIGNOFF_RUN) --work $(HANDOFF_WORK)/spoiled --platform $(PLATFORM_DIR) --sta "$(STA)" \
	  --jobs $(REPLAY_JOBS) --threads $(REPLAY_THREADS)

# Flat timing of the stream controls' arcs at the model's index points, beside the model's tables
PROBE_ARCS ?= hold s_prach_tvalid fall hold s_prach_tvalid rise setup s_pusch_tvalid rise setup s_pusch_tlast rise
model-probe: $(VIEWS)/$(VIEW_NAME)_SS.lib $(MODEL_WORK)/SS.flat.txt scripts/model_arc_probe.tcl scripts/model_probe_table.py
	$(MODEL_ENV) MODEL_SPEF=$(VIEWS)/$(VIEW_NAME)_SS.spef MODEL_CORNER=SS MODEL_SDC=constraints/model.sdc \
	  MODEL_DRIVE=$(MODEL_WORK)/SS.drive.tcl PROBE_ARCS="$(PROBE_ARCS)" PROBE_CLOCK_SLEWS="0 5 10 20 40" \
	  PROBE_DATA_SLEWS="0 5 10 20" $(PIN_CPUS) $(STA) -exit scripts/model_arc_probe.tcl > $(MODEL_WORK)/probe_SS.log 2>&1 \
	  || (grep -v "^Warning" $(MODEL_WORK)/probe_SS.log | tail -20; exit 1)
	$(PYTHON) scripts/model_probe_table.py --model $(VIEWS)/$(VIEW_NAME)_SS.lib --probe $(MODEL_WORK)/probe_SS.log
