# Lockstep comparison of the working tree's RTL with the RTL of an earlier
# commit, cycle for cycle under random inputs; included by the Makefile.

LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_REFERENCE ?= e0d38e6
LOCKSTEP_PREFIX := ref_
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_JOBS ?= 4
LOCKSTEP_CYCLES_channel ?= 1000000
LOCKSTEP_CYCLES_top ?= 250000
LOCKSTEP_BENCH := tests/lockstep/lockstep_pkg.sv tests/lockstep/lockstep_phy.sv \
  tests/lockstep/lockstep_channel_tb.sv tests/lockstep/lockstep_top_tb.sv
LOCKSTEP_CASES := tests/cases/lockstep
# Changes that the working tree makes on purpose, applied to the reference
LOCKSTEP_REFERENCE_CHANGES := tests/lockstep/reference_room.sed
LOCKSTEP_RUNS = $(foreach level,channel top,$(foreach seed,$(LOCKSTEP_SEEDS),$(level)_$(seed)))

.PHONY: lockstep lockstep-reference lockstep-runs test-lockstep

# The reference's rtl/ from the commit, with the working tree's deliberate
# changes, every module and package renamed. Its own design.json names the
# files.
lockstep-reference:
	@git rev-parse --verify --quiet '$(LOCKSTEP_REFERENCE)^{commit}' > /dev/null \
	  || { echo "LOCKSTEP FAIL: $(LOCKSTEP_REFERENCE) is not a commit in this clone's history"; exit 1; }
	rm -rf $(LOCKSTEP)/reference
	mkdir -p $(LOCKSTEP)/reference
	git archive '$(LOCKSTEP_REFERENCE)' rtl design.json | tar -x -C $(LOCKSTEP)/reference
	cp $(LOCKSTEP)/reference/rtl/nfc_channel.sv $(LOCKSTEP)/reference/nfc_channel.sv.orig
	sed -i -f $(LOCKSTEP_REFERENCE_CHANGES) $(LOCKSTEP)/reference/rtl/nfc_channel.sv
	@! cmp -s $(LOCKSTEP)/reference/nfc_channel.sv.orig $(LOCKSTEP)/reference/rtl/nfc_channel.sv \
	  || { echo "LOCKSTEP FAIL: $(LOCKSTEP_REFERENCE_CHANGES) does not change the reference's nfc_channel.sv"; exit 1; }
	@cd $(LOCKSTEP)/reference && files=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  && $(PYTHON) $(CURDIR)/scripts/lockstep_rename.py --prefix $(LOCKSTEP_PREFIX) $$files \
	  && printf '$(abspath $(LOCKSTEP))/reference/%s\n' $$files > files.f

# $(call lockstep_files,folder of the working tree's RTL,file list)
define lockstep_files
	cat $(LOCKSTEP)/reference/files.f > $(2)
	printf '%s\n' $(patsubst rtl/%,$(1)/%,$(FILES_$(TOP))) $(LOCKSTEP_BENCH) >> $(2)
endef

# A run passes when the simulator ends without an error, on the bench's pass
# line and with no fail line; a shell condition.
# $(call lockstep_verdict,file list,level,seed,log)
define lockstep_verdict
	( status=0; \
	  if $(call run_lockstep,$(1),lockstep_$(2)_tb,$(4),$(3),+cycles=$(LOCKSTEP_CYCLES_$(2))); then :; \
	  else status=1; echo "the simulator or the bench failed"; fi; \
	  grep -m 3 -iE '^%?error' $(4); \
	  grep -E '^LOCKSTEP' $(4) || { tail -5 $(4); echo "lockstep run ended without a verdict"; exit 1; }; \
	  [ $$status -eq 0 ] && grep -q '^LOCKSTEP PASS' $(4) && ! grep -q '^LOCKSTEP FAIL' $(4) )
endef

# Every level and seed, as single-threaded runs side by side
lockstep: lockstep-reference
	@$(call lockstep_files,rtl,$(LOCKSTEP)/files.f)
	@rm -f $(addprefix $(LOCKSTEP)/,$(addsuffix .result,$(LOCKSTEP_RUNS)))
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory -k -j $(LOCKSTEP_JOBS) lockstep-runs || status=1; \
	for run in $(LOCKSTEP_RUNS); do \
	  cat $(LOCKSTEP)/$$run.result 2> /dev/null || { echo "$$run: no result"; status=1; }; \
	  grep '^depth' $(LOCKSTEP)/$$run.log 2> /dev/null | sed 's/^/  /'; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "LOCKSTEP PASS against $(LOCKSTEP_REFERENCE): $(words $(LOCKSTEP_RUNS)) runs in $$((SECONDS - start)) s"; \
	else echo "LOCKSTEP FAIL against $(LOCKSTEP_REFERENCE)"; exit 1; fi

lockstep-runs: $(addprefix lockstep-run-,$(LOCKSTEP_RUNS))

lockstep-run-%: private THREADS = 1
lockstep-run-%: FORCE
	@start=$$SECONDS; \
	if $(call lockstep_verdict,$(LOCKSTEP)/files.f,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(LOCKSTEP)/$*.log) \
	    > $(LOCKSTEP)/$*.verdict 2>&1; then \
	  { cat $(LOCKSTEP)/$*.verdict; echo "$*: pass in $$((SECONDS - start)) s"; } > $(LOCKSTEP)/$*.result; \
	else \
	  { cat $(LOCKSTEP)/$*.verdict; echo "$*: FAIL after $$((SECONDS - start)) s, see $(LOCKSTEP)/$*.log"; } \
	    > $(LOCKSTEP)/$*.result; exit 1; \
	fi

# The comparison must fail on a copy of the working tree's RTL in which a
# byte lane of the channel registers ignores its strobe
test-lockstep: private THREADS = 1
test-lockstep: lockstep-reference
	rm -rf $(LOCKSTEP)/byte_lane_strobe
	mkdir -p $(LOCKSTEP)/byte_lane_strobe
	cp -r rtl $(LOCKSTEP)/byte_lane_strobe/rtl
	sed -f $(LOCKSTEP_CASES)/byte_lane_strobe.sed rtl/nfc_chan_regs.sv > $(LOCKSTEP)/byte_lane_strobe/rtl/nfc_chan_regs.sv
	@! cmp -s rtl/nfc_chan_regs.sv $(LOCKSTEP)/byte_lane_strobe/rtl/nfc_chan_regs.sv \
	  || { echo "$(LOCKSTEP_CASES)/byte_lane_strobe.sed no longer changes rtl/nfc_chan_regs.sv"; exit 1; }
	@$(call lockstep_files,$(abspath $(LOCKSTEP))/byte_lane_strobe/rtl,$(LOCKSTEP)/byte_lane_strobe/files.f)
	$(call expect_own_failure,byte_lane_strobe,$(call lockstep_verdict,$(LOCKSTEP)/byte_lane_strobe/files.f,channel,1,$(LOCKSTEP)/byte_lane_strobe/channel_1.log),LOCKSTEP FAIL: channel.* differs,$(LOCKSTEP)/byte_lane_strobe/verdict.log)
