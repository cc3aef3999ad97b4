# RESET ECO
# eco/reset_hold.patch loads the egress result register only with out_valid,
# so that out_data holds the last result shown through a reset. Every
# delivered build takes it as a layout ECO on its final database
# (flow/eco_reset.tcl): release 1.1 of mfc on its ECO database, mfc6 and the
# speed grade mfc6_1100 on theirs. The change is made in a copy of the build's
# sources with the patch applied, in build/reset/src of the build's tree,
# whose build folder holds the synthesis of the changed RTL and the ECO. The
# sources of mfc are those of release 1.1 (build/eco/src); each copy of a
# derivative patches its own sources. Run from the project's root as
# reset-TARGET (mfc), mfc6-reset-TARGET or mfc6_1100-reset-TARGET.
RESET_PATCH := eco/reset_hold.patch
RESET_FROM ?= $(if $(filter mfc,$(TOP)),$(ECO_SOURCE),.)
RESET_BASE_DB ?= $(VIEW_DB)
RESET_SOURCE := build/reset/src
RESET_WORK := build/reset/work
RESET_RESULTS := $(RESET_WORK)/orfs/results/asap7/$(TOP)/reset
RESET_LOGS := $(RESET_WORK)/orfs/logs/asap7/$(TOP)/reset
RESET_STAMPS := $(RESET_WORK)/stamps
RESET_CONFIG ?= $(patsubst %.toml,%_reset.toml,$(CONFIG))
RESET_INPUTS := $(RESET_PATCH) flow/eco_reset.tcl flow/eco_util.tcl flow/eco_route.tcl flow/eco_hold_check.tcl \
	flow/eco_route_repair.tcl flow/eco_hold_sites.tcl \
	scripts/eco_wire_diff.py flow/extract.tcl flow/final_views.tcl flow/libraries.tcl flow/parasitics.tcl

# The copy is made in a scratch folder and only files whose content differs
# are replaced, so that a step running in the copy keeps its inputs. The
# speed grade's copy reaches the release database of mfc, for its drop-in
# check, through the link of its own build folder.
.PHONY: reset-source

reset-source:
	@test -f $(RESET_FROM)/design.json || { echo "no sources in $(RESET_FROM)"; exit 1; }
	@mkdir -p $(RESET_SOURCE) $(RESET_WORK)
	flock build/reset/.source.lock bash -ec ' \
	  next=$$(mktemp -d build/reset/next.XXXXXX); \
	  tar -C $(RESET_FROM) --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $$next; \
	  patch -d $$next -p1 --batch --forward --quiet < $(RESET_PATCH); \
	  if find $$next -name "*.orig" -o -name "*.rej" | grep -q .; then \
	    echo "the patch left .orig or .rej files"; exit 1; \
	  fi; \
	  rsync -rlpt --checksum --delete --exclude=/build $$next/ $(RESET_SOURCE)/; \
	  ln -sfn ../work $(RESET_SOURCE)/build; \
	  if [ -e build/mfc6_release.odb ]; then ln -sfn ../../mfc6_release.odb $(RESET_WORK)/mfc6_release.odb; fi; \
	  rm -rf $$next'

# Make in the copy, with the build's top, settings and flow variant, and the
# ECO's database as the one that the views, own checks and sign-off read.
RESET_DB := build/orfs/results/asap7/$(TOP)/reset/6_final.odb
RESET_MAKE = $(MAKE) --no-print-directory -C $(RESET_SOURCE) TOP=$(TOP) CONFIG=$(RESET_CONFIG) \
	FLOW_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) FLOW_THREADS=$(FLOW_THREADS) JOBS=$(JOBS) \
	VIEW_DB=$(RESET_DB) VIEW_GDS=$(RESET_DB:.odb=.gds) VIEW_OUTLINE='$(VIEW_OUTLINE)' \
	XCHECK_FINAL=$(RESET_DB:.odb=.v) SCAN_DATABASE=$(RESET_DB) TIMING_DATABASE=$(RESET_DB)

.PHONY: reset-synth

reset-synth: reset-source
	$(RESET_MAKE) synth

