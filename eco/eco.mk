# Release 1.3: a functional change in metal only on the release 1.2 base layers

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch
ECO_FROZEN := $(RTL_FILES) tb/leakage_canceller_tb.sv model/leakage_canceller_model.sv

.PHONY: eco-sources

# Apply the change's patches to a copy of the frozen RTL and bench
INPUTS_eco_sources = $(ECO_PATCHES) $(ECO_FROZEN)
eco-sources: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(BUILD)/hash/eco_sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@
