# csi_engine build. Every result is rebuilt from the committed files.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/csi_engine.toml
VARIANT ?= base

.PHONY: all model sim mutants coverage ci early signoff signoff-revision clean

all: place

# MODEL AND VECTORS
MODEL_SEED = 1125

model:
	$(PYTHON) model/gen_vectors.py --seed $(MODEL_SEED) --out tests/cases
	$(PYTHON) model/test_model.py

# SIMULATION
sim:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

include flow/flow.mk

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early-$(VARIANT)

# AHB POWER-UP
# Verilator runs of the whole block with hready tied to hreadyout. Each seed
# starts every register and memory bit that has no reset at its own random
# value, releases the resets in one of four orders, and runs a short AHB
# sequence. At the estimate of one bad power-up in 500, 12,000 seeds miss it
# with a probability of about e^-24. The failing case is the slave of commit
# 87d39b0, whose held state can last through the reset, and the run must
# fail on it with a phantom transfer.
AHB_POWERUP_DIR = build/sim/$(VARIANT)/ahb-powerup
AHB_POWERUP_SEEDS ?= 12000
AHB_POWERUP_THREADS ?= 2
AHB_POWERUP_BAD_SLAVE = tests/cases/ahb_slave_87d39b0.sv

.PHONY: ahb-powerup ahb-powerup-bad

# Sources, build folder
define ahb_powerup_build
	mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		-j $(AHB_POWERUP_THREADS) --top-module ahb_powerup_tb -Mdir $(2)/obj -o ahb_powerup \
		$(1) $(MACRO_MODELS) tb/icg_cell.sv tb/ahb_powerup_tb.sv > $(2)/build.log 2>&1 \
		|| { tail -n 20 $(2)/build.log; echo "AHB POWERUP FAIL the bench does not build"; exit 1; }
endef

ahb-powerup:
	$(call ahb_powerup_build,$(RTL_FILES),$(AHB_POWERUP_DIR)/rtl)
	$(PYTHON) scripts/ahb_powerup.py --binary $(AHB_POWERUP_DIR)/rtl/obj/ahb_powerup --seeds $(AHB_POWERUP_SEEDS) \
		--threads $(AHB_POWERUP_THREADS) --out $(AHB_POWERUP_DIR)/rtl --name rtl

ahb-powerup-bad:
	@test -f $(AHB_POWERUP_BAD_SLAVE) || { echo "AHB POWERUP FAIL no $(AHB_POWERUP_BAD_SLAVE)"; exit 1; }
	$(call ahb_powerup_build,$(patsubst rtl/ahb_slave.sv,$(AHB_POWERUP_BAD_SLAVE),$(RTL_FILES)),$(AHB_POWERUP_DIR)/bad)
	$(PYTHON) scripts/ahb_powerup.py --binary $(AHB_POWERUP_DIR)/bad/obj/ahb_powerup --seeds $(AHB_POWERUP_SEEDS) \
		--threads $(AHB_POWERUP_THREADS) --out $(AHB_POWERUP_DIR)/bad --name "slave of 87d39b0" \
		> $(AHB_POWERUP_DIR)/bad/run.log 2>&1; echo "runner exit $$?" >> $(AHB_POWERUP_DIR)/bad/run.log
	grep -v "^AHB POWERUP FAIL seed" $(AHB_POWERUP_DIR)/bad/run.log
	grep -q "^runner exit 1$$" $(AHB_POWERUP_DIR)/bad/run.log
	grep -Eq "^AHB POWERUP FAIL seed [0-9]+: phantom" $(AHB_POWERUP_DIR)/bad/seeds.log
	@echo "AHB power-up run failed with a phantom transfer on the slave of 87d39b0, as it must"

# CONTINUOUS INTEGRATION
# The vectors must be those that the model writes, and the bench, its
# mutants, coverage and the AHB power-up runs pass before the flow runs
# through placement.
ci:
	$(MAKE) model
	git diff --exit-code -- tests/cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ahb-powerup
	$(MAKE) ahb-powerup-bad
	$(MAKE) flow-ci
	$(MAKE) early

# WHOLE SIGN-OFF
# One synthesis serves both revisions. Each revision is then built and
# judged in a make of its own, side by side, with its log in build/logs:
# the flow to GDS (the ECO inside the detailed-route stage), the hand-off
# views, the whole signoff run, and the project's own checks and
# simulations on the same final database. Each of them runs whatever the
# others gave. The pin comparison of the two routed databases runs last,
# and the target fails if anything failed.
REVISIONS = base narrow
OWN_TARGETS = own-checks own-checks-bad scan-shift scan-shift-bad reset-x reset-x-bad ahb-powerup ahb-powerup-bad views-check views-check-bad
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory synth VARIANT=base || exit 1; \
	$(MAKE) --no-print-directory $(CELL_MODELS) || exit 1; \
	for revision in $(REVISIONS); do \
		rm -f $(SIGNOFF_LOGS)/signoff-$$revision.status $(SIGNOFF_LOGS)/signoff-$$revision.seconds; \
		( begin=$$(date +%s); \
		  $(MAKE) --no-print-directory signoff-revision VARIANT=$$revision > $(SIGNOFF_LOGS)/signoff-$$revision.log 2>&1; \
		  echo $$? > $(SIGNOFF_LOGS)/signoff-$$revision.status; \
		  echo $$(( $$(date +%s) - begin )) > $(SIGNOFF_LOGS)/signoff-$$revision.seconds ) & \
	done; \
	wait; \
	for revision in $(REVISIONS); do \
		echo "== $$revision: $(SIGNOFF_LOGS)/signoff-$$revision.log, $$(( $$(cat $(SIGNOFF_LOGS)/signoff-$$revision.seconds) / 60 )) min"; \
		grep -E "^(SIGNOFF |FAILED make )" $(SIGNOFF_LOGS)/signoff-$$revision.log || echo "no sign-off verdict"; \
		test "$$(cat $(SIGNOFF_LOGS)/signoff-$$revision.status 2>/dev/null)" = 0 || { echo "FAILED revision $$revision"; status=1; }; \
		cat build/logs/stage-hashes-$$revision.txt || { echo "FAILED no stage hashes of $$revision"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory pin-compare || { echo "FAILED make pin-compare"; status=1; }; \
	$(MAKE) --no-print-directory pin-compare-bad || { echo "FAILED make pin-compare-bad"; status=1; }; \
	echo "wall time $$(( ($$(date +%s) - start) / 60 )) min at $(FLOW_THREADS) threads a revision, $(ROUTE_THREADS) a route"; \
	exit $$status

# One revision, VARIANT=base or narrow
signoff-revision: finish stage-hashes eco bumps views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) $(SIGNOFF_ARGS) || status=1; \
	for target in $(OWN_TARGETS); do \
		$(MAKE) --no-print-directory $$target VARIANT=$(VARIANT) || { echo "FAILED make $$target"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/orfs build/signoff
