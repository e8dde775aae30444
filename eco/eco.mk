# A functional change in metal only on the base layers of the last release
# It starts with eco/rtl.patch and eco/bench.patch, and with the last release's checksums of its
# synthesized netlist (eco/synth.sha256) and of its base GDS, DEF and netlist (eco/base.sha256).

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_FROZEN := $(RTL_FILES) tb/leakage_canceller_tb.sv model/leakage_canceller_model.sv

.PHONY: eco-sources eco-synth

# Apply the change's patches to a copy of the frozen RTL and bench
INPUTS_eco_sources = $(ECO_PATCHES) $(ECO_FROZEN)
eco-sources: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(BUILD)/hash/eco_sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) -c "import json, sys; d = json.load(open('$(LEVEL_DESIGN)')); p = '$(ECO_SRC)/'; \
	  d['files'] = [p + f for f in d['files']]; d['bench']['files'] = [p + f for f in d['bench']['files']]; \
	  d['model'] = p + d['model']; json.dump(d, open('$(ECO_SRC)/design.json', 'w'), indent=2)"
	cp $< $@

# The operator choices of the last release's synthesis: the frozen RTL, script and constraints
# synthesized again from a copy of the script that also writes the choices; the copy must
# write the released synthesized netlist byte for byte (eco/synth.sha256)
ECO_CHOICES_DIR := $(ECO_DIR)/choices
ECO_CHOICES := $(ECO_CHOICES_DIR)/choices.txt
INPUTS_eco_choices = $(RTL_FILES) tools/synth.tcl tools/synth_variant.sh $(SDC_FILES) tools/tools.mk eco/synth.sha256
SETTINGS_eco_choices = LANES=$(LANES)
.PHONY: eco-choices
eco-choices: $(ECO_CHOICES)
$(ECO_CHOICES): $(BUILD)/hash/eco_choices.sha256
	@mkdir -p $(@D)
	rm -f $@ $(@D)/$(DESIGN).v
	$(SYNTH_VARIANT) choices $(@D)/synth.tcl
	DESIGN_TOP=$(DESIGN) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  SYNTH_DIR=$(@D) SYNTH_NETLIST=$(@D)/$(DESIGN).v SYNTH_CHOICES=$@.new \
	  $(SYNTHESIZE_COPY) $(@D)/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; rm -f $@.new; exit 1)
	cd $(@D) && sha256sum --check --strict $(CURDIR)/eco/synth.sha256 || \
	  (echo "eco choices: FAIL, the copy of the synthesis script did not write the released netlist"; rm -f $@.new; exit 1)
	test -s $@.new
	mv $@.new $@

# Synthesize the changed RTL as the frozen RTL was, with its operators built as the
# released choices tell, for sign-off's equivalence and the patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN).v
INPUTS_eco_synth = $(ECO_RTL_FILES) tools/synth.tcl tools/synth_variant.sh $(SDC_FILES) tools/tools.mk $(ECO_CHOICES)
SETTINGS_eco_synth = LANES=$(LANES)
eco-synth: $(ECO_SYNTH)
$(BUILD)/hash/eco_synth.sha256: | $(ECO_SRC)/applied $(ECO_CHOICES)
$(ECO_SYNTH): $(BUILD)/hash/eco_synth.sha256 | $(ECO_SRC)/applied $(ECO_CHOICES)
	@mkdir -p $(@D)
	$(SYNTH_VARIANT) like $(@D)/synth.tcl
	DESIGN_TOP=$(DESIGN) LANES=$(LANES) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  SYNTH_DIR=$(@D) SYNTH_NETLIST=$@ SYNTH_LIKE=$(ECO_CHOICES) SYNTH_CHOICES=$(@D)/choices.txt \
	  $(SYNTHESIZE_COPY) $(@D)/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	@$(SYNTH_FOLLOWED) $(@D)/synth.log

# Check the rebuilt base against the layout, netlist and GDS of the last release
.PHONY: eco-base eco-patch final
eco-base: $(BUILD)/base.checked
$(BUILD)/base.checked: $(BUILD)/base.odb eco/base.sha256
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/eco/base.sha256
	cp eco/base.sha256 $@

# Write the patch table from the changed RTL's netlist and the base, and hold it to the committed one
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ECO_SCOPE := u_control_registers. u_occasion_control.
INPUTS_eco_patch = $(BUILD)/base.checked $(ECO_SYNTH) scripts/eco_patch.py
SETTINGS_eco_patch = $(ECO_SCOPE)
eco-patch: $(ECO_DIR)/spare_patch.tsv
	cmp $< eco/spare_patch.tsv || (echo "eco patch: FAIL, eco/spare_patch.tsv is not what scripts/eco_patch.py writes"; exit 1)
$(BUILD)/hash/eco_patch.sha256: | $(BUILD)/base.checked $(ECO_SYNTH)
$(ECO_DIR)/spare_patch.tsv: $(BUILD)/hash/eco_patch.sha256 | $(BUILD)/base.checked $(ECO_SYNTH)
	$(PYTHON) scripts/eco_patch.py --liberty $(ECO_LIBERTY) --base $(BUILD)/base.def --new $(ECO_SYNTH) \
	  --scope $(ECO_SCOPE) --work $(ECO_DIR)/patch --output $@

# Apply the committed table to the base, route the changed nets and write the final layout
INPUTS_final = $(BUILD)/base.checked eco/spare_patch.tsv $(FLOW)/metal_eco.tcl $(FLOW)/setup.tcl $(FLOW)/config.tcl $(LEVEL_CONFIG) \
  $(FLOW)/report.tcl $(FLOW)/ir.tcl tools/pnr_hooks.tcl $(SDC_FILES)
final: $(BUILD)/final.odb
$(BUILD)/hash/final.sha256: | $(BUILD)/base.checked
$(BUILD)/final.odb: $(BUILD)/hash/final.sha256 | $(BUILD)/base.checked
	$(MAKE) eco-patch
	STAGE_INPUT=$(BUILD)/base.odb ECO_PATCH=eco/spare_patch.tsv STAGE_OUTPUT=$(BUILD)/final \
	  $(RUN_STAGE) $(FLOW)/metal_eco.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)
	@test -f $@
	@cat $(BUILD)/final.summary.rpt