$(RESET_STAMPS)/eco: $(RESET_INPUTS) FORCE
	@mkdir -p $(RESET_STAMPS)
	@test -s $(RESET_BASE_DB) || { echo "no final database $(RESET_BASE_DB): build it first"; exit 1; }
	@(sha256sum $(filter-out FORCE,$^) $(RESET_BASE_DB) $(RESET_BASE_DB:.odb=.gds)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

# ROUTE CHECK
# As after a pass of the hold ECO: the router's checker looks for markers
# between a changed net and another net, whose end-of-line and corner rules
# the route of the changed nets cannot see, and the changed nets of such
# markers are routed again with a keep-out, up to three times
# (flow/eco_route_repair.tcl).
define reset_route_check
	cp $(RESET_RESULTS)/eco_changed_nets.txt $(RESET_RESULTS)/6_final_changed_nets.txt
	keepouts=""; \
	for round in 1 2 3 4; do \
	  list=$(RESET_RESULTS)/6_final_route_check_$$round.txt; \
	  MFC_ECO_RESULTS=$(RESET_RESULTS) MFC_REPAIR_STEP=check MFC_REPAIR_RESULT=$(RESET_RESULTS)/6_final MFC_REPAIR_LIST=$$list \
	    $(call budget,route-check) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_route_repair.tcl \
	    > $(RESET_LOGS)/6_1_route_check_$$round.log 2>&1 || exit 1; \
	  grep -E 'FLW-02(50|51)' $(RESET_LOGS)/6_1_route_check_$$round.log; \
	  grep -q 'FLW-0250' $(RESET_LOGS)/6_1_route_check_$$round.log || exit 1; \
	  if ! grep -q '^net ' $$list; then break; fi; \
	  if [ $$round -eq 4 ]; then echo "markers left after three route repairs"; exit 1; fi; \
	  keepouts="$$keepouts $$list"; \
	  MFC_ECO_RESULTS=$(RESET_RESULTS) MFC_REPAIR_STEP=route MFC_REPAIR_RESULT=$(RESET_RESULTS)/6_final MFC_REPAIR_LIST=$$list \
	    MFC_REPAIR_KEEPOUTS="$$keepouts" \
	    $(call budget,route-repair) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_route_repair.tcl \
	    > $(RESET_LOGS)/6_1_route_repair_$$round.log 2>&1 || exit 1; \
	  grep -E 'FLW-024[01]' $(RESET_LOGS)/6_1_route_repair_$$round.log; \
	done
endef

# LAYOUT ECO
# On a copy of the final database and its extraction, then the route check.
# The wire check then shows that only the listed nets changed their wires.
$(RESET_RESULTS)/6_1_eco.odb: $(RESET_STAMPS)/eco
	$(MAKE) reset-synth
	rm -rf $(RESET_RESULTS) $(RESET_LOGS)
	mkdir -p $(RESET_RESULTS) $(RESET_LOGS)
	cp $(RESET_BASE_DB) $(RESET_RESULTS)/start.odb
	MFC_SPEF_DB=$(RESET_RESULTS)/start.odb MFC_SPEF_OUTPUT=$(RESET_RESULTS)/start.spef \
	  $(call budget,extract) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $(RESET_LOGS)/6_1_extract.log 2>&1
	MFC_ECO_RESULTS=$(RESET_RESULTS) MFC_ECO_START=$(RESET_RESULTS)/start.odb MFC_ECO_SPEF=$(RESET_RESULTS)/start.spef \
	  MFC_SCAN_ENABLE_FREE=1 \
	  $(call budget,eco-reset) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_reset.tcl \
	  > $(RESET_LOGS)/6_1_eco.log 2>&1; \
	  status=$$?; grep -E "FLW-02(6[0-9])|FLW-024[01]" $(RESET_LOGS)/6_1_eco.log; exit $$status
	$(reset_route_check)
	$(call budget,wire-diff) openroad -python -no_init -no_splash -exit scripts/eco_wire_diff.py $(RESET_RESULTS)/start.odb \
	  $(RESET_RESULTS)/6_final.odb $(RESET_RESULTS)/eco_changed_nets.txt > $(RESET_LOGS)/6_1_wire_diff.log 2>&1; \
	  status=$$?; tail -n 25 $(RESET_LOGS)/6_1_wire_diff.log; exit $$status
	cp $(RESET_RESULTS)/6_final.odb $@

# HOLD CHECK
# The moved enable pin keeps the hold target of the hold ECO at FF.
$(RESET_RESULTS)/6_2_eco_hold.txt: $(RESET_RESULTS)/6_1_eco.odb
	MFC_SPEF_DB=$(RESET_RESULTS)/6_1_eco.odb MFC_SPEF_OUTPUT=$(RESET_RESULTS)/6_1_eco.spef \
	  $(call budget,extract) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $(RESET_LOGS)/6_2_extract.log 2>&1
	MFC_ECO_RESULTS=$(RESET_RESULTS) MFC_SCAN_ENABLE_FREE=1 \
	  $(call budget,eco-hold-check) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_hold_check.tcl \
	  > $(RESET_LOGS)/6_2_eco_hold.log 2>&1; \
	  status=$$?; cat $(RESET_RESULTS)/6_2_eco_hold.txt 2>/dev/null; exit $$status

# GDS
RESET_ORFS := flock $(FLOW_WORK)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(RESET_WORK)/orfs FLOW_VARIANT=reset NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(RESET_RESULTS)/6_final.gds: $(RESET_RESULTS)/6_2_eco_hold.txt
	$(call budget,gds) $(RESET_ORFS) do-gds

.PHONY: reset-eco
reset-eco: $(RESET_RESULTS)/6_final.gds

# SIGN-OFF
# The views, the sign-off run and the own checks of the ECO's database in the
# copy, and the placement check, whose placement the ECO keeps, in the
# build's own tree. Every check runs, and any failure fails the target.
.PHONY: reset-signoff reset-views reset-function

reset-signoff: reset-source
	status=0; \
	$(RESET_MAKE) design-signoff DESIGN_CHECKS='$(OWN_CHECKS) check-views' SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(call budget,place-check) $(MAKE) --no-print-directory place-check || status=1; \
	exit $$status

reset-views: reset-source
	$(RESET_MAKE) views

reset-function: reset-source
	cd $(RESET_SOURCE) && $(call budget,function) $(SIGNOFF) run $(RESET_CONFIG) --only design,bench,mutants -j $(JOBS) \
	  --out build/signoff-function

# Any other target in the copy.
reset-%: reset-source
	$(RESET_MAKE) $*

# LOCK
# The lock item of each configuration of the reset ECO, judged from the
# project's root, since the copies have no locked folder beside them.
.PHONY: reset-locks

reset-locks:
	status=0; \
	for config in mfc_reset mfc6_reset mfc6_1100_reset; do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock -j 1 --out build/signoff-$$config-lock || status=1; \
	done; \
	exit $$status
