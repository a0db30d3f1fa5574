# Reference wait counter unit test with Poppy

SHELL := /bin/bash
POPPY ?= poppy
REF_WAIT_THREADS ?= 1
REF_WAIT_SEED ?= 1
REF_WAIT_TIME_LIMIT ?= 120
REF_WAIT_OUT ?= build/ref_wait
REF_WAIT_SRC ?= build/ime_eco/src
REF_WAIT_MUTANTS := bit22_stuck bit31_stuck saturate reset_gate

REF_WAIT_BENCH := tests/ref_wait/ref_wait_tb.sv
REF_WAIT_UNIT = $(REF_WAIT_SRC)/rtl/ime_ref_wait.sv
REF_WAIT_LIBRARY = $(REF_WAIT_SRC)/rtl/ime_clock_gate.sv sim/asap7_cells.sv
REF_WAIT_RUN = timeout $(REF_WAIT_TIME_LIMIT) $(POPPY) sim --top ref_wait_tb --timescale 1ns/1ps \
  --seed $(REF_WAIT_SEED) --threads $(REF_WAIT_THREADS) --build-threads $(REF_WAIT_THREADS)

# Run the bench on unit $(2) with logs in folder $(1), then report its exit and time
ref_wait_run = mkdir -p $(1) && printf '%s\n' $(REF_WAIT_BENCH) $(2) $(REF_WAIT_LIBRARY) > $(1)/files.f && \
  start=$$(date +%s%N); \
  $(REF_WAIT_RUN) -f $(1)/files.f > $(1)/sim.log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 ))

.PHONY: ref-wait-unit ref-wait-patched $(addprefix ref-wait-mutant-,$(REF_WAIT_MUTANTS))

ref-wait-unit: ref-wait-patched $(addprefix ref-wait-mutant-,$(REF_WAIT_MUTANTS))
	@echo "reference wait unit test passed, and its $(words $(REF_WAIT_MUTANTS)) mutants failed"

# Pass only on a zero exit and the bench's own verdict line
ref-wait-patched: $(REF_WAIT_SRC)/design.json $(REF_WAIT_BENCH)
	@echo "reference wait unit test of $(REF_WAIT_UNIT), seed $(REF_WAIT_SEED)"
	@$(call ref_wait_run,$(REF_WAIT_OUT)/patched,$(REF_WAIT_UNIT)); \
	log=$(REF_WAIT_OUT)/patched/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^REF_WAIT PASS' $$log && ! grep -q '^REF_WAIT FAIL' $$log; then \
	  echo "patched: $$(grep '^REF_WAIT PASS' $$log) in $$milliseconds ms, log $$log"; \
	else \
	  tail -n 15 $$log; echo "patched: FAILED (exit $$status) in $$milliseconds ms, log $$log"; exit 1; \
	fi

# A mutant counts as caught only when the bench itself reports mismatches and exits non-zero
$(addprefix ref-wait-mutant-,$(REF_WAIT_MUTANTS)): ref-wait-mutant-%: $(REF_WAIT_SRC)/design.json $(REF_WAIT_BENCH) scripts/ref_wait_mutant.py
	@python3 scripts/ref_wait_mutant.py --mutant $* $(REF_WAIT_UNIT) $(REF_WAIT_OUT)/$*/ime_ref_wait.sv
	@$(call ref_wait_run,$(REF_WAIT_OUT)/$*,$(REF_WAIT_OUT)/$*/ime_ref_wait.sv); \
	log=$(REF_WAIT_OUT)/$*/sim.log; \
	if [ $$status -ne 0 ] && grep -q '^MISMATCH' $$log && grep -q '^REF_WAIT FAIL' $$log && ! grep -q '^REF_WAIT PASS' $$log; then \
	  echo "mutant $*: failed as it must (exit $$status) in $$milliseconds ms, log $$log"; \
	  grep -m 2 '^MISMATCH' $$log | sed 's/^/  /'; \
	  grep '^REF_WAIT FAIL' $$log | sed 's/^/  /'; \
	else \
	  tail -n 15 $$log; echo "mutant $*: NOT CAUGHT (exit $$status) in $$milliseconds ms, log $$log"; exit 1; \
	fi
