# Testbench runs outside the sign-off

LANES4_DIR ?= $(LEVEL_BUILD)/lanes4
# The runs judge the RTL that both levels share, at the 1474.56 MHz clock; at 581 ps the apb run stops on the
# testbench's clearing-write sweep as it does at LANES = 8 (test plan, section Runs at the 1720.32 MHz grade)
LANES4_DESIGN ?= design.json
THREADS ?= 4
EXPECT_LANES ?= 4

.PHONY: test-lanes4

# Every bench run on a copy of the RTL at LANES = 4
test-lanes4:
	LANES4_DIR=$(LANES4_DIR) LANES4_DESIGN=$(LANES4_DESIGN) THREADS=$(THREADS) EXPECT_LANES=$(EXPECT_LANES) bash tests/lanes4.sh
