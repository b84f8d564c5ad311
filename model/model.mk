# Reference model and testbench cases

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_JOBS ?= 2
MODEL_CASES ?= $(abspath $(MODEL_DIR)/../tests/cases)
DEROT_WIDTH ?= 14

.PHONY: model model-test model-check

model:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_CASES) --derot-width $(DEROT_WIDTH) --jobs $(MODEL_JOBS)

model-test:
	$(MODEL_PYTHON) $(MODEL_DIR)/test_model.py

model-check:
	$(MODEL_PYTHON) $(MODEL_DIR)/tdmd_model.py $(sort $(dir $(wildcard $(MODEL_CASES)/*/script.txt)))
