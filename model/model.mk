# Murphi models and directed cases; included from the top Makefile or run with make -f model/model.mk

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(MODEL_DIR)/..)
MODEL_BUILD ?= $(PROJECT_DIR)/build/model
MODEL_THREADS ?= 2
PYTHON ?= python3

RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_CFLAGS = -std=c11 -O2 -mcx16

# pages model variants: 0 is the design, 1 to 5 are planted faults that must fail
PAGES_VARIANTS = 0 1 2 3 4 5
PIPELINE_VARIANTS = 0 1

.PHONY: model cases model-pages model-pipeline

# keep the generated models and verifiers for reading their traces
MODEL_VARIANTS = $(addprefix pages_,$(PAGES_VARIANTS)) $(addprefix pipeline_,$(PIPELINE_VARIANTS))
.SECONDARY: $(foreach v,$(MODEL_VARIANTS),$(MODEL_BUILD)/$(v).m $(MODEL_BUILD)/$(v).c $(MODEL_BUILD)/$(v).bin)

model: model-pages model-pipeline

model-pages: $(foreach v,$(PAGES_VARIANTS),$(MODEL_BUILD)/pages_$(v).result)
model-pipeline: $(foreach v,$(PIPELINE_VARIANTS),$(MODEL_BUILD)/pipeline_$(v).result)

$(MODEL_BUILD)/pages_%.m: $(MODEL_DIR)/rap_pages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BUG: 0;/  BUG: $*;/' $< > $@

$(MODEL_BUILD)/pipeline_%.m: $(MODEL_DIR)/rap_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BUG: 0;/  BUG: $*;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur" >&2; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Variant 0 must pass, every other variant must fail. A run that crashes, times out or
# prints no verdict fails the target.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.bin $(MODEL_DIR)/run_model.sh
	$(MODEL_DIR)/run_model.sh $< $(if $(filter %_0,$*),pass,fail) $@

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(PROJECT_DIR)/tests/cases
