# Bench runs beside the sign-off's twelve; included by the Makefile.

BENCH := $(BUILD)/bench
BENCH_CASES := tests/cases/mutants
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: bench-long test-bench-long test-host-room test-train-loop test-read-gaps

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

# OPS_DONE across the carry of its low half (about two minutes), the second
# random seed, whose place in the sign-off's twelve runs went to
# write_protect with revision 02, and a host that sends 16 words on every
# look at host_wr_room
BENCH_EXTRA_RUNS = counter_carry random,+seed=2 host_room
comma := ,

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

# $(call faulty_copy,name,patch,changed file): a copy of the RTL with one
# deliberate fault from tests/cases/mutants, and its file list
define faulty_copy
	rm -rf $(BENCH)/$(1)
	mkdir -p $(BENCH)/$(1)
	cp -r rtl $(BENCH)/$(1)/rtl
	patch -p1 -s -d $(BENCH)/$(1) < $(BENCH_CASES)/$(2)
	! cmp -s rtl/$(3) $(BENCH)/$(1)/rtl/$(3)
	@printf '%s\n' $(patsubst rtl/%,$(BENCH)/$(1)/rtl/%,$(FILES_$(TOP))) $(BENCH_SOURCES) \
	  > $(BENCH)/$(1)/files.f
endef

# The same run on a copy of the RTL whose OPS_DONE carries early
test-bench-long:
	$(call faulty_copy,carry_fault,ops_carry_bit6.patch,nfc_timing_engine.sv)
	$(call expect_own_failure,ops_carry_bit6,$(call bench_verdict,$(BENCH)/carry_fault/files.f,$(BENCH)/carry_fault/counter_carry.log,+test=counter_carry),register 1[0-9a-f]c reads 0001ffff. expected 0000ffff,$(BENCH)/carry_fault/verdict.log)

# host_room on a copy of the RTL whose write buffer shows room with 16 words
# free: the stream stalls on an allowed beat and the block deadlocks
test-host-room:
	$(call faulty_copy,room_fault,wbuf_room_16.patch,nfc_channel.sv)
	$(call expect_own_failure,wbuf_room_16,$(call bench_verdict,$(BENCH)/room_fault/files.f,$(BENCH)/room_fault/host_room.log,+test=host_room),host_wr_ready low for a beat of channel 2 that host_wr_room allowed,$(BENCH)/room_fault/verdict.log)

# train on a copy of the RTL whose training loop takes one cycle more
test-train-loop:
	$(call faulty_copy,loop_fault,train_loop_plus_one.patch,nfc_training.sv)
	$(call expect_own_failure,train_loop_plus_one,$(call bench_verdict,$(BENCH)/loop_fault/files.f,$(BENCH)/loop_fault/train.log,+test=train),training loop latency of 6 cycles,$(BENCH)/loop_fault/verdict.log)

# workload on a copy of the RTL whose NV-DDR reads end their data phase after
# every byte pair, room or not: the read data of channels 0 and 2 has gaps
# although the host takes every word at once
test-read-gaps:
	$(call faulty_copy,read_end_fault,nvddr_read_end_any_pair.patch,nfc_timing_engine.sv)
	$(call expect_own_failure,nvddr_read_end_any_pair,$(call bench_verdict,$(BENCH)/read_end_fault/files.f,$(BENCH)/read_end_fault/workload.log,+test=workload),channel 0: 4094 gaps in read data with a draining host,$(BENCH)/read_end_fault/verdict.log)
