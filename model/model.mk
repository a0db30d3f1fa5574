# Reference model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_CASES ?= $(MODEL_DIR)/../tests/cases
MODEL_BUILD ?= build/model

# Pin numpy to one thread
MODEL_RUN = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONPATH=$(MODEL_DIR)/.. $(MODEL_PYTHON)

# Cases and their arguments
model_lfsr_seed1_r8 := --seed 1 --rows 8
model_lfsr_seed2_r4 := --seed 2 --rows 4 --tag 7
model_ties_seed3_r8 := --seed 3 --rows 8 --tag 15 --mask 0x01
MODEL_CASE_TARGETS := model-case-lfsr_seed1_r8 model-case-lfsr_seed2_r4 model-case-ties_seed3_r8

.PHONY: model model-self-check $(MODEL_CASE_TARGETS)

model: model-self-check $(MODEL_CASE_TARGETS)

model-self-check:
	$(MODEL_RUN) -m model.self_check

# Compare a fresh run with the committed result beats
$(MODEL_CASE_TARGETS): model-case-%:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUN) -m model.ime_model $(model_$*) --out $(MODEL_BUILD)/$*.hex
	@if diff $(MODEL_CASES)/$*.hex $(MODEL_BUILD)/$*.hex > $(MODEL_BUILD)/$*.diff; then \
	  echo "model case $*: match"; \
	else \
	  echo "model case $*: MISMATCH against $(MODEL_CASES)/$*.hex"; \
	  head -n 12 $(MODEL_BUILD)/$*.diff; \
	  exit 1; \
	fi
