# RELEASE 1.1 SOURCES
# The saturation flag is a change to the released block. Its RTL, model,
# vector and test changes stay a patch, applied to a copy of the project, so
# that the sources above still build and sign off release 1.0.
ECO_PATCHES := eco/saturation.patch
ECO_SOURCE := build/eco/src
ECO_WORK := build/eco/work

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE) $(ECO_WORK)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SOURCE)
	ln -s ../work $(ECO_SOURCE)/build
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward < $$patch || exit 1; \
	done

# SYNTHESIS OF THE CHANGED RTL
# The copy synthesizes in its own work folder, with the flow's settings.
ECO_RESULTS := $(ECO_WORK)/orfs/results/asap7/mfc/eco
ECO_LOGS := $(ECO_WORK)/orfs/logs/asap7/mfc/eco
ECO_SYNTH := $(ECO_WORK)/orfs/results/asap7/mfc/base/1_synth.v
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_INPUTS := flow/eco_saturation.tcl flow/eco_util.tcl flow/eco_route.tcl flow/eco_hold_check.tcl \
	scripts/eco_cone.py scripts/eco_wire_diff.py flow/extract.tcl flow/final_views.tcl flow/libraries.tcl

.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) -C $(ECO_SOURCE) synth FLOW_THREADS=$(FLOW_THREADS)

$(ECO_STAMPS)/eco: $(FLOW_STAMPS)/setup $(ECO_PATCHES) $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(write_stamp)

# LAYOUT ECO
# On a copy of the release 1.0 database and its extraction: the new register
# and its cone from the synthesis above, placed in place of fillers, with
# only the changed nets routed.
$(ECO_RESULTS)/6_1_eco.odb: $(ECO_STAMPS)/eco $(FLOW_RESULTS)/6_final.gds
	$(MAKE) eco-synth
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/start.odb
	MFC_SPEF_DB=$(ECO_RESULTS)/start.odb MFC_SPEF_OUTPUT=$(ECO_RESULTS)/start.spef \
	  $(call budget,extract) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $(ECO_LOGS)/6_1_extract.log 2>&1
	$(call budget,eco-cone) $(PYTHON) scripts/eco_cone.py --netlist $(ECO_SYNTH) --register 'u_egress.result_saturated$$_DFF_P_' \
	  --output $(ECO_RESULTS)/cone.tcl
	MFC_ECO_RESULTS=$(ECO_RESULTS) MFC_ECO_START=$(ECO_RESULTS)/start.odb MFC_ECO_SPEF=$(ECO_RESULTS)/start.spef \
	  MFC_ECO_CONE=$(ECO_RESULTS)/cone.tcl MFC_SCAN_ENABLE_FREE=1 \
	  $(call budget,eco-saturation) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_saturation.tcl \
	  > $(ECO_LOGS)/6_1_eco.log 2>&1
	$(call budget,wire-diff) openroad -python -no_init -no_splash -exit scripts/eco_wire_diff.py $(ECO_RESULTS)/start.odb \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_changed_nets.txt > $(ECO_LOGS)/6_1_wire_diff.log 2>&1; \
	  status=$$?; tail -n 25 $(ECO_LOGS)/6_1_wire_diff.log; exit $$status
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_eco.odb ;

# HOLD CHECK
# The extraction of the ECO's database times its new data and scan
# connections at FF against the hold target.
$(ECO_RESULTS)/6_2_eco_hold.txt: $(ECO_RESULTS)/6_1_eco.odb
	MFC_SPEF_DB=$(ECO_RESULTS)/6_1_eco.odb MFC_SPEF_OUTPUT=$(ECO_RESULTS)/6_1_eco.spef \
	  $(call budget,extract) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $(ECO_LOGS)/6_2_extract.log 2>&1
	MFC_ECO_RESULTS=$(ECO_RESULTS) MFC_SCAN_ENABLE_FREE=1 \
	  $(call budget,eco-hold-check) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_hold_check.tcl \
	  > $(ECO_LOGS)/6_2_eco_hold.log 2>&1

# GDS
# The hand-off views are written from the ECO's database.
VIEW_DB ?= $(ECO_RESULTS)/6_final.odb
VIEW_GDS ?= $(ECO_RESULTS)/6_final.gds

ECO_ORFS := flock $(FLOW_WORK)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_WORK)/orfs FLOW_VARIANT=eco NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_2_eco_hold.txt
	$(call budget,gds) $(ECO_ORFS) do-gds

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# FUNCTION OF RELEASE 1.1
.PHONY: eco-function eco-model-test

eco-model-test: eco-source
	$(MAKE) -C $(ECO_SOURCE) model-test

eco-function: eco-source
	cd $(ECO_SOURCE) && $(call budget,function) $(SIGNOFF) run signoff/mfc_eco.toml --only lock,design,bench,mutants -j $(JOBS) \
	  --out build/signoff-function

# SIGN-OFF OF RELEASE 1.1
# The ECO's configuration runs in the patched copy, whose own checks read the
# ECO's database and netlist. Each own check runs under its own lock, as in
# design-signoff.
ECO_CHECKS := XCHECK_FINAL=build/orfs/results/asap7/mfc/eco/6_final.v \
	SCAN_DATABASE=build/orfs/results/asap7/mfc/eco/6_final.odb \
	TIMING_DATABASE=build/orfs/results/asap7/mfc/eco/6_final.odb

.PHONY: eco-signoff

eco-signoff: eco-source
	status=0; \
	(cd $(ECO_SOURCE) && $(call budget,signoff-j$(SIGNOFF_JOBS)) $(SIGNOFF) run signoff/mfc_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)) || status=1; \
	$(foreach check,$(OWN_CHECKS),$(call check_budget,$(check)) \
	  $(MAKE) --no-print-directory -C $(ECO_SOURCE) $(check) $(ECO_CHECKS) || status=1;) \
	exit $$status
