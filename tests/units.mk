# Unit map, unit picture and worst paths by unit

BUILD ?= build/flow
UNITS_OUTPUT ?= $(LEVEL_BUILD)/unitswork
UNIT_IMAGE ?= doc/images/units.png
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
STA ?= sta
DESIGN ?= leakage_canceller
RUN_CHECK ?= tests/run_check.sh

# The picture needs a Python with the KLayout module, and ImageMagick for its labels
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

UNIT_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
UNIT_MAP := $(UNITS_OUTPUT)/unit_map.tsv
UNIT_MAP_COMMAND = $(PYTHON) scripts/unit_map.py $(foreach lef,$(UNIT_LEFS),--lef $(lef))
WORST_SDC := constraints/func.sdc
WORST_COUNT ?= 10
WORST_TABLE := $(UNITS_OUTPUT)/worst_paths.rst

.PHONY: unit-map unit-image worst-paths test-units

# Assign every placed cell to a unit
unit-map: $(UNIT_MAP)
$(UNIT_MAP): $(BUILD)/final.def scripts/unit_map.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(UNIT_MAP_COMMAND) --def $(BUILD)/final.def --out $@ --summary $(UNITS_OUTPUT)/unit_map.txt

# Draw the placed cells by unit
unit-image: $(UNIT_IMAGE)
$(UNIT_IMAGE): $(UNIT_MAP) scripts/unit_image.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(KLAYOUT_PYTHON) scripts/unit_image.py --map $(UNIT_MAP) --out $@ --source $(BUILD)/final.def

# Time the extracted layout at one corner: kind, corner, path delay
WORST_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) WORST_SDC=$(WORST_SDC) WORST_DESIGN=$(DESIGN) \
  WORST_NETLIST=$(BUILD)/final.v WORST_COUNT=$(WORST_COUNT)
define worst_run
$$(UNITS_OUTPUT)/$(1)_$(2).json: $$(BUILD)/final.v $$(BUILD)/final.spef $$(WORST_SDC) constraints/common.sdc scripts/worst_paths.tcl
	@mkdir -p $$(@D)
	$$(WORST_ENV) WORST_SPEF=$$(BUILD)/final.spef WORST_CORNER=$(2) WORST_DELAY=$(3) WORST_REPORT=$$@ \
	  $$(PIN_CPUS) $$(STA) -no_splash -exit scripts/worst_paths.tcl > $$(UNITS_OUTPUT)/$(1)_$(2).log 2>&1 \
	  || (grep -v "^Warning" $$(UNITS_OUTPUT)/$(1)_$(2).log | tail -20; rm -f $$@; exit 1)
	@grep "^worst" $$(UNITS_OUTPUT)/$(1)_$(2).log
endef
$(eval $(call worst_run,setup,SS,max))
$(eval $(call worst_run,hold,FF,min))

# Table the worst paths by unit
worst-paths: $(WORST_TABLE)
$(WORST_TABLE): $(UNIT_MAP) $(UNITS_OUTPUT)/setup_SS.json $(UNITS_OUTPUT)/hold_FF.json scripts/worst_paths.py
	$(PYTHON) scripts/worst_paths.py --map $(UNIT_MAP) --setup $(UNITS_OUTPUT)/setup_SS.json \
	  --hold $(UNITS_OUTPUT)/hold_FF.json --count $(WORST_COUNT) --out $@ \
	  --source "$(BUILD)/final.v and $(BUILD)/final.spef"
	@cat $@

# Each script must fail on a missing or spoiled input
SPOILED := $(UNITS_OUTPUT)/spoiled
test-units: $(UNIT_MAP) $(UNITS_OUTPUT)/setup_SS.json $(UNITS_OUTPUT)/hold_FF.json
	@mkdir -p $(SPOILED)

# Unit map: a missing DEF, a component without its place, and a DEF cut before the end of its nets
	$(RUN_CHECK) --expect-exit 1 map-missing 60 $(SPOILED)/map_missing.log '^unit map: FAIL, cannot read DEF' -- \
	  $(UNIT_MAP_COMMAND) --def $(SPOILED)/absent.def --out $(SPOILED)/absent.tsv --summary $(SPOILED)/absent.txt
	sed '0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( x y )/' $(BUILD)/final.def > $(SPOILED)/unplaced.def
	$(RUN_CHECK) --expect-exit 1 map-unplaced 120 $(SPOILED)/map_unplaced.log '^unit map: FAIL, .*unparsed component' -- \
	  $(UNIT_MAP_COMMAND) --def $(SPOILED)/unplaced.def --out $(SPOILED)/unplaced.tsv --summary $(SPOILED)/unplaced.txt
	grep -v "^END NETS" $(BUILD)/final.def > $(SPOILED)/cut.def
	$(RUN_CHECK) --expect-exit 1 map-cut 120 $(SPOILED)/map_cut.log '^unit map: FAIL, .*NETS' -- \
	  $(UNIT_MAP_COMMAND) --def $(SPOILED)/cut.def --out $(SPOILED)/cut.tsv --summary $(SPOILED)/cut.txt
	rm -f $(SPOILED)/unplaced.def $(SPOILED)/cut.def

