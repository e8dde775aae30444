# Clock network report of the final database

OPENROAD ?= openroad
RUN_CHECK ?= tests/run_check.sh
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_REPORT := $(CLOCK_DIR)/clock_network.txt
CLOCK_LIMIT ?= 300
CLOCK_NETWORK = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  timeout --kill-after=10 $(CLOCK_LIMIT) $(PIN_CPUS) $(OPENROAD) -exit scripts/clock_network.tcl
CLOCK_TEST := $(CLOCK_DIR)/test

.PHONY: clock-report test-clock-report

# Cells, sinks, capacitance and net power of each clock
clock-report: $(CLOCK_REPORT)
	@grep "^clock network:" $(CLOCK_REPORT)

$(CLOCK_REPORT): $(BUILD)/final.def $(BUILD)/final.spef scripts/clock_network.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$(BUILD)/final.def LAYOUT_SPEF=$(BUILD)/final.spef CLOCK_REPORT=$@ \
	  $(CLOCK_NETWORK) > $(CLOCK_DIR)/clock_network.log 2>&1 || (grep -E "^(clock network|Error)" $(CLOCK_DIR)/clock_network.log; exit 1)

# Each spoiled input must fail: a missing DEF, a SPEF cut short, a SPEF without the clk net, a SPEF that names
# a buffer the layout lacks, a DEF whose clk port is renamed, one whose pclk port drives nothing, and one with a
# data pin on a clock leaf
test-clock-report: $(BUILD)/final.def $(BUILD)/final.spef scripts/clock_network.tcl
	@mkdir -p $(CLOCK_TEST)
	$(RUN_CHECK) --expect-exit 1 clock-missing-def 60 $(CLOCK_TEST)/missing.log '^clock network: FAIL, missing input' -- \
	  env LAYOUT_DEF=$(CLOCK_TEST)/absent.def LAYOUT_SPEF=$(BUILD)/final.spef CLOCK_REPORT=$(CLOCK_TEST)/missing.txt \
	  $(CLOCK_NETWORK)
	head -c 20000000 $(BUILD)/final.spef > $(CLOCK_TEST)/cut.spef
	$(RUN_CHECK) --expect-exit 1 clock-cut-spef $(CLOCK_LIMIT) $(CLOCK_TEST)/cut_spef.log \
	  '^clock network: FAIL, cannot read .*cut\.spef' -- \
	  env LAYOUT_DEF=$(BUILD)/final.def LAYOUT_SPEF=$(CLOCK_TEST)/cut.spef CLOCK_REPORT=$(CLOCK_TEST)/cut_spef.txt \
	  $(CLOCK_NETWORK)
	index=$$(grep -m1 -E '^\*[0-9]+ clk$$' $(BUILD)/final.spef | cut -d ' ' -f 1); test -n "$$index" && \
	  awk -v net="$$index" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(BUILD)/final.spef > $(CLOCK_TEST)/dropped.spef
	$(RUN_CHECK) --expect-exit 1 clock-dropped-net $(CLOCK_LIMIT) $(CLOCK_TEST)/dropped.log \
	  '^clock network: FAIL, clk has 1 loaded net without parasitics, such as clk$$' -- \
	  env LAYOUT_DEF=$(BUILD)/final.def LAYOUT_SPEF=$(CLOCK_TEST)/dropped.spef CLOCK_REPORT=$(CLOCK_TEST)/dropped.txt \
	  $(CLOCK_NETWORK)
	sed 's/^\(\*[0-9]* clkbuf_leaf_0_pclk\)$$/\1_moved/' $(BUILD)/final.spef > $(CLOCK_TEST)/foreign.spef
	$(RUN_CHECK) --expect-exit 1 clock-foreign-spef $(CLOCK_LIMIT) $(CLOCK_TEST)/foreign.log \
	  '^clock network: FAIL, .*foreign\.spef does not match .*final\.def, [0-9]+ warnings?' -- \
	  env LAYOUT_DEF=$(BUILD)/final.def LAYOUT_SPEF=$(CLOCK_TEST)/foreign.spef CLOCK_REPORT=$(CLOCK_TEST)/foreign.txt \
	  $(CLOCK_NETWORK)
	rm -f $(CLOCK_TEST)/cut.spef $(CLOCK_TEST)/dropped.spef $(CLOCK_TEST)/foreign.spef
	sed -e 's/^    - clk + NET clk + /    - core_clk + NET clk + /' -e 's/^    - clk ( PIN clk ) /    - clk ( PIN core_clk ) /' \
	  $(BUILD)/final.def > $(CLOCK_TEST)/renamed.def
	$(RUN_CHECK) --expect-exit 1 clock-renamed-port $(CLOCK_LIMIT) $(CLOCK_TEST)/renamed.log '^clock network: FAIL, no port clk' -- \
	  env LAYOUT_DEF=$(CLOCK_TEST)/renamed.def LAYOUT_SPEF=$(BUILD)/final.spef CLOCK_REPORT=$(CLOCK_TEST)/renamed.txt \
	  $(CLOCK_NETWORK)
	sed 's/^    - pclk ( PIN pclk ) ( [^ ]* A ) /    - pclk ( PIN pclk ) /' $(BUILD)/final.def > $(CLOCK_TEST)/unclocked.def
	$(RUN_CHECK) --expect-exit 1 clock-no-sinks $(CLOCK_LIMIT) $(CLOCK_TEST)/unclocked.log \
	  '^clock network: FAIL, pclk reaches no register or macro clock pin' -- \
	  env LAYOUT_DEF=$(CLOCK_TEST)/unclocked.def LAYOUT_SPEF=$(BUILD)/final.spef CLOCK_REPORT=$(CLOCK_TEST)/unclocked.txt \
	  $(CLOCK_NETWORK)
	$(PYTHON) tests/spoil.py pclk-data-pin $(BUILD)/final.def $(CLOCK_TEST)/stray.def
	$(RUN_CHECK) --expect-exit 1 clock-data-pin $(CLOCK_LIMIT) $(CLOCK_TEST)/stray.log \
	  '^clock network: FAIL, pclk reaches 1 pin other than clock inputs, such as .*/D$$' -- \
	  env LAYOUT_DEF=$(CLOCK_TEST)/stray.def LAYOUT_SPEF=$(BUILD)/final.spef CLOCK_REPORT=$(CLOCK_TEST)/stray.txt \
	  $(CLOCK_NETWORK)
	rm -f $(CLOCK_TEST)/renamed.def $(CLOCK_TEST)/unclocked.def $(CLOCK_TEST)/stray.def
	@echo "clock report self-test: PASS, 7 spoiled inputs failed as expected"

# Power of the last sign-off run by unit and register group
POWER_REPORT := $(CLOCK_DIR)/power_groups.txt
.PHONY: power-report test-power-report
power-report:
	@mkdir -p $(CLOCK_DIR)
	$(PYTHON) scripts/power_groups.py --power $(SIGNOFF_RUN)/power/instances.tsv \
	  --activity $(SIGNOFF_RUN)/activity/activity.tcl > $(POWER_REPORT) || (cat $(POWER_REPORT); exit 1)
	@head -8 $(POWER_REPORT)

# The report must fail on an activity file cut short of the clock
test-power-report:
	@mkdir -p $(CLOCK_TEST)
	grep -v '"::so::activity(clk)"' $(SIGNOFF_RUN)/activity/activity.tcl > $(CLOCK_TEST)/no_clock_activity.tcl
	$(RUN_CHECK) --expect-exit 1 power-report-no-clock 120 $(CLOCK_TEST)/power_no_clock.log \
	  '^power groups: FAIL, .* gives no activity for clk' -- \
	  $(PYTHON) scripts/power_groups.py --power $(SIGNOFF_RUN)/power/instances.tsv --activity $(CLOCK_TEST)/no_clock_activity.tcl
