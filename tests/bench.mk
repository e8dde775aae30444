# Testbench runs outside the sign-off

LANES4_DIR ?= $(LEVEL_BUILD)/lanes4
LANES4_DESIGN ?= $(LEVEL_DESIGN)
THREADS ?= 4
EXPECT_LANES ?= 4

.PHONY: test-lanes4

# Every bench run on a copy of the RTL at LANES = 4
test-lanes4:
	LANES4_DIR=$(LANES4_DIR) LANES4_DESIGN=$(LANES4_DESIGN) THREADS=$(THREADS) EXPECT_LANES=$(EXPECT_LANES) bash tests/lanes4.sh
