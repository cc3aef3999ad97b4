FLOW_CONFIG := flow/config.mk
FLOW_WORK := build/orfs
# A speed grade keeps its results in a flow variant of its own.
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_THREADS ?= 8

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, and without it every flip-flop maps to
# DFFHQN, which the scan swap turns into SDFH. SDFL stays barred instead of
# every SDF cell, so that timing repair may size the scan flip-flops.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Every ORFS call holds a lock on the work folder, so that two make runs in
# one checkout take turns instead of writing the same results and logs.
$(shell mkdir -p $(FLOW_WORK))
ORFS := flock $(FLOW_WORK)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# MEMORY BUDGET
# Builds that run side by side share a memory budget in FLOW_LOCKS, which the
# copies inherit. Each step takes the share of its own name in the table of
# scripts/flow_budget.py, its measured peak and a margin, and waits until that
# share is free; a step that the table does not know takes the whole budget.
# A step within a step runs within its share. An empty FLOW_LOCKS runs every
# step at once.
FLOW_LOCKS ?= $(CURDIR)/build/locks
export FLOW_LOCKS
budget = scripts/flow_budget.py $(1)

# STAGE INPUTS
# A stage runs again only when the content of its inputs changes. Each stamp
# holds a hash of the inputs, the cell list above and the stamp of the stage
# before, and is rewritten only when that hash differs.
FLOW_COMMON := $(sort $(FLOW_CONFIG) flow/config.mk) flow/parasitics.tcl
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) constraints/mfc_func.sdc flow/scan_swap.tcl
FLOORPLAN_INPUTS := flow/util.tcl flow/floorplan_size.tcl flow/floorplan_macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/pins.tcl flow/scan_stitch.tcl flow/global_place_post.tcl
# A design whose settings place its pins from a file of its own (the speed
# grade) has that hook and file beside its settings. Make drops a
# prerequisite that is listed twice, so this adds nothing for the others.
PLACE_INPUTS += $(wildcard $(dir $(FLOW_CONFIG))*pins.tcl)
CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/cts_balance.tcl

define write_stamp
	@mkdir -p $(FLOW_STAMPS)
	@(echo '$(FLOW_DONT_USE)'; sha256sum $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/synth: $(FLOW_COMMON) $(SYNTH_INPUTS) FORCE
	$(write_stamp)

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth $(FLOW_COMMON) $(FLOORPLAN_INPUTS) FORCE
	$(write_stamp)

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan $(FLOW_COMMON) $(PLACE_INPUTS) FORCE
	$(write_stamp)

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place $(FLOW_COMMON) $(CTS_INPUTS) FORCE
	$(write_stamp)

# SYNTHESIS
# 1_synth.v is the netlist as Yosys wrote it, before the scan swap.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(call budget,synth) $(ORFS) yosys-dependencies do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

.PHONY: synth
synth: $(FLOW_RESULTS)/1_synth.odb

# FLOORPLAN
# The macros are placed by the floorplan hook, so the macro placer step is
# left out and its database is the floorplan's.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan $(FLOW_RESULTS)/1_synth.odb
	rm -f $(FLOW_RESULTS)/2_*
	$(call budget,floorplan) $(ORFS) do-2_1_floorplan
	cp $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(call budget,floorplan) $(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT
# Through global placement. The scan chains are stitched after the first
# pass without ports, so the scan ports are placed next to their chains.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_*
	$(call budget,place) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: place
place: $(PLACED_ODB)

# PLACEMENT REPORT
# Slack at both corners after global placement, and the failing endpoints
# grouped by the units that they run between.
.PHONY: place-report
place-report: place
	$(call budget,place-report) $(ORFS) run RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=place_report

# STAGE TIMING
# Worst slack of a saved stage at SS and FF with the sign-off constraints of
# the functional mode, for example make stage-timing STAGE=5_1_grt.
STAGE ?= 3_3_place_gp
STAGE_LOCK = $(call budget,stage-timing)

.PHONY: stage-timing
stage-timing:
	MFC_STAGE=$(STAGE) $(STAGE_LOCK) $(ORFS) run RUN_SCRIPT=flow/stage_timing.tcl RUN_LOG_NAME_STEM=stage_timing_$(STAGE)

# TIMING GROUPS
# The setup endpoints of a saved stage under GROUP_SLACK ps at SS with the
# sign-off constraints, by start and end unit, and the macro, stall,
# broadcast and running-sum paths, for example make timing-groups
# STAGE=5_1_grt. With a limit of 0 the sum is the total negative slack.
GROUP_PATHS ?= 3
GROUP_SLACK ?= 0

.PHONY: timing-groups
timing-groups:
	MFC_STAGE=$(STAGE) MFC_GROUP_PATHS=$(GROUP_PATHS) MFC_GROUP_SLACK=$(GROUP_SLACK) \
	  $(STAGE_LOCK) $(ORFS) run RUN_SCRIPT=flow/timing_groups.tcl RUN_LOG_NAME_STEM=timing_groups_$(STAGE)

# CLOCK TREE
# Resizing and detailed placement finish the placement stage first.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/4_*
	$(call budget,cts) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.odb

# PLACEMENT CHECK
# The macros and the supply, the constraints in each mode, then the floorplan
# and scan targets. Each session only reads the placed database, so the
# sessions share the lock on the work folder and run up to JOBS at once, the
# longest first. Every session runs even when another fails.
PLACE_CHECK_MODES := func flow shift
PLACE_CHECK_SESSIONS := place-check-placement $(addprefix place-check-,$(PLACE_CHECK_MODES)) place-check-floorplan
ORFS_READ := $(patsubst flock,flock --shared,$(ORFS))

.PHONY: place-check $(PLACE_CHECK_SESSIONS)
place-check: place
	$(MAKE) --no-print-directory --keep-going --jobs=$(JOBS) --output-sync=target $(PLACE_CHECK_SESSIONS)

place-check-placement:
	$(call budget,place-check) $(ORFS_READ) run RUN_SCRIPT=flow/place_check.tcl RUN_LOG_NAME_STEM=place_check

$(addprefix place-check-,$(PLACE_CHECK_MODES)): place-check-%:
	PLACE_CHECK_MODE=$* $(call budget,place-check) $(ORFS_READ) run RUN_SCRIPT=flow/place_check_sdc.tcl RUN_LOG_NAME_STEM=place_check_$*

place-check-floorplan:
	$(call budget,place-check) openroad -python -no_init -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb \
	  --placed $(FLOW_RESULTS)/3_3_place_gp.odb \
	  --config $(FLOW_CONFIG)
