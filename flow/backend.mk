# ROUTE STAGE INPUTS
ROUTE_INPUTS :=
FINAL_INPUTS := flow/final_report_pre.tcl flow/libraries.tcl flow/eco_clock_vt.tcl flow/final_views.tcl
HOLD_INPUTS := flow/extract.tcl flow/eco_hold.tcl flow/eco_hold_sites.tcl flow/eco_hold_passes.sh flow/eco_route.tcl flow/eco_route_repair.tcl \
	scripts/eco_wire_diff.py
SETUP_INPUTS := flow/extract.tcl flow/eco_setup_vt.tcl

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/cts $(FLOW_COMMON) $(ROUTE_INPUTS) FORCE
	$(write_stamp)

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/route $(FLOW_COMMON) $(FINAL_INPUTS) FORCE
	$(write_stamp)

$(FLOW_STAMPS)/hold: $(FLOW_STAMPS)/final $(FLOW_COMMON) $(HOLD_INPUTS) FORCE
	$(write_stamp)

$(FLOW_STAMPS)/setup: $(FLOW_STAMPS)/hold $(FLOW_COMMON) $(SETUP_INPUTS) FORCE
	$(write_stamp)

# GLOBAL ROUTE
# Timing repair at both corners runs after global routing, on the routed
# parasitics estimate, before the detailed router fixes the wires.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(call budget,global-route) $(ORFS) do-5_1_grt

.PHONY: grt
grt: $(FLOW_RESULTS)/5_1_grt.odb

# DETAILED ROUTE
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(call budget,detailed-route) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route
route: $(FLOW_RESULTS)/5_route.odb

# FINAL DATABASE
# The clock Vt ECO swaps the flavour of SRAM clock buffers that fall outside
# the flip-flops' clock arrivals, in place on the final database. The result
# is kept as 6_1_clock_vt.odb for the hold ECO.
$(FLOW_RESULTS)/6_1_clock_vt.odb: $(FLOW_STAMPS)/final $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(call budget,final-report) $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	MFC_ECO_RESULTS=$(FLOW_RESULTS) $(call budget,clock-vt) openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit flow/eco_clock_vt.tcl > $(FLOW_LOGS)/6_eco_clock_vt.log 2>&1
	cp $(FLOW_RESULTS)/6_final.odb $@

# HOLD ECO
# Endpoints under the hold target at FF get more delay on their shortest
# paths, on the extracted database, and the ECO writes 6_final.* again. A
# design whose settings give MFC_HOLD_ROUTE = changed routes only the nets
# that the ECO changed, in passes, and the wire check after each pass fails
# the stage if any other net's wire differs from that of the pass before.
# A setting is read from the design's settings and the files that they
# include, the last one found counting, as in make.
FLOW_CONFIG_FILES := $(shell sed -n 's/^include *//p' $(FLOW_CONFIG)) $(FLOW_CONFIG)
flow_setting = $(lastword $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIG_FILES)))
HOLD_ROUTE := $(call flow_setting,MFC_HOLD_ROUTE)
ECO_SETTINGS := MFC_HOLD_ROUTE=$(HOLD_ROUTE) MFC_ECO_PARASITICS_FIRST=$(call flow_setting,MFC_ECO_PARASITICS_FIRST)

$(FLOW_RESULTS)/6_2_hold.odb: $(FLOW_STAMPS)/hold $(FLOW_RESULTS)/6_1_clock_vt.odb
	rm -f $@ $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_2_hold_pass*
	MFC_SPEF_DB=$(FLOW_RESULTS)/6_1_clock_vt.odb MFC_SPEF_OUTPUT=$(FLOW_RESULTS)/6_1_clock_vt.spef \
	  $(call budget,extract) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $(FLOW_LOGS)/6_2_extract.log 2>&1
ifeq ($(HOLD_ROUTE),changed)
	MFC_SCAN_ENABLE_FREE=1 $(ECO_SETTINGS) flow/eco_hold_passes.sh $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_THREADS) \
	  || { rm -f $@; exit 1; }
