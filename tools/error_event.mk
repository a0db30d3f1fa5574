# Error events at the end of an AXI4-Lite reset with Poppy

SHELL := /bin/bash
POPPY ?= poppy
ERROR_EVENT_SRC ?= build/ime_eco3/src
ERROR_EVENT_RTL ?= $(ERROR_EVENT_SRC)/rtl
ERROR_EVENT_OUT ?= build/error_event
ERROR_EVENT_THREADS ?= 2
ERROR_EVENT_TIME_LIMIT ?= 300
ERROR_EVENT_TEST ?= reset_end_error

# Design files in the order of the design description, taken from ERROR_EVENT_RTL, then the bench's own
ERROR_EVENT_DESCRIPTION = $(ERROR_EVENT_SRC)/design.json
ERROR_EVENT_DESIGN = $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ERROR_EVENT_DESCRIPTION)"))["files"]))'),$(ERROR_EVENT_RTL)/$(notdir $(file)))
ERROR_EVENT_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ERROR_EVENT_DESCRIPTION)"))["bench"]["files"]))')
ERROR_EVENT_RUN = timeout $(ERROR_EVENT_TIME_LIMIT) $(POPPY) sim --top ime_tb --timescale 1ns/1ps \
  --threads $(ERROR_EVENT_THREADS) --build-threads $(ERROR_EVENT_THREADS)

# Run the bench at $(1) rows with extra options $(2). A run passes only on a zero exit and the bench's own
# verdict; a failure sets failed, so the other size still runs.
error_event_run = mkdir -p $(ERROR_EVENT_OUT)/rows$(1) && \
  printf '%s\n' $(ERROR_EVENT_DESIGN) sim/asap7_cells.sv sim/fakeram7_256x256.sv $(ERROR_EVENT_BENCH) \
    > $(ERROR_EVENT_OUT)/rows$(1)/files.f || exit 1; \
  echo "bench +test=$(ERROR_EVENT_TEST) on $(ERROR_EVENT_RTL) at $(1) rows"; \
  log=$(ERROR_EVENT_OUT)/rows$(1)/sim.log; \
  start=$$(date +%s%N); \
  $(ERROR_EVENT_RUN) $(2) -f $(ERROR_EVENT_OUT)/rows$(1)/files.f +test=$(ERROR_EVENT_TEST) > $$log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  grep -h ' ERROR: ' $$log | sed 's/^/  /'; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
    echo "... at $(1) rows: passed in $$milliseconds ms, log $$log"; \
  else \
    if [ $$status -eq 124 ]; then echo "  time limit of $(ERROR_EVENT_TIME_LIMIT) s reached"; fi; \
    tail -n 3 $$log | sed 's/^/  /'; \
    echo "... at $(1) rows: FAILED (exit $$status) in $$milliseconds ms, log $$log"; failed=1; \
  fi

.PHONY: error-event-bench

error-event-bench: $(ERROR_EVENT_DESCRIPTION)
	@failed=0; \
	$(call error_event_run,8,); \
	$(call error_event_run,4,-D IME_SOURCE_ROWS=4); \
	if [ $$failed -eq 0 ]; then echo "error event bench passed at 8 and 4 rows"; \
	else echo "error event bench FAILED"; exit 1; fi
