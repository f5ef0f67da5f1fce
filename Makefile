# csi_engine build. Every result is rebuilt from the committed files.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/csi_engine.toml
VARIANT ?= base

.PHONY: all model sim ci early check signoff clean

all: place

# MODEL AND VECTORS
MODEL_SEED = 1125

model:
	$(PYTHON) model/gen_vectors.py --seed $(MODEL_SEED) --out tests/cases
	$(PYTHON) model/test_model.py

# SIMULATION
sim:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

include flow/flow.mk

clean:
	rm -rf build/orfs build/signoff
