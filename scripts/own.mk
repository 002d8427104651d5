# The project's own checks beside sign-off: flat timing, the clock-pair
# tables, the targets that sign-off does not measure and the four-state
# simulation, with the tests that each fails on its bad input. Included by
# the Makefile.

# Included ahead of the Makefile's own targets, this file keeps the default
# goal as it was.
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

OWN := $(BUILD)/own
OWN_CORNERS := slow fast
# Sign-off output folders whose layout and parasitics flat timing reads
OWN_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
OWN_BLOCK_SIGNOFF ?= $(BUILD)/signoff/$(CHANNEL)
OWN_UNANNOTATED_LIMIT ?= 4
OWN_CASES := tests/cases/own

.PHONY: flat-timing timing-classes clock-pair-tables check-targets four-state-sim test-own-checks own-checks

own-checks: flat-timing clock-pair-tables check-targets four-state-sim check-spares

OWN_TOP_DEF ?= $(BUILD)/$(TOP)/final.def
OWN_BLOCK_DEF ?= $(BUILD)/$(CHANNEL)/final.def
OWN_TOP_SDC ?= constraints/$(TOP).func.sdc

# $(call own_environment,corner,output folder)
own_environment = OWN_CORNER=$(1) OWN_OUT=$(2) OWN_TOP_SIGNOFF=$(OWN_TOP_SIGNOFF) \
  OWN_BLOCK_SIGNOFF=$(OWN_BLOCK_SIGNOFF) OWN_TOP_DEF=$(OWN_TOP_DEF) OWN_BLOCK_DEF=$(OWN_BLOCK_DEF) \
  OWN_TOP_SDC=$(OWN_TOP_SDC) OWN_BLOCK_CROSSINGS=constraints/$(CHANNEL).crossings.sdc \
  OWN_UNANNOTATED_LIMIT=$(OWN_UNANNOTATED_LIMIT)

# Flat timing, one session a corner; each corner runs even when the other fails
flat-timing:
	@mkdir -p $(OWN)
	@status=0; for corner in $(OWN_CORNERS); do \
	  mkdir -p $(OWN)/flat_$$corner; \
	  if $(call run_own_timing,scripts/flat_timing.tcl,$(OWN)/flat_$$corner/flat_timing.log,$(call own_environment,$$corner,$(OWN)/flat_$$corner)); then :; else status=1; fi; \
	  grep -E '^(OWN FAIL|FLAT TIMING|clock|reference|boundary (setup|hold) failing|annotation|unclocked_registers|unclocked_spare_flops)' $(OWN)/flat_$$corner/flat_timing.log \
	    || { echo "flat timing ($$corner) ended without a verdict"; tail -5 $(OWN)/flat_$$corner/flat_timing.log; status=1; }; \
	  grep -q "^FLAT TIMING PASS ($$corner)" $(OWN)/flat_$$corner/flat_timing.log || status=1; \
	done; exit $$status

# Flat timing of the 166 MHz grade, on that grade's sign-off runs
.PHONY: flat-timing-166
flat-timing-166:
	$(MAKE) --no-print-directory flat-timing NFC_GRADE=166 OWN=$(OWN)_166 \
	  OWN_TOP_SIGNOFF=$(BUILD)/signoff/$(TOP)_166 OWN_BLOCK_SIGNOFF=$(BUILD)/signoff/$(CHANNEL)_166

# Flat timing by path class (the PHY ports, each unit's clk_core paths, the
# crossings, host and AXI4-Lite), setup at slow and hold at fast, for the
# grade's records in runs/; a report, not a check
timing-classes:
	@mkdir -p $(OWN)
	@status=0; for corner in $(OWN_CORNERS); do \
	  mkdir -p $(OWN)/classes_$$corner; \
	  log=$(OWN)/classes_$$corner/timing_classes.log; \
	  if $(call run_own_timing,scripts/timing_classes.tcl,$$log,$(call own_environment,$$corner,$(OWN)/classes_$$corner)); then :; else status=1; fi; \
	  grep -E '^(OWN FAIL|class|TIMING CLASSES)' $$log || { echo "timing classes ($$corner) ended without a table"; tail -5 $$log; status=1; }; \
	  grep -q "^TIMING CLASSES DONE ($$corner)" $$log || status=1; \
	done; exit $$status