else
	MFC_ECO_RESULTS=$(FLOW_RESULTS) MFC_SCAN_ENABLE_FREE=1 $(ECO_SETTINGS) $(call budget,hold-eco-route) openroad -no_init -no_splash \
	  -threads $(FLOW_THREADS) -exit flow/eco_hold.tcl > $(FLOW_LOGS)/6_2_eco_hold.log 2>&1
endif

.PHONY: hold
hold: $(FLOW_RESULTS)/6_2_hold.odb

# SETUP RECOVERY
# The hold ECO can route every wire again, so a path can end up below the
# setup slack of the block before it. Cells on such paths take their SLVT flavour
# where hold allows, on the extracted database, and 6_final.* are written again.
$(FLOW_RESULTS)/6_3_setup.odb: $(FLOW_STAMPS)/setup $(FLOW_RESULTS)/6_2_hold.odb
	rm -f $@ $(FLOW_RESULTS)/6_final.gds
	MFC_SPEF_DB=$(FLOW_RESULTS)/6_2_hold.odb MFC_SPEF_OUTPUT=$(FLOW_RESULTS)/6_2_hold.spef \
	  $(call budget,extract) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $(FLOW_LOGS)/6_3_extract.log 2>&1
	MFC_ECO_RESULTS=$(FLOW_RESULTS) MFC_HOLD_LOG=$(FLOW_LOGS)/6_2_eco_hold.log MFC_SCAN_ENABLE_FREE=1 $(ECO_SETTINGS) \
	  $(call budget,setup-vt) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_setup_vt.tcl \
	  > $(FLOW_LOGS)/6_3_eco_setup_vt.log 2>&1

.PHONY: setup
setup: $(FLOW_RESULTS)/6_3_setup.odb

# GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_3_setup.odb
	$(call budget,gds) $(ORFS) do-gds

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_3_setup.odb ;

.PHONY: final
final: $(FLOW_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# GDS, abstract, Liberty and SPEF at SS and FF, netlist and SDC by mode of
# the routed block, each timing view from a session with one corner. The
# two corner sessions run side by side, each within its share of the
# budget, and then the three mode sessions, which read the SS parasitics that
# the first wrote. The SDC
# of a mode is written from constraints/ in a session with both corners,
# since its one reference pin must serve both. The database and the GDS can
# be given, since the ECO writes its views from its own database. A view
# that is missing or empty fails the target.
VIEWS := build/views
VIEW_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_ss.spef $(TOP)_ff.spef \
	$(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_scan_enable.sdc
# The mode sessions read the clock gates' Liberty as repaired for shift mode
# (scripts/icg_liberty.py), so that the reference pin of each mode is chosen
# among all the registers, as sign-off times them.
VIEW_LIBERTY := build/views_liberty
ICG_LIBERTY_SOURCES = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: views
views: $(VIEW_DB) $(VIEW_GDS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	status=0; pids=""; \
	for corner in ss ff; do \
	  MFC_VIEW_CORNER=$$corner MFC_VIEW_FOLDER=$(VIEWS) MFC_VIEW_DB=$(VIEW_DB) \
	    $(call budget,views) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS)/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
	$(PYTHON) scripts/icg_liberty.py --output $(VIEW_LIBERTY) $(ICG_LIBERTY_SOURCES)
	status=0; pids=""; \
	for mode in func shift scan_enable; do \
	  MFC_VIEW_MODE=$$mode MFC_VIEW_FOLDER=$(VIEWS) MFC_VIEW_DB=$(VIEW_DB) MFC_VIEW_LIBERTY_FOLDER=$(VIEW_LIBERTY) \
	    $(call budget,view-sdc) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/view_sdc.tcl \
	    > $(VIEWS)/view_sdc_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
	cp $(VIEW_GDS) $(VIEWS)/$(TOP).gds
	missing=0; \
	for file in $(VIEW_FILES); do \
	  if [ ! -s $(VIEWS)/$$file ]; then echo "view $$file is missing or empty"; missing=1; fi; \
	done; \
	exit $$missing
