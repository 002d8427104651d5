# Bench runs beside the sign-off's twelve, and the sources of revision 02;
# included by the Makefile.

BENCH := $(BUILD)/bench
BENCH_CASES := tests/cases/mutants
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: bench-long test-bench-long

# A run passes when the simulator ends without an error, with the bench's pass
# line and no fail line. The first errors are repeated for the caller.
# $(call bench_verdict,file list,log,plusargs)
define bench_verdict
	( status=0; \
	  if $(call run_bench,$(1),$(2),$(3)); then :; else status=1; echo "the simulator or the bench failed"; fi; \
	  grep -m 3 -iE '^%?error' $(2); \
	  grep -E '^(BENCH|test [a-z_]*:)' $(2) || { tail -5 $(2); echo "bench run ended without a verdict"; exit 1; }; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2) )
endef

# OPS_DONE across the carry of its low half (about two minutes), and the
# second random seed, whose place in the sign-off's twelve runs went to
# write_protect with revision 02
BENCH_EXTRA_RUNS = counter_carry random,+seed=2

bench-long:
	@mkdir -p $(BENCH)/long
	@printf '%s\n' $(FILES_$(TOP)) $(BENCH_SOURCES) > $(BENCH)/long/files.f
	@status=0; for run in $(BENCH_EXTRA_RUNS); do \
	  name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); start=$$SECONDS; \
	  if $(call bench_verdict,$(BENCH)/long/files.f,$(BENCH)/long/$$name.log,$$(echo +test=$$run | sed 's/$(comma)/ /g')); then \
	    echo "$$run: pass in $$((SECONDS - start)) s"; \
	  else \
	    echo "$$run: FAIL after $$((SECONDS - start)) s, see $(BENCH)/long/$$name.log"; status=1; \
	  fi; \
	done; exit $$status

# The same run on a copy of the RTL whose OPS_DONE carries early
test-bench-long:
	rm -rf $(BENCH)/carry_fault
	mkdir -p $(BENCH)/carry_fault
	cp -r rtl $(BENCH)/carry_fault/rtl
	patch -p1 -s -d $(BENCH)/carry_fault < $(BENCH_CASES)/ops_carry_bit6.patch
	! cmp -s rtl/nfc_timing_engine.sv $(BENCH)/carry_fault/rtl/nfc_timing_engine.sv
	@printf '%s\n' $(patsubst rtl/%,$(BENCH)/carry_fault/rtl/%,$(FILES_$(TOP))) $(BENCH_SOURCES) \
	  > $(BENCH)/carry_fault/files.f
	$(call expect_own_failure,ops_carry_bit6,$(call bench_verdict,$(BENCH)/carry_fault/files.f,$(BENCH)/carry_fault/counter_carry.log,+test=counter_carry),register 1[0-9a-f]c reads 0001ffff. expected 0000ffff,$(BENCH)/carry_fault/verdict.log)

# Revision 02: rtl/, tb/ and model/ with the patches of eco/, those of the RTL
# first and each group in name order
ECO := $(BUILD)/eco
ECO_RTL_PATCHES = $(sort $(wildcard eco/*_rtl.patch))
ECO_BENCH_PATCHES = $(sort $(filter-out %_rtl.patch,$(wildcard eco/*.patch)))
comma := ,
ECO_RUNS = write_protect $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace("+test=", "").replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: eco-sources test-eco-sources test-revision-02

# A shell condition; stops at a patch with a reject, fuzz or an offset
# $(call apply_patches,folder,patches)
define apply_patches
	( for patch_file in $(2); do \
	    log=$(1)/$$(basename $$patch_file .patch).log; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch_file > $$log 2>&1 \
	      || { cat $$log; echo "$$patch_file does not apply"; exit 1; }; \
	    if grep -iE 'offset|fuzz|reject|failed' $$log; then echo "$$patch_file does not apply exactly"; exit 1; fi; \
	    echo "$$patch_file applied"; \
	  done )
endef

eco-sources:
	@[ -n "$(ECO_RTL_PATCHES)" ] && [ -n "$(ECO_BENCH_PATCHES)" ] \
	  || { echo "eco/ lacks an RTL or a bench patch"; exit 1; }
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb model $(ECO)/src/
	@$(call apply_patches,$(ECO)/src,$(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES))

# write_protect must fail on revision 01's RTL with the bench patched, and it
# and the sign-off's runs must pass on the patched sources
test-revision-02: eco-sources
	rm -rf $(ECO)/revision_01
	mkdir -p $(ECO)/revision_01
	cp -r rtl tb model $(ECO)/revision_01/
	@$(call apply_patches,$(ECO)/revision_01,$(ECO_BENCH_PATCHES))
	@printf '%s\n' $(addprefix $(ECO)/revision_01/,$(FILES_$(TOP)) $(BENCH_SOURCES)) > $(ECO)/revision_01/files.f
	$(call expect_own_failure,write_protect_on_revision_01,$(call bench_verdict,$(ECO)/revision_01/files.f,$(ECO)/revision_01/write_protect.log,+test=write_protect),channel [0-3]: phy_wp_n 1. expected 0,$(ECO)/revision_01/verdict.log)
	@printf '%s\n' $(addprefix $(ECO)/src/,$(FILES_$(TOP)) $(BENCH_SOURCES)) > $(ECO)/src/files.f
	@status=0; for run in $(ECO_RUNS); do \
	  name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
	  if $(call bench_verdict,$(ECO)/src/files.f,$(ECO)/src/$$name.log,$$(echo +test=$$run | sed 's/$(comma)/ /g')) > $(ECO)/src/$$name.verdict 2>&1; then \
	    echo "revision 02, $$run: pass"; \
	  else \
	    echo "revision 02, $$run: FAIL"; cat $(ECO)/src/$$name.verdict; status=1; \
	  fi; \
	done; exit $$status

# The patch step must stop on each bad patch of tests/cases/eco
test-eco-sources:
	rm -rf $(ECO)/bad_patches
	mkdir -p $(ECO)/bad_patches/moved_context $(ECO)/bad_patches/stale_context
	cp -r rtl $(ECO)/bad_patches/moved_context/
	cp -r rtl $(ECO)/bad_patches/stale_context/
	$(call expect_own_failure,moved_context,$(call apply_patches,$(ECO)/bad_patches/moved_context,tests/cases/eco/moved_context.patch),moved_context.patch does not apply exactly,$(ECO)/bad_patches/moved_context.verdict)
	$(call expect_own_failure,stale_context,$(call apply_patches,$(ECO)/bad_patches/stale_context,tests/cases/eco/stale_context.patch),stale_context.patch does not apply$$,$(ECO)/bad_patches/stale_context.verdict)