# Clock-pair tables: measured at each corner, then written into runs/
OWN_TABLES := runs/clock_pairs.rst

clock-pair-tables:
	@mkdir -p $(OWN)
	@status=0; for corner in $(OWN_CORNERS); do \
	  mkdir -p $(OWN)/pairs_$$corner; \
	  if $(call run_own_timing,scripts/clock_pairs.tcl,$(OWN)/pairs_$$corner/clock_pairs.log,$(call own_environment,$$corner,$(OWN)/pairs_$$corner)); then :; else status=1; fi; \
	  grep -E '^(OWN FAIL|CLOCK PAIRS)' $(OWN)/pairs_$$corner/clock_pairs.log \
	    || { echo "clock pairs ($$corner) ended without a verdict"; tail -5 $(OWN)/pairs_$$corner/clock_pairs.log; status=1; }; \
	  grep -q "^CLOCK PAIRS DONE ($$corner)" $(OWN)/pairs_$$corner/clock_pairs.log || status=1; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	tclsh scripts/clock_pairs.tcl $(OWN)/pairs_slow/clock_pairs.tsv $(OWN)/pairs_fast/clock_pairs.tsv \
	  "the final layouts of $(TOP) ($$(date -u -r $(OWN_TOP_DEF) '+%Y-%m-%d %H:%M')) and $(CHANNEL) ($$(date -u -r $(OWN_BLOCK_DEF) '+%Y-%m-%d %H:%M')) with the parasitics that sign-off extracted in $(OWN_TOP_SIGNOFF) and $(OWN_BLOCK_SIGNOFF), at commit $$(git rev-parse --short HEAD)" $(OWN_TABLES)

# Targets that sign-off does not measure, from the clock-pair runs' arrivals,
# the final databases and the training run of the judged sign-off's bench
OWN_TARGETS ?= scripts/own_targets.toml
OWN_TRAIN_LOG ?= $(OWN_TOP_SIGNOFF)/bench/run.test=train.log
OWN_TARGET_CHECK = $(PYTHON) scripts/check_targets.py --build $(BUILD) --own $(OWN) \
  --channel-limits signoff/$(CHANNEL).limits.toml --top-limits signoff/$(TOP).limits.toml \
  $(addprefix --kit-lef ,$(KIT_LEFS)) --train-log '$(OWN_TRAIN_LOG)'

check-targets:
	$(OWN_TARGET_CHECK) --targets $(OWN_TARGETS)

# Four-state run of the bench's smoke test on the RTL
OWN_SIM_FILES = $(FILES_$(TOP)) $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') tb/nfc_x_check.sv

