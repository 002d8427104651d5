# The strict antenna check: the kit's antenna deck with each net's ratio set
# to 0 where a diode of over 0.16 um2 is on the net and every other net held
# to the limit without a diode. The kit's deck counts a diode that only a
# higher metal joins, and a partition's abstract carries no antenna values,
# so nets across a partition's edge are judged in the merged GDS here. The
# deck is derived at run time into the build folder. Included by the Makefile.

ANTENNA := $(BUILD)/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA)/strict.drc
ANTENNA_STDCELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
ANTENNA_CASES := tests/cases/antenna

.PHONY: strict-antenna test-strict-antenna

# Each of the three edits must have taken, or the deck is not the strict one
$(ANTENNA_DECK): scripts/antenna.mk $(ANTENNA_KIT_DECKS)/antenna.drc
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $@.tmp
	grep -q "put('has_diode', 0)" $@.tmp && grep -q '{ "d" => diode, var =>' $@.tmp \
	  && grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.tmp && grep -q "^script_dir = '" $@.tmp \
	  || { echo "STRICT ANTENNA FAIL: the kit's antenna deck did not take the edits"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# $(call strict_antenna,level,gds,top cell,output folder)
define strict_antenna
	@mkdir -p $(4)
	@rm -f $(4)/$(1).lyrdb
	@start=$$(date +%s); \
	klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(2)) -rd topcell=$(3) \
	  -rd report=$(abspath $(4))/$(1).lyrdb -rd threads=$(THREADS) > $(4)/$(1).log 2>&1 \
	  || { echo "STRICT ANTENNA FAIL ($(1)): KLayout stopped"; tail -5 $(4)/$(1).log; exit 1; }; \
	echo "strict antenna deck on $(1): $$(( $$(date +%s) - start )) s"
	@python3 scripts/antenna_report.py $(1) $(4)/$(1).lyrdb
endef

strict-antenna: $(ANTENNA_DECK) $(BUILD)/$(CHANNEL)/final.gds $(BUILD)/$(TOP)/final.gds
	$(call strict_antenna,$(CHANNEL),$(BUILD)/$(CHANNEL)/final.gds,$(CHANNEL),$(ANTENNA))
	$(call strict_antenna,$(TOP),$(BUILD)/$(TOP)/final.gds,$(TOP),$(ANTENNA))

# The check must fail on a long wire at a gate without a diode, and pass
# the same wire with a diode on it
test-strict-antenna: $(ANTENNA_DECK)
	mkdir -p $(BUILD)/tests/antenna
	$(PYTHON_EXE) $(ANTENNA_CASES)/make_case.py $(ANTENNA_STDCELL_GDS) $(BUILD)/tests/antenna/bad.gds 0
	$(PYTHON_EXE) $(ANTENNA_CASES)/make_case.py $(ANTENNA_STDCELL_GDS) $(BUILD)/tests/antenna/good.gds 1
	@if $(MAKE) --no-print-directory antenna-case ANTENNA_CASE=bad; then \
	  echo "the strict antenna check passed a gate with a long wire and no diode"; exit 1; fi
	@grep -q 'Ant.b_Metal2' $(BUILD)/tests/antenna/bad.lyrdb \
	  || { echo "the strict antenna check did not mark the Metal2 ratio"; exit 1; }
	@$(MAKE) --no-print-directory antenna-case ANTENNA_CASE=good
	@echo "the strict antenna check failed the wire without a diode and passed it with one, as it must"

.PHONY: antenna-case
antenna-case: $(ANTENNA_DECK)
	$(call strict_antenna,$(ANTENNA_CASE),$(BUILD)/tests/antenna/$(ANTENNA_CASE).gds,antenna_case,$(BUILD)/tests/antenna)
