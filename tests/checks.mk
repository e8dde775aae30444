# Project checks

include tools/checks-tools.mk

CHECKS ?= $(LEVEL_BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_SEED ?= 1
LANES ?= 8
CHECK_PYTHON ?= python3
SIM_LIMIT ?= 300
FLOW_BUILD ?= $(BUILD)
GATE_NETLIST ?= $(FLOW_BUILD)/synth/leakage_canceller.v
STITCHED_NETLIST ?= $(FLOW_BUILD)/final.v
CELL_MODELS_KIT ?= $(PLATFORM_DIR)/verilog/stdcell
CHECK_DESIGN ?= $(LEVEL_DESIGN)
CHECK_RTL_FILES ?= $(shell $(CHECK_PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")
MACRO_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v
RTL_MODELS := tb/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS)
CHECK_REGISTER_FILE = $(filter %/control_registers.v,$(CHECK_RTL_FILES))
RUN_CHECK := tests/run_check.sh

# Stop unless every file exists
require = @for file in $(1); do test -f $$file || { echo "$@: FAIL, missing input $$file"; exit 1; }; done

# Write a file list, one path a line
file_list = @mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# Write the cell models for every Vt and a file list that ends with the given files
cell_models = $(CHECK_PYTHON) tests/cell_models.py --kit $(CELL_MODELS_KIT) --out $(CHECKS)/cells --list $(1) \
  --extra $(MACRO_MODELS) $(2)

.PHONY: xcheck xcheck-selftest scan-sim scan-sim-selftest equivalence equivalence-selftest equivalence-selftest-datapath
.PHONY: project-checks project-checks-selftest

# Run one check at a time, each on its four threads
.NOTPARALLEL: project-checks project-checks-selftest
project-checks: xcheck scan-sim equivalence
project-checks-selftest: xcheck-selftest scan-sim-selftest equivalence-selftest

# ERROR's clearing-write rule, proved on the control register unit
CLEAR_RULE = $(CHECK_PYTHON) tests/formal/clear_rule.py --properties tests/formal/clear_rule.sv \
  --synchronizer $(filter %/synchronizer.v,$(CHECK_RTL_FILES))
.PHONY: prove-clear-rule prove-clear-rule-selftest
prove-clear-rule:
	$(RUN_CHECK) prove-clear-rule 300 $(CHECKS)/clear_rule/proof.log '^clear rule: PASS' -- \
	  $(CLEAR_RULE) --unit $(CHECK_REGISTER_FILE) --work $(CHECKS)/clear_rule/proof

# Each bit's rule must fail on a copy in which a clearing write wins over its event
prove-clear-rule-selftest:
	@for bit in 0 1 2; do \
	  $(CHECK_PYTHON) tests/spoil.py clear-wins-$$bit $(CHECK_REGISTER_FILE) $(CHECKS)/clear_rule/spoiled_$$bit/control_registers.v || exit 1; \
	  $(RUN_CHECK) --expect-exit 1 prove-clear-rule-selftest-$$bit 300 $(CHECKS)/clear_rule/spoiled_$$bit.log \
	    "^clear rule: failed clear_rule_event_$$bit$$" -- $(CLEAR_RULE) \
	    --unit $(CHECKS)/clear_rule/spoiled_$$bit/control_registers.v --work $(CHECKS)/clear_rule/spoiled_$$bit/proof || exit 1; \
	done

# Stage gates of the projection lane and the re-modulator, proved on copies of the units
FORMAL_MODELS = $(filter %/clock_gate.v,$(CHECK_RTL_FILES)) $(filter %/ICGx1_ASAP7_75t_L.v,$(RTL_MODELS))
UNIT_PROOF = $(CHECK_PYTHON) tests/formal/unit_proof.py --models $(FORMAL_MODELS) --limit 240
LANE_FILE = $(filter %/projection_lane.v,$(CHECK_RTL_FILES))
REMODULATOR_FILE = $(filter %/pusch_remodulator.v,$(CHECK_RTL_FILES))
LANE_GATES = $(UNIT_PROOF) --name "stage gates" --module projection_lane --properties tests/formal/lane_gates.sv
REMODULATOR_GATES = $(UNIT_PROOF) --name "stage gates" --module pusch_remodulator \
  --properties tests/formal/remodulator_gates.sv
.PHONY: prove-stage-gates prove-stage-gates-selftest
prove-stage-gates:
	@for lanes in 8 4; do \
	  $(RUN_CHECK) prove-stage-gates-lane-$$lanes 300 $(CHECKS)/stage_gates/lane_$$lanes.log '^stage gates: PASS' -- \
	    $(LANE_GATES) --unit $(LANE_FILE) --parameter LANES=$$lanes --work $(CHECKS)/stage_gates/lane_$$lanes || exit 1; \
	done
	$(RUN_CHECK) prove-stage-gates-remodulator 300 $(CHECKS)/stage_gates/remodulator.log '^stage gates: PASS' -- \
	  $(REMODULATOR_GATES) --unit $(REMODULATOR_FILE) --work $(CHECKS)/stage_gates/remodulator

# The re-modulator with map_valid stuck at 1 in the enable of its partial product gate must fail that gate's
# property, and so must a lane whose product gate opens on the word stage's valid bit
prove-stage-gates-selftest:
	$(CHECK_PYTHON) tests/spoil.py part-gate-map-valid $(REMODULATOR_FILE) \
	  $(CHECKS)/stage_gates/part_gate_map_valid/pusch_remodulator.v
	$(RUN_CHECK) --expect-exit 1 prove-stage-gates-selftest-part-gate 300 $(CHECKS)/stage_gates/part_gate_map_valid.log \
	  '^stage gates: failed part_gate_closed$$' -- $(REMODULATOR_GATES) \
	  --unit $(CHECKS)/stage_gates/part_gate_map_valid/pusch_remodulator.v --work $(CHECKS)/stage_gates/part_gate_map_valid/proof
	$(CHECK_PYTHON) tests/spoil.py product-gate-word-valid $(LANE_FILE) \
	  $(CHECKS)/stage_gates/product_gate_word_valid/projection_lane.v
	$(RUN_CHECK) --expect-exit 1 prove-stage-gates-selftest-product-gate 300 $(CHECKS)/stage_gates/product_gate_word_valid.log \
	  '^stage gates: failed product_gate_closed$$' -- $(LANE_GATES) --parameter LANES=8 \
	  --unit $(CHECKS)/stage_gates/product_gate_word_valid/projection_lane.v --work $(CHECKS)/stage_gates/product_gate_word_valid/proof

# Raw-bin ring of align_subtract under the bin cadence, and that cadence on the PRACH input
# Each size is LANES:most unread bins:induction cycles, the induction a few cycles longer than a bin's way through the ring.
RING_SIZES := 8:6:18 4:4:22
ALIGN_FILE = $(filter %/align_subtract.v,$(CHECK_RTL_FILES))
PRACH_FILE = $(filter %/prach_input.v,$(CHECK_RTL_FILES))
RING_SLOTS = $(UNIT_PROOF) --name "ring slots" --module align_subtract --properties tests/formal/ring_slots.sv --cover-cycles 20
BIN_CADENCE = $(UNIT_PROOF) --name "bin cadence" --module prach_input --properties tests/formal/bin_cadence.sv --cycles 8
ring_size = set -- $$(echo $$size | tr : ' '); lanes=$$1; most=$$2; cycles=$$3
.PHONY: prove-ring-slots prove-ring-slots-selftest
prove-ring-slots:
	@for size in $(RING_SIZES); do \
	  $(ring_size); \
	  $(RUN_CHECK) prove-ring-slots-$$lanes 540 $(CHECKS)/ring_slots/ring_$$lanes.log '^ring slots: PASS' -- \
	    $(RING_SLOTS) --unit $(ALIGN_FILE) --parameter LANES=$$lanes --define RING_MOST=$$most --cycles $$cycles \
	    --work $(CHECKS)/ring_slots/ring_$$lanes || exit 1; \
	  $(RUN_CHECK) prove-bin-cadence-$$lanes 300 $(CHECKS)/ring_slots/cadence_$$lanes.log '^bin cadence: PASS' -- \
	    $(BIN_CADENCE) --unit $(PRACH_FILE) --parameter LANES=$$lanes --work $(CHECKS)/ring_slots/cadence_$$lanes || exit 1; \
	done

# A ring of one slot fewer than the most unread bins must fail on an overwrite at each size, and a PRACH input that
# stays ready after an accepted bin must fail the cadence
prove-ring-slots-selftest:
	@for size in $(RING_SIZES); do \
	  $(ring_size); slots=$$((most - 1)); folder=$(CHECKS)/ring_slots/slots_$$slots; \
	  $(CHECK_PYTHON) tests/spoil.py ring-slots-$$slots $(ALIGN_FILE) $$folder/align_subtract.v || exit 1; \
	  $(RUN_CHECK) --expect-exit 1 prove-ring-slots-selftest-$$lanes 540 $$folder.log '^ring slots: failed ring_no_overwrite$$' -- \
	    $(RING_SLOTS) --unit $$folder/align_subtract.v --parameter LANES=$$lanes --define RING_MOST=$$most --cycles $$cycles \
	    --work $$folder/proof || exit 1; \
	done
	$(CHECK_PYTHON) tests/spoil.py ready-after-accept $(PRACH_FILE) $(CHECKS)/ring_slots/ready_after_accept/prach_input.v
	$(RUN_CHECK) --expect-exit 1 prove-ring-slots-selftest-cadence 300 $(CHECKS)/ring_slots/ready_after_accept.log \
	  '^bin cadence: failed bin_cadence$$' -- $(BIN_CADENCE) --unit $(CHECKS)/ring_slots/ready_after_accept/prach_input.v \
	  --parameter LANES=8 --work $(CHECKS)/ring_slots/ready_after_accept/proof

# Output buffer credit of the PRACH input, on both units around a delay line in place of the datapath
# Each size is LANES:cycles from bin_first to result_valid:cover cycles, the delay as the top gives it in simulation.
CREDIT_SIZES := 8:13:40 4:15:56
BUFFER_FILE = $(filter %/output_buffer.v,$(CHECK_RTL_FILES))
BUFFER_CREDIT = $(UNIT_PROOF) --name "buffer credit" --module credit_loop --unit tests/formal/credit_loop.v \
  --properties tests/formal/buffer_credit.sv --models $(BUFFER_FILE)
credit_size = set -- $$(echo $$size | tr : ' '); lanes=$$1; delay=$$2; cover=$$3
.PHONY: prove-credit prove-credit-selftest
prove-credit:
	@for size in $(CREDIT_SIZES); do \
	  $(credit_size); \
	  $(RUN_CHECK) prove-credit-$$lanes 300 $(CHECKS)/buffer_credit/credit_$$lanes.log '^buffer credit: PASS' -- \
	    $(BUFFER_CREDIT) --models $(PRACH_FILE) --parameter LANES=$$lanes --parameter DELAY=$$delay --cycles 4 \
	    --cover-cycles $$cover --work $(CHECKS)/buffer_credit/credit_$$lanes || exit 1; \
	done

# A PRACH input that takes credit_one also after an accepted bin must overflow the buffer at LANES = 8
# The outstanding count fails about 12 cycles before the overflow, so the base case runs 40 cycles and keeps going
# after the first failed property.
prove-credit-selftest:
	$(CHECK_PYTHON) tests/spoil.py credit-one-only $(PRACH_FILE) $(CHECKS)/buffer_credit/credit_one_only/prach_input.v
	$(RUN_CHECK) --expect-exit 1 prove-credit-selftest 300 $(CHECKS)/buffer_credit/credit_one_only.log \
	  '^buffer credit: failed buffer_no_overflow$$' -- $(BUFFER_CREDIT) --models $(CHECKS)/buffer_credit/credit_one_only/prach_input.v \
	  --parameter LANES=8 --parameter DELAY=13 --cycles 40 --engine "smtbmc --keep-going yices" \
	  --work $(CHECKS)/buffer_credit/credit_one_only/proof

# Power-up from unknown values, on the RTL and on the synthesized netlist
xcheck:
	$(call require,$(CHECK_RTL_FILES) $(RTL_MODELS) $(GATE_NETLIST) tests/power_up_tb.sv)
	$(call file_list,$(CHECKS)/xcheck/rtl.f,$(CHECK_RTL_FILES) $(RTL_MODELS) tests/power_up_tb.sv)
	$(RUN_CHECK) xcheck-rtl $(SIM_LIMIT) $(CHECKS)/xcheck/rtl.log '^power-up: PASS$$' -- \
	  $(call simulate,$(CHECKS)/xcheck/rtl.f,power_up_tb,$(CHECK_SEED))
	$(call cell_models,$(CHECKS)/xcheck/netlist.f,$(GATE_NETLIST) tests/power_up_tb.sv)
	$(RUN_CHECK) xcheck-netlist $(SIM_LIMIT) $(CHECKS)/xcheck/netlist.log '^power-up: PASS$$' -- \
	  $(call simulate,$(CHECKS)/xcheck/netlist.f,power_up_tb,$(CHECK_SEED),$(SIM_GATE_LEVEL))

# BASE[3] without its reset must show as unknown
xcheck-selftest:
	$(call require,$(CHECK_RTL_FILES) $(RTL_MODELS) tests/power_up_tb.sv)
	$(CHECK_PYTHON) tests/spoil.py base-reset $(CHECK_REGISTER_FILE) $(CHECKS)/xcheck-selftest/control_registers.v
	$(call file_list,$(CHECKS)/xcheck-selftest/rtl.f,$(patsubst $(CHECK_REGISTER_FILE),$(CHECKS)/xcheck-selftest/control_registers.v,$(CHECK_RTL_FILES)) $(RTL_MODELS) tests/power_up_tb.sv)
	$(RUN_CHECK) --expect-exit $(SIM_FAILED_EXIT) xcheck-selftest $(SIM_LIMIT) $(CHECKS)/xcheck-selftest/rtl.log \
	  '^power-up: FAIL at .*BASE\[3\] read' -- \
	  $(call simulate,$(CHECKS)/xcheck-selftest/rtl.f,power_up_tb,$(CHECK_SEED))

# Shift through every chain of the stitched netlist
scan-sim:
	$(call require,$(STITCHED_NETLIST) $(MACRO_MODELS) tests/scan_shift_tb.sv)
	@mkdir -p $(CHECKS)/scan
	$(CHECK_PYTHON) tests/scan_chains.py $(STITCHED_NETLIST) --include $(CHECKS)/scan/scan_chains.svh \
	  --table $(CHECKS)/scan/chains.txt
	$(call cell_models,$(CHECKS)/scan/netlist.f,$(STITCHED_NETLIST) tests/scan_shift_tb.sv)
	$(RUN_CHECK) scan-sim $(SIM_LIMIT) $(CHECKS)/scan/shift.log '^scan shift: PASS$$' -- \
	  $(call simulate,$(CHECKS)/scan/netlist.f,scan_shift_tb,$(CHECK_SEED),$(SIM_GATE_LEVEL) $(SIM_INCLUDE)$(CHECKS)/scan)

# A swapped pair and a cut chain must each fail the trace, and the shift against the real chains
# A flop with its scan enable tied low must fail the scan enable check
# A spare flop off the chains with its scan enable on scan_en must fail the trace
SCAN_SPOILS := swap-scan:0 cut-scan:5
SCAN_ENABLE_SPOIL := $(CHECKS)/scan-selftest/scan-enable-low
SPARE_ENABLE_SPOIL := $(CHECKS)/scan-selftest/spare-scan-enable
scan-sim-selftest:
	$(call require,$(STITCHED_NETLIST) $(MACRO_MODELS) tests/scan_shift_tb.sv)
	@mkdir -p $(CHECKS)/scan-selftest
	$(CHECK_PYTHON) tests/scan_chains.py $(STITCHED_NETLIST) --include $(CHECKS)/scan-selftest/scan_chains.svh \
	  --table $(CHECKS)/scan-selftest/chains.txt
	@set -e; for spoil in $(SCAN_SPOILS); do \
	  action=$${spoil%:*}; chain=$${spoil#*:}; folder=$(CHECKS)/scan-selftest/$$action; \
	  mkdir -p $$folder; \
	  $(CHECK_PYTHON) tests/spoil.py $$action $(STITCHED_NETLIST) $$folder/netlist.v; \
	  $(RUN_CHECK) --expect-exit 1 scan-trace-$$action 60 $$folder/trace.log '^scan chains: FAIL' -- \
	    $(CHECK_PYTHON) tests/scan_chains.py $$folder/netlist.v --include $$folder/scan_chains.svh --table $$folder/chains.txt; \
	  $(call cell_models,$$folder/netlist.f,$$folder/netlist.v tests/scan_shift_tb.sv); \
	  $(RUN_CHECK) --expect-exit $(SIM_FAILED_EXIT) scan-sim-$$action $(SIM_LIMIT) $$folder/shift.log \
	    "^scan shift: FAIL chain $$chain " -- \
	    $(call simulate,$$folder/netlist.f,scan_shift_tb,$(CHECK_SEED),$(SIM_GATE_LEVEL) $(SIM_INCLUDE)$(CHECKS)/scan-selftest); \
	done
	$(CHECK_PYTHON) tests/spoil.py spare-scan-enable $(STITCHED_NETLIST) $(SPARE_ENABLE_SPOIL)/netlist.v
	$(RUN_CHECK) --expect-exit 1 scan-trace-spare-scan-enable 60 $(SPARE_ENABLE_SPOIL)/trace.log \
	  '^scan chains: FAIL spare flop spare_.* is on no chain, but its scan enable' -- \
	  $(CHECK_PYTHON) tests/scan_chains.py $(SPARE_ENABLE_SPOIL)/netlist.v --include $(SPARE_ENABLE_SPOIL)/scan_chains.svh \
	  --table $(SPARE_ENABLE_SPOIL)/chains.txt
	$(CHECK_PYTHON) tests/spoil.py scan-enable-low $(STITCHED_NETLIST) $(SCAN_ENABLE_SPOIL)/netlist.v
	$(call cell_models,$(SCAN_ENABLE_SPOIL)/netlist.f,$(SCAN_ENABLE_SPOIL)/netlist.v tests/scan_shift_tb.sv)
	$(RUN_CHECK) --expect-exit $(SIM_FAILED_EXIT) scan-sim-scan-enable-low $(SIM_LIMIT) $(SCAN_ENABLE_SPOIL)/shift.log \
	  '^scan shift: FAIL scan enable 0 at .*/SE \(chain 9 flop 150\)' -- \
	  $(call simulate,$(SCAN_ENABLE_SPOIL)/netlist.f,scan_shift_tb,$(CHECK_SEED),$(SIM_GATE_LEVEL) $(SIM_INCLUDE)$(CHECKS)/scan-selftest)

# The stitched netlist against the RTL, with scan held off and the scan outputs taken off both
equivalence:
	$(call require,$(STITCHED_NETLIST) $(CHECK_RTL_FILES))
	$(CHECK_PYTHON) tests/netlist_copy.py $(STITCHED_NETLIST) $(CHECKS)/equivalence/netlist.v \
	  --remove-output scan_out --drop-physical
	$(RUN_CHECK) equivalence $(EQUIVALENCE_LIMIT) $(CHECKS)/equivalence/run.log '$(EQUIVALENT_LINE)' -- \
	  $(call prove,$(CHECKS)/equivalence/work,$(CHECKS)/equivalence/netlist.v)

# One gate of another function must be found
# An inverter on an output turned into a buffer, and an XOR of the datapath turned into an XNOR
equivalence-selftest: $(CHECKS)/equivalence-selftest/copy.v
	$(call equivalence_spoiled,output-inverter)

equivalence-selftest-datapath: $(CHECKS)/equivalence-selftest/copy.v
	$(call equivalence_spoiled,gate-function)

.PHONY: $(CHECKS)/equivalence-selftest/copy.v
$(CHECKS)/equivalence-selftest/copy.v:
	$(call require,$(STITCHED_NETLIST) $(CHECK_RTL_FILES))
	$(CHECK_PYTHON) tests/netlist_copy.py $(STITCHED_NETLIST) $@ --remove-output scan_out --drop-physical

define equivalence_spoiled
$(CHECK_PYTHON) tests/spoil.py $(1) $(CHECKS)/equivalence-selftest/copy.v $(CHECKS)/equivalence-selftest/$(1)/netlist.v
$(RUN_CHECK) --expect-exit $(DIFFERENT_EXIT) equivalence-selftest-$(1) $(EQUIVALENCE_LIMIT) \
  $(CHECKS)/equivalence-selftest/$(1)/run.log '$(DIFFERENT_LINE)' -- \
  $(call prove,$(CHECKS)/equivalence-selftest/$(1)/work,$(CHECKS)/equivalence-selftest/$(1)/netlist.v)
endef