# The run must end with the checker's pass and the bench's own.
# $(call four_state,file list,log)
define four_state
	( status=0; \
	  if $(call run_four_state,$(1),$(2),+test=smoke); then :; else status=1; echo "the simulator or the bench failed"; fi; \
	  grep -E '^(x_check|FOUR-STATE|BENCH)' $(2) || { tail -5 $(2); echo "four-state run ended without a verdict"; exit 1; }; \
	  [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(2) && grep -q '^BENCH PASS' $(2) )
endef

four-state-sim:
	@mkdir -p $(OWN)/four_state
	@printf '%s\n' $(OWN_SIM_FILES) > $(OWN)/four_state/files.f
	@$(call four_state,$(OWN)/four_state/files.f,$(OWN)/four_state/smoke.log)

# Each check must fail on its bad inputs in tests/cases/own
test-own-checks: test-own-flat-timing test-own-clock-pairs test-own-targets test-own-four-state test-phy-timing-view

.PHONY: test-own-flat-timing test-own-clock-pairs test-own-targets test-own-four-state

OWN_TESTS := $(OWN)/tests

# $(call expect_own_failure,name,command,expected text,log)
define expect_own_failure
	@mkdir -p $(dir $(4)); rm -f $(4); if $(2) >> $(4) 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	grep -q -E '$(3)' $(4) || { echo "$(1): failed without '$(3)'"; tail -5 $(4); exit 1; }; \
	grep -m 3 -E '$(3)' $(4); echo "$(1): failed, as it must"
endef

# $(call flat_case,name,overrides,expected text)
flat_case = $(call expect_own_failure,$(1),rm -f $(OWN_TESTS)/$(1)/run.log; $(call run_own_timing,scripts/flat_timing.tcl,$(OWN_TESTS)/$(1)/run.log,$(call own_environment,slow,$(OWN_TESTS)/$(1)) $(2)),$(3),$(OWN_TESTS)/$(1)/run.log)

# A sign-off folder for the channel with a changed netlist or parasitics
# $(call channel_variant,name)
define channel_variant
	rm -rf $(OWN_TESTS)/$(1) && mkdir -p $(OWN_TESTS)/$(1)/layout $(OWN_TESTS)/$(1)/parasitics
	cp $(OWN_BLOCK_SIGNOFF)/layout/final.def $(OWN_BLOCK_SIGNOFF)/layout/final.v $(OWN_TESTS)/$(1)/layout/
	cp $(OWN_BLOCK_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(OWN_TESTS)/$(1)/parasitics/
endef

test-own-flat-timing:
	mkdir -p $(OWN_TESTS)/empty
	$(call flat_case,missing_inputs,OWN_BLOCK_SIGNOFF=$(OWN_TESTS)/empty,OWN FAIL: nfc_channel: missing)
	$(call flat_case,stale_layout,OWN_BLOCK_DEF=$(OWN_TOP_DEF),OWN FAIL: nfc_channel: the sign-off layout)
	$(call channel_variant,removed_nets)
	$(PYTHON) $(OWN_CASES)/drop_spef_nets.py $(OWN_BLOCK_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(OWN_CASES)/removed_nets.txt $(OWN_TESTS)/removed_nets/parasitics/slow_1p08V_125C.spef
	$(call flat_case,removed_nets,OWN_BLOCK_SIGNOFF=$(OWN_TESTS)/removed_nets,FLAT TIMING FAIL.*loaded nets without parasitics)
	$(call channel_variant,broken_clock)
	sed -f $(OWN_CASES)/broken_clock.sed $(OWN_BLOCK_SIGNOFF)/layout/final.v > $(OWN_TESTS)/broken_clock/layout/final.v
	! cmp -s $(OWN_BLOCK_SIGNOFF)/layout/final.v $(OWN_TESTS)/broken_clock/layout/final.v
	$(call flat_case,broken_clock,OWN_BLOCK_SIGNOFF=$(OWN_TESTS)/broken_clock,FLAT TIMING FAIL.*flip-flops without a clock)
	$(call flat_case,negative_slack,OWN_TOP_SDC=$(OWN_CASES)/tight_uncertainty.sdc,FLAT TIMING FAIL.*setup slack -)

test-own-clock-pairs:
	mkdir -p $(OWN_TESTS)
	$(call expect_own_failure,truncated_pairs,tclsh scripts/clock_pairs.tcl $(OWN_CASES)/truncated_pairs.tsv \
	  $(OWN_CASES)/truncated_pairs.tsv test $(OWN_TESTS)/pairs.rst,CLOCK PAIRS FAIL: unparsed line,$(OWN_TESTS)/truncated_pairs.log)
	$(call expect_own_failure,missing_pairs,tclsh scripts/clock_pairs.tcl $(OWN_TESTS)/none.tsv \
	  $(OWN_TESTS)/none.tsv test $(OWN_TESTS)/pairs.rst,CLOCK PAIRS FAIL: missing,$(OWN_TESTS)/missing_pairs.log)

# Both corners' arrivals from the small table of tests/cases/own, passed
# through a filter. Unchanged, its skew passes, so the training cases read it
# and fail on the training log alone.
# $(call arrivals_case,name,filter)
define arrivals_case
	for corner in $(OWN_CORNERS); do \
	  mkdir -p $(OWN_TESTS)/$(1)/pairs_$$corner; \
	  $(2) $(OWN_CASES)/arrivals.tsv > $(OWN_TESTS)/$(1)/pairs_$$corner/arrivals.tsv; \
	done
endef

test-own-targets:
	mkdir -p $(OWN_TESTS)/empty
	$(call expect_own_failure,tight_targets,$(OWN_TARGET_CHECK) --targets $(OWN_CASES)/tight_targets.toml,TARGETS FAIL.*skew clk_core,$(OWN_TESTS)/tight_targets.log)
	$(call expect_own_failure,off_target_utilization,$(OWN_TARGET_CHECK) --targets $(OWN_CASES)/off_target_utilization.toml,target channel utilization.*MISS,$(OWN_TESTS)/off_target_utilization.log)
	$(call expect_own_failure,missing_arrivals,$(OWN_TARGET_CHECK) --own $(OWN_TESTS)/empty --targets $(OWN_TARGETS),TARGETS FAIL.*missing,$(OWN_TESTS)/missing_arrivals.log)
	$(call arrivals_case,early_sram,sed -f $(OWN_CASES)/early_sram.sed)
	! cmp -s $(OWN_CASES)/arrivals.tsv $(OWN_TESTS)/early_sram/pairs_slow/arrivals.tsv
	$(call expect_own_failure,early_sram,$(OWN_TARGET_CHECK) --own $(OWN_TESTS)/early_sram --targets $(OWN_TARGETS),TARGETS FAIL.*skew clk_host slow .* from u_cpl_queue.u_sram.u_sram/A_CLK \(sram\),$(OWN_TESTS)/early_sram.log)
	$(call arrivals_case,small_table,cat)
	$(call expect_own_failure,missing_train_log,$(OWN_TARGET_CHECK) --own $(OWN_TESTS)/small_table --train-log $(OWN_TESTS)/empty/run.test=train.log --targets $(OWN_TARGETS),TARGETS FAIL.*training loop latency: missing bench log,$(OWN_TESTS)/missing_train_log.log)
	grep -v 'training loop latency' '$(OWN_TRAIN_LOG)' > $(OWN_TESTS)/train_without_figures.log
	! cmp -s '$(OWN_TRAIN_LOG)' $(OWN_TESTS)/train_without_figures.log
	$(call expect_own_failure,train_without_figures,$(OWN_TARGET_CHECK) --own $(OWN_TESTS)/small_table --train-log $(OWN_TESTS)/train_without_figures.log --targets $(OWN_TARGETS),TARGETS FAIL.*training loop latency: no figure,$(OWN_TESTS)/train_without_figures_check.log)
	sed '/^channel 3: training loop latency/d' '$(OWN_TRAIN_LOG)' > $(OWN_TESTS)/train_without_channel3.log
	! cmp -s '$(OWN_TRAIN_LOG)' $(OWN_TESTS)/train_without_channel3.log
	$(call expect_own_failure,train_without_channel3,$(OWN_TARGET_CHECK) --own $(OWN_TESTS)/small_table --train-log $(OWN_TESTS)/train_without_channel3.log --targets $(OWN_TARGETS),TARGETS FAIL.*training loop latency: figures of an unequal number,$(OWN_TESTS)/train_without_channel3_check.log)

# The bench on a copy of the RTL whose AXI4-Lite write response register has
# no reset
test-own-four-state:
	mkdir -p $(OWN_TESTS)/four_state
	sed -f $(OWN_CASES)/resetless_bvalid.sed rtl/nfc_axil_slave.sv > $(OWN_TESTS)/four_state/nfc_axil_slave.sv
	! cmp -s rtl/nfc_axil_slave.sv $(OWN_TESTS)/four_state/nfc_axil_slave.sv
	@printf '%s\n' $(patsubst rtl/nfc_axil_slave.sv,$(OWN_TESTS)/four_state/nfc_axil_slave.sv,$(OWN_SIM_FILES)) \
	  > $(OWN_TESTS)/four_state/files.f
	$(call expect_own_failure,resetless_bvalid,$(call four_state,$(OWN_TESTS)/four_state/files.f,$(OWN_TESTS)/four_state/smoke.log),FOUR-STATE FAIL.*unknown control output,$(OWN_TESTS)/resetless_bvalid.log)

.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
