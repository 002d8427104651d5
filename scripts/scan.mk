# Scan shift simulation and the tests of the scan checks; included by the
# Makefile. SCAN_STAGE picks the netlist: final (routed) or 3_place (just
# stitched).

SCAN_STAGE ?= final
SCAN_SIM := $(PYTHON) scripts/scan_shift_sim.py --build $(BUILD) --threads $(THREADS)

.PHONY: scan-shift-sim scan-shift-sim-channel scan-shift-sim-top test-scan-shift-sim test-check-scan

scan-shift-sim: scan-shift-sim-channel scan-shift-sim-top

scan-shift-sim-channel: $(BUILD)/$(CHANNEL)/$(SCAN_STAGE).v scripts/scan_shift_sim.py scripts/scan_shift_sim.v
	$(SCAN_SIM) --level $(CHANNEL) --netlist $(BUILD)/$(CHANNEL)/$(SCAN_STAGE).v

# The top's chains 0 to 15 run through the channels, whose netlist is the
# routed one that the top's views come from.
scan-shift-sim-top: $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(BUILD)/$(CHANNEL)/final.v \
		scripts/scan_shift_sim.py scripts/scan_shift_sim.v
	$(SCAN_SIM) --level $(TOP) --netlist $(BUILD)/$(TOP)/$(SCAN_STAGE).v \
	  --block $(CHANNEL)=$(BUILD)/$(CHANNEL)/final.v

$(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	@test -f $@

# The simulation must fail on each bad input of tests/cases/scan, and when
# its netlist is missing
define expect_scan_shift_failure
	@if $(SCAN_SIM) --level $(CHANNEL) --netlist $(BUILD)/$(CHANNEL)/3_place.v \
	    --work $(BUILD)/tests/scan_shift_$(1) $(2) > $(BUILD)/tests/scan_shift_$(1).log 2>&1; then \
	  echo "scan shift simulation passed a bad input ($(1))"; exit 1; \
	fi; \
	grep -q '$(3)' $(BUILD)/tests/scan_shift_$(1).log \
	  || { echo "scan shift simulation ($(1)) failed without '$(3)'"; tail -5 $(BUILD)/tests/scan_shift_$(1).log; exit 1; }; \
	grep -E '$(3)' $(BUILD)/tests/scan_shift_$(1).log; echo "$(1): failed, as it must"
endef

test-scan-shift-sim: $(BUILD)/$(CHANNEL)/3_place.v
	mkdir -p $(BUILD)/tests
	$(call expect_scan_shift_failure,cut_chain,--case tests/cases/scan/cut_chain.txt,^chain 1 length [0-9]*: [0-9]* bits compared. [1-9])
	$(call expect_scan_shift_failure,wrong_length,--case tests/cases/scan/wrong_length.txt,^chain 2 length [0-9]*: [0-9]* bits compared. [1-9])
	$(call expect_scan_shift_failure,missing_netlist,--netlist $(BUILD)/tests/none.v,SCAN SHIFT FAIL: missing)

# The chain checks of the floorplan check must fail on a broken layout
SCAN_CHECK_FAULTS := without a lockup latch|ends on stage 0|is not clocked by the tree|on no chain|chains of own registers, planned|more than 10% apart

test-check-scan:
	mkdir -p $(BUILD)/tests
	if $(call run_check_quiet,$(CHANNEL),tests/cases/scan/bad_chains.def,$(BUILD)/tests/check_scan_bad.log); then \
	  echo "the chain checks passed a broken layout"; exit 1; \
	fi
	@found=$$(grep -cE '^CHECK FAIL: .*($(SCAN_CHECK_FAULTS))' $(BUILD)/tests/check_scan_bad.log); \
	grep -E '^CHECK FAIL: .*($(SCAN_CHECK_FAULTS))' $(BUILD)/tests/check_scan_bad.log; \
	if [ "$$found" -ne 6 ]; then echo "expected 6 chain faults, found $$found"; exit 1; fi; \
	echo "the chain checks failed the broken layout, as they must"