# Picture: a missing map and a map row with a spoiled coordinate
	$(RUN_CHECK) --expect-exit 1 image-missing 60 $(SPOILED)/image_missing.log '^unit image: FAIL, cannot read unit map' -- \
	  $(KLAYOUT_PYTHON) scripts/unit_image.py --map $(SPOILED)/absent.tsv --out $(SPOILED)/absent.png
	sed '10s/\t[^\t]*$$/\tnowhere/' $(UNIT_MAP) > $(SPOILED)/unit_map.tsv
	$(RUN_CHECK) --expect-exit 1 image-spoiled 60 $(SPOILED)/image_spoiled.log '^unit image: FAIL, .*unparsed coordinates' -- \
	  $(KLAYOUT_PYTHON) scripts/unit_image.py --map $(SPOILED)/unit_map.tsv --out $(SPOILED)/spoiled.png

# Timing: a SPEF cut short, and a SPEF without the parasitics of one loaded net
	head -c 20000000 $(BUILD)/final.spef > $(SPOILED)/cut.spef
	$(RUN_CHECK) --expect-exit 1 timing-cut 300 $(SPOILED)/timing_cut.log '^Error: .*cut\.spef.*syntax error' -- \
	  env $(WORST_ENV) WORST_SPEF=$(SPOILED)/cut.spef WORST_CORNER=SS WORST_DELAY=max WORST_REPORT=$(SPOILED)/cut.json \
	  $(PIN_CPUS) $(STA) -no_splash -exit scripts/worst_paths.tcl
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } /^\*END/ && skip { skip = 0; done = 1 }' \
	  $(BUILD)/final.spef > $(SPOILED)/dropped.spef
	$(RUN_CHECK) --expect-exit 1 timing-dropped 300 $(SPOILED)/timing_dropped.log \
	  '^worst paths: FAIL, [0-9]+ loaded drivers have no parasitics' -- \
	  env $(WORST_ENV) WORST_SPEF=$(SPOILED)/dropped.spef WORST_CORNER=SS WORST_DELAY=max \
	  WORST_REPORT=$(SPOILED)/dropped.json $(PIN_CPUS) $(STA) -no_splash -exit scripts/worst_paths.tcl
	rm -f $(SPOILED)/cut.spef $(SPOILED)/dropped.spef

# Table: a report cut short, and a map without the launch register of the worst setup path
	head -c 4000 $(UNITS_OUTPUT)/setup_SS.json > $(SPOILED)/setup_SS.json
	cp $(UNITS_OUTPUT)/setup_SS.sdc $(SPOILED)/setup_SS.sdc
	$(RUN_CHECK) --expect-exit 1 table-cut 60 $(SPOILED)/table_cut.log '^worst paths: FAIL, .*unparsed report' -- \
	  $(PYTHON) scripts/worst_paths.py --map $(UNIT_MAP) --setup $(SPOILED)/setup_SS.json \
	  --hold $(UNITS_OUTPUT)/hold_FF.json --out $(SPOILED)/cut.rst
	start=$$($(PYTHON) -c "import json, sys; text = open(sys.argv[1]).read(); \
	  checks = json.loads(text[text.index('{'):])['checks']; \
	  print(min(checks, key=lambda check: check['slack'])['startpoint'].rsplit('/', 1)[0])" $(UNITS_OUTPUT)/setup_SS.json); \
	  awk -F '\t' -v name="$$start" '$$2 != name' $(UNIT_MAP) > $(SPOILED)/unit_map.tsv
	$(RUN_CHECK) --expect-exit 1 table-unmapped 60 $(SPOILED)/table_unmapped.log '^worst paths: FAIL, .* is not in the unit map' -- \
	  $(PYTHON) scripts/worst_paths.py --map $(SPOILED)/unit_map.tsv --setup $(UNITS_OUTPUT)/setup_SS.json \
	  --hold $(UNITS_OUTPUT)/hold_FF.json --out $(SPOILED)/unmapped.rst
	@echo "test-units: PASS, every spoiled input failed as expected"
