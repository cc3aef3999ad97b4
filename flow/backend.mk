# ROUTE STAGE INPUTS
ROUTE_INPUTS :=
FINAL_INPUTS := flow/final_report_pre.tcl flow/eco_clock_vt.tcl

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/cts $(FLOW_COMMON) $(ROUTE_INPUTS) FORCE
	$(write_stamp)

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/route $(FLOW_COMMON) $(FINAL_INPUTS) FORCE
	$(write_stamp)

# GLOBAL ROUTE
# Timing repair at both corners runs after global routing, on the routed
# parasitics estimate, before the detailed router fixes the wires.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) do-5_1_grt

.PHONY: grt
grt: $(FLOW_RESULTS)/5_1_grt.odb

# DETAILED ROUTE
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route
route: $(FLOW_RESULTS)/5_route.odb

# CLOCK ECO
# The SRAM clock taps are set again from the extracted arrivals of the routed
# block, and the changed clock nets are routed again. The stage writes
# 5_4_eco.odb beside the routed database and is not yet part of the path to
# the GDS: its detailed route in a fresh session reroutes every net from its
# guide instead of the changed ones alone.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb flow/eco_sram_clock.tcl
	MFC_ECO_INPUT=$(FLOW_RESULTS)/5_route.odb MFC_ECO_OUTPUT=$@ \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco_sram_clock.tcl \
	  > $(FLOW_LOGS)/5_4_eco.log 2>&1

.PHONY: eco
eco: $(FLOW_RESULTS)/5_4_eco.odb

# FINAL DATABASE, NETLIST AND GDS
# The clock Vt ECO swaps the flavour of SRAM clock buffers that fall outside
# the flip-flops' clock arrivals, in place on the final database, before the
# GDS is streamed.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	MFC_ECO_RESULTS=$(FLOW_RESULTS) openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit flow/eco_clock_vt.tcl > $(FLOW_LOGS)/6_eco_clock_vt.log 2>&1
	$(ORFS) do-gds

.PHONY: final
final: $(FLOW_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# GDS, abstract, Liberty and SPEF at SS and FF, netlist and SDC of the
# routed block, each timing view from a session with one corner.
VIEWS := build/views

.PHONY: views
views: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	for corner in ss ff; do \
	  MFC_VIEW_CORNER=$$corner MFC_VIEW_FOLDER=$(VIEWS) MFC_VIEW_DB=$(FLOW_RESULTS)/6_final.odb \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/mfc.gds
	cp constraints/mfc_func.sdc $(VIEWS)/mfc_func.sdc
	cp constraints/mfc_shift.sdc $(VIEWS)/mfc_shift.sdc
