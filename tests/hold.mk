# Hold-fix cells of the final database

PYTHON ?= python3
STA ?= sta
HOLD_DIR ?= $(BUILD)/hold
HOLD_MODES ?= func shift
HOLD_CORNERS ?= SS FF
HOLD_LIMIT ?= 600
HOLD_STAGES ?= cts grt route recover
HOLD_STAGE_DEFS = $(foreach stage,$(HOLD_STAGES),$(BUILD)/$(stage).def)
HOLD_SCENES := $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(mode)_$(corner)))
HOLD_DUMPS = $(foreach scene,$(HOLD_SCENES),$(HOLD_DIR)/$(scene).slack.txt)
HOLD_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
HOLD_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) HOLD_DESIGN=$(DESIGN) \
  timeout --kill-after=10 $(HOLD_LIMIT) $(PIN_CPUS) $(STA) -exit scripts/hold_slack.tcl
HOLD_CELLS = $(PYTHON) scripts/hold_cells.py --def $(BUILD)/final.def --spef $(BUILD)/final.spef --lef $(HOLD_LEFS) \
  --design design.json --flow-config $(FLOW)/config.tcl \
  --stages $(join $(addsuffix =,$(HOLD_STAGES)),$(HOLD_STAGE_DEFS))
HOLD_TEST = $(HOLD_DIR)/test

.PHONY: hold-report test-hold-report

# One timing run a mode and corner
define hold_scene
$$(HOLD_DIR)/$(1)_$(2).slack.txt: $$(BUILD)/final.v $$(BUILD)/final.spef constraints/$(1).sdc constraints/common.sdc \
  scripts/hold_slack.tcl
	@mkdir -p $$(@D)
	HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_NETLIST=$$(BUILD)/final.v HOLD_SPEF=$$(BUILD)/final.spef HOLD_RESULTS=$$@ \
	  $$(HOLD_TIMING) > $$(HOLD_DIR)/$(1)_$(2).log 2>&1 || (grep -v "^Warning" $$(HOLD_DIR)/$(1)_$(2).log | tail -20; exit 1)
	@grep "^hold slack:" $$(HOLD_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(eval $(call hold_scene,$(mode),$(corner)))))

# Hold cells by endpoint class, scene and scan link
hold-report: $(HOLD_DUMPS) $(BUILD)/final.def $(HOLD_STAGE_DEFS)
	$(HOLD_CELLS) --netlist $(BUILD)/final.v --scenes $(HOLD_DUMPS) \
	  --table $(HOLD_DIR)/hold_cells.txt --csv $(HOLD_DIR)/hold_cells.csv

# Each spoiled input must fail: a cut netlist, a statement that is not read, a missing or cut SPEF,
# a timing dump that stops early, and dumps without hold slack
test-hold-report: $(HOLD_DUMPS) $(BUILD)/final.def $(HOLD_STAGE_DEFS)
	@mkdir -p $(HOLD_TEST)
	head -n 200000 $(BUILD)/final.v > $(HOLD_TEST)/cut.v
	tests/run_check.sh --expect-exit 1 hold-cut-netlist 300 $(HOLD_TEST)/cut.log '^hold cells: FAIL, .* ends inside' -- \
	  $(HOLD_CELLS) --netlist $(HOLD_TEST)/cut.v --scenes $(HOLD_DUMPS) --table $(HOLD_TEST)/cut.txt --csv $(HOLD_TEST)/cut.csv
	sed 's/^endmodule$$/ assign spoiled_net = _00001_;\nendmodule/' $(BUILD)/final.v > $(HOLD_TEST)/assign.v
	tests/run_check.sh --expect-exit 1 hold-assign 300 $(HOLD_TEST)/assign.log "^hold cells: FAIL, .*the statement 'assign'" -- \
	  $(HOLD_CELLS) --netlist $(HOLD_TEST)/assign.v --scenes $(HOLD_DUMPS) --table $(HOLD_TEST)/assign.txt \
	  --csv $(HOLD_TEST)/assign.csv
	tests/run_check.sh --expect-exit 1 hold-missing-spef 300 $(HOLD_TEST)/spef.log '^hold slack: FAIL, missing input' -- \
	  env HOLD_MODE=func HOLD_CORNER=FF HOLD_NETLIST=$(BUILD)/final.v HOLD_SPEF=$(HOLD_TEST)/missing.spef \
	  HOLD_RESULTS=$(HOLD_TEST)/missing.slack.txt $(HOLD_TIMING)
	head -c 20000000 $(BUILD)/final.spef > $(HOLD_TEST)/cut.spef
	tests/run_check.sh --expect-exit 1 hold-cut-spef $(HOLD_LIMIT) $(HOLD_TEST)/cut_spef.log 'cut.spef line [0-9]+, syntax error' -- \
	  env HOLD_MODE=func HOLD_CORNER=FF HOLD_NETLIST=$(BUILD)/final.v HOLD_SPEF=$(HOLD_TEST)/cut.spef \
	  HOLD_RESULTS=$(HOLD_TEST)/cut.slack.txt $(HOLD_TIMING)
	head -n -1 $(firstword $(HOLD_DUMPS)) > $(HOLD_TEST)/stopped.slack.txt
	tests/run_check.sh --expect-exit 1 hold-stopped-dump 300 $(HOLD_TEST)/stopped.log '^hold cells: FAIL, .* has no end line' -- \
	  $(HOLD_CELLS) --netlist $(BUILD)/final.v --scenes $(HOLD_TEST)/stopped.slack.txt $(wordlist 2,99,$(HOLD_DUMPS)) \
	  --table $(HOLD_TEST)/stopped.txt --csv $(HOLD_TEST)/stopped.csv
	for dump in $(HOLD_DUMPS); do \
	  awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "pin" { $$7 = $$8 = "INF" } $$1 == "port" { $$6 = $$7 = "INF" } { print }' \
	    $$dump > $(HOLD_TEST)/unslacked.$$(basename $$dump) || exit 1; \
	done
	tests/run_check.sh --expect-exit 1 hold-no-slack 300 $(HOLD_TEST)/unslacked.log '^hold cells: FAIL, hold cell .* no hold slack' -- \
	  $(HOLD_CELLS) --netlist $(BUILD)/final.v --scenes $(addprefix $(HOLD_TEST)/unslacked.,$(notdir $(HOLD_DUMPS))) \
	  --table $(HOLD_TEST)/unslacked.txt --csv $(HOLD_TEST)/unslacked.csv
	@echo "hold report self-test: PASS, 6 spoiled inputs failed as expected"
