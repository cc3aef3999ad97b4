SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mfc.toml
JOBS ?= 8

.PHONY: all model-test cases function coverage early signoff ci clean-signoff

all: place

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff-function

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff-coverage

include flow/flow.mk
include flow/eco.mk
include flow/backend.mk
include scripts/checks.mk

# SIGN-OFF
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff-early

# Release 1.0 is signed off on its own database, and release 1.1 from the
# patched copy on the ECO's database. The hand-off views are release 1.1's,
# written first. The command's verdicts and the own checks all decide, so
# all run.
signoff: views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

ci:
	bash .ci/run
