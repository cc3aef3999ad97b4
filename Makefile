SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
TOP := mfc
CONFIG := signoff/mfc.toml
JOBS ?= 8

.PHONY: all model-test cases function coverage early design-signoff signoff ci clean-signoff budget-test compare-builds

all: place

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
function:
	$(call budget,function) $(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff-function

coverage:
	$(call budget,coverage) $(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff-coverage

include flow/flow.mk
include flow/eco.mk
include flow/mfc6.mk
include flow/mfc6_1100.mk
include flow/backend.mk
include flow/reset_eco.mk
include scripts/checks.mk

# SIGN-OFF
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

early: place
	$(call budget,early) $(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff-early

# ONE DESIGN
# Its views, the command's verdict and every own check. All run, and any
# failure fails the target. SIGNOFF_FLAGS can add --record or --release. Each
# own check takes its share of the memory budget under its own name; the
# placement check takes one for each of its sessions. The own checks read
# only the final database and the views, so they run one after another
# beside the sign-off run, whose output is printed once it ends.
DESIGN_CHECKS := $(OWN_CHECKS) place-check check-views
check_budget = $(if $(filter $(OWN_CHECKS) check-views,$(1)),$(call budget,$(1)))

# SIGNOFF_JOBS sets the sign-off run's own jobs, and its share of the memory
# budget is that measured at that count.
SIGNOFF_JOBS ?= $(JOBS)

design-signoff: views
	status=0; mkdir -p build; \
	$(call budget,signoff-j$(SIGNOFF_JOBS)) $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > build/design-signoff.log 2>&1 & run=$$!; \
	$(foreach check,$(DESIGN_CHECKS),$(call check_budget,$(check)) $(MAKE) --no-print-directory $(check) || status=1;) \
	wait $$run || status=1; \
	cat build/design-signoff.log; \
	exit $$status

# EVERY DESIGN
# Release 1.0 with the 1.1 ECO and its views, then the 1.1 sign-off in the
# patched copy, beside mfc6 and the speed grade mfc6_1100 in their copies.
# The hand-off views of mfc are release 1.1's. The copies have no locked
# folder beside them, so the sign-off lock check of each derivative runs
# from the project's root. Each build is signed off once, by signoff run
# --release, which also compares its figures with runs/signoff.csv.
# The speed grade's sign-off compares its pins with the final database of
# mfc6, so it starts once that build has passed its final stage. Three
# further DRC draws on the speed grade's GDS start as soon as it exists.
#
# Each step runs as a make of its own, with its log and verdict in
# $(RELEASE), and a failed step stops only the steps that need its result.
# The builds share the memory budget of scripts/flow_budget.py, whose waits
# and step peaks are logged in $(RELEASE_LOCKS), and the whole make runs in a
# memory cgroup whose resident peak is logged in $(RELEASE)/memory.log and
# must stay under RELEASE_CEILING GiB.
RELEASE ?= build/release
RELEASE_CEILING ?= 44
RELEASE_LOCKS ?= $(or $(FLOW_LOCKS),$(CURDIR)/build/locks)
DRC_DRAWS := 1 2 3
RELEASE_STEPS ?= mfc-final mfc-reset mfc6-lock mfc6-final mfc6-reset mfc6_1100-lock mfc6_1100-final mfc6_1100-reset \
	reset-locks $(addprefix mfc6_1100-drc,$(DRC_DRAWS)) compare
RELEASE_FLAGS ?= --release

# Thread counts of the builds. Each build is compared byte for byte with a
# build at its own count, so the count stays fixed whatever FLOW_THREADS the
# make was given. Release 1.1 builds in the make of release 1.0. A DRC draw
# runs on one thread.
MFC_THREADS := 10
MFC6_THREADS := 10
MFC6_1100_THREADS := 10
RELEASE_JOBS := 10
# The sign-off runs' jobs (doc/plan.rst, Release).
RELEASE_SIGNOFF_JOBS := 4

# Order in the budget: of two steps waiting, the one of the lower number is
# let through first (flow_budget.py), whatever their arrival. The detailed
# routes, the hold ECO sessions and the route checks cannot run two at a time,
# so they form one chain, and a route check, which runs alone, waits for
# every sign-off run and DRC draw that holds a share. Of the six orders of
# the builds, the speed grade, then release 1.x, then mfc6 ended earliest in
# the estimate of scripts/release_schedule.py (doc/plan.rst, Release).
MFC_PRIORITY := 2
MFC6_1100_PRIORITY := 1
MFC6_PRIORITY := 3
DRC_PRIORITY := 4

# release_step NAME, command: runs the command with its output in the step's
# log and writes the step's verdict and wall time.
release_step = start=$$(date +%s); \
	echo "$(1): started $$(date +%T)"; \
	if $(2) > $(RELEASE)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $$(( $$(date +%s) - start )) s" > $(RELEASE)/$(1).verdict; \
	echo "$(1): $$verdict at $$(date +%T)"

# needs_step NAME, command: runs the command only after the step NAME passed.
needs_step = if grep -q '^PASS' $(RELEASE)/$(1).verdict; then $(2); else echo "not run, $(1) did not pass"; false; fi

# Each step's make runs its own targets one at a time (-j1), as the builds did
# one after another.
release_make = $(MAKE) --no-print-directory --jobs=1 FLOW_LOCKS=$(RELEASE_LOCKS) JOBS=$(RELEASE_JOBS) \
	SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS) SIGNOFF_FLAGS=$(RELEASE_FLAGS)

.PHONY: $(addprefix release-,$(RELEASE_STEPS)) release-mfc release-eco release-mfc6 release-mfc6_1100

# Release 1.0, its 1.1 ECO and the 1.1 views first; then the sign-off of each
# release, side by side.
release-mfc-final:
	@+$(call release_step,mfc-final,FLOW_BUDGET_PRIORITY=$(MFC_PRIORITY) $(release_make) eco FLOW_THREADS=$(MFC_THREADS))

release-mfc: release-mfc-final
	@+$(call release_step,mfc,$(call needs_step,mfc-final,FLOW_BUDGET_PRIORITY=$(MFC_PRIORITY) \
	  $(release_make) -o views design-signoff FLOW_THREADS=$(MFC_THREADS)))

release-eco: release-mfc-final
	@+$(call release_step,eco,$(call needs_step,mfc-final,FLOW_BUDGET_PRIORITY=$(MFC_PRIORITY) \
	  $(release_make) eco-signoff FLOW_THREADS=$(MFC_THREADS)))

release-mfc6-lock release-mfc6_1100-lock: release-%-lock:
	@+$(call release_step,$*-lock,$(release_make) $*-lock)

release-reset-locks:
	@+$(call release_step,reset-locks,$(release_make) reset-locks)

# THE DELIVERED BUILDS
# Each takes the reset ECO on its final database (flow/reset_eco.mk) and is
# signed off once, with its views, own checks and view check. The release 1.0
# build of mfc goes only as far as the 1.1 ECO, which the reset ECO starts
# from. The steps above that sign off the builds before the reset ECO stay
# for a run by hand, and are not in RELEASE_STEPS.
release-mfc-reset: release-mfc-final
	@+$(call release_step,mfc-reset,$(call needs_step,mfc-final,FLOW_BUDGET_PRIORITY=$(MFC_PRIORITY) \
	  $(release_make) reset-eco reset-signoff FLOW_THREADS=$(MFC_THREADS)))

release-mfc6-reset: release-mfc6-final
	@+$(call release_step,mfc6-reset,$(call needs_step,mfc6-final,FLOW_BUDGET_PRIORITY=$(MFC6_PRIORITY) \
	  $(release_make) mfc6-reset-eco mfc6-reset-signoff FLOW_THREADS=$(MFC6_THREADS)))

release-mfc6_1100-reset: release-mfc6_1100-final release-mfc6-final
	@+$(call release_step,mfc6_1100-reset,$(call needs_step,mfc6-final,$(call needs_step,mfc6_1100-final,\
	  FLOW_BUDGET_PRIORITY=$(MFC6_1100_PRIORITY) $(release_make) mfc6_1100-reset-eco mfc6_1100-reset-signoff \
	  FLOW_THREADS=$(MFC6_1100_THREADS))))

release-mfc6-final:
	@+$(call release_step,mfc6-final,FLOW_BUDGET_PRIORITY=$(MFC6_PRIORITY) $(release_make) mfc6-final \
	  FLOW_THREADS=$(MFC6_THREADS))

release-mfc6: release-mfc6-final
	@+$(call release_step,mfc6,$(call needs_step,mfc6-final,FLOW_BUDGET_PRIORITY=$(MFC6_PRIORITY) \
	  $(release_make) mfc6-design-signoff FLOW_THREADS=$(MFC6_THREADS)))

release-mfc6_1100-final:
	@+$(call release_step,mfc6_1100-final,FLOW_BUDGET_PRIORITY=$(MFC6_1100_PRIORITY) $(release_make) mfc6_1100-final \
	  FLOW_THREADS=$(MFC6_1100_THREADS))

release-mfc6_1100: release-mfc6_1100-final release-mfc6-final
	@+$(call release_step,mfc6_1100,$(call needs_step,mfc6-final,$(call needs_step,mfc6_1100-final,\
	  FLOW_BUDGET_PRIORITY=$(MFC6_1100_PRIORITY) $(release_make) mfc6_1100-design-signoff FLOW_THREADS=$(MFC6_1100_THREADS))))

# The draws run on the speed grade's GDS after its reset ECO, once both 2.x
# builds have their final stage, so that no draw of about 50 minutes holds a
# share while a route check of either hold ECO, which runs alone, waits for
# it.
$(addprefix release-mfc6_1100-drc,$(DRC_DRAWS)): release-mfc6_1100-drc%: release-mfc6_1100-reset release-mfc6-final
	@+$(call release_step,mfc6_1100-drc$*,$(call needs_step,mfc6-final,$(call needs_step,mfc6_1100-reset,\
	  FLOW_BUDGET_PRIORITY=$(DRC_PRIORITY) $(release_make) -o mfc6_1100-source -o mfc6_1100-reset-source \
	  mfc6_1100-reset-drc-draw SEED=$*)))

release-compare: release-mfc-reset release-mfc6-reset release-mfc6_1100-reset
	@+$(call release_step,compare,$(release_make) compare-builds)

# A step that only takes memory, for the test of the budget and the ceiling
# (scripts/test_flow_budget.sh).
.PHONY: release-budget-probe
release-budget-probe:
	@+$(call release_step,budget-probe,$(call budget,budget-probe) $(PYTHON) -c \
	  'import time; block = bytearray(400 * 2 ** 20); time.sleep(3)')

signoff:
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE) $(RELEASE_LOCKS)
	rm -f $(RELEASE_LOCKS)/budget.json $(RELEASE_LOCKS)/budget.log
	: > $(RELEASE_LOCKS)/steps.log
	status=0; \
	$(PYTHON) scripts/memory_peak.py --log $(RELEASE)/memory.log --ceiling $(RELEASE_CEILING) -- \
	  $(MAKE) --no-print-directory --keep-going --jobs=16 FLOW_LOCKS=$(RELEASE_LOCKS) $(addprefix release-,$(RELEASE_STEPS)) \
	  || status=1; \
	for step in $(RELEASE_STEPS); do \
	  verdict=$$(cat $(RELEASE)/$$step.verdict 2>/dev/null || echo "FAIL, no verdict"); \
	  echo "$$step: $$verdict"; \
	  case $$verdict in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# COMPARISON WITH THE REFERENCE BUILDS
# Every database, netlist and GDS that a reference lists, by MD5 or, for a
# GDS, by its digest with the date records blanked: releases 1.0 and 1.1
# against R15 and R25, mfc6 against R27, the speed grade against R28. The
# references also list the views of those builds (views/), which are left
# out: the base builds are not delivered, and no step of make signoff writes
# their views. The delivered views are written from each build's reset ECO
# database in its copy, and the view check of its sign-off step reads them.
COMPARE_SKIP := --skip views/
.PHONY: compare-builds
compare-builds:
	status=0; \
	$(PYTHON) scripts/build_hashes.py --check runs/hashes_mfc.md5 --root build $(COMPARE_SKIP) || status=1; \
	$(PYTHON) scripts/build_hashes.py --check runs/hashes_mfc6.md5 --root $(MFC6_WORK) $(COMPARE_SKIP) || status=1; \
	$(PYTHON) scripts/build_hashes.py --check runs/hashes_mfc6_1100.md5 --root $(MFC6_1100_WORK) $(COMPARE_SKIP) \
	  || status=1; \
	exit $$status

# TEST OF THE BUDGET AND THE CEILING
.PHONY: budget-test
budget-test:
	$(PYTHON) scripts/test_flow_budget.py

# DRC DRAW
# One further draw of the DRC windows, by its seed, on one thread.
SEED ?= 1

.PHONY: drc-draw
drc-draw:
	$(call budget,drc-draw) $(SIGNOFF) run $(CONFIG) --only drc --seed $(SEED) -j 1 --out build/signoff-drc-seed$(SEED)

ci:
	bash .ci/run
