PYTHON ?= python3
CHECKS_RESULTS ?= build/orfs/results/asap7/mfc/base

# FOUR-STATE RESET
XCHECK_NETLIST ?= $(CHECKS_RESULTS)/1_synth.v

.PHONY: reset-xcheck reset-xcheck-netlist

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py

reset-xcheck-netlist:
	$(PYTHON) scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST)

# SCAN SHIFT
SCAN_DATABASE ?= $(CHECKS_RESULTS)/6_final.odb

.PHONY: scan-shift

scan-shift:
	$(PYTHON) scripts/scan_shift.py --database $(SCAN_DATABASE)

# TIMING TARGETS
TIMING_DATABASE ?= $(CHECKS_RESULTS)/6_final.odb
TIMING_ARGS ?=

.PHONY: timing-targets

timing-targets:
	$(PYTHON) scripts/check_timing_targets.py --database $(TIMING_DATABASE) $(TIMING_ARGS)

# ALL OWN CHECKS
.PHONY: own-checks

own-checks: reset-xcheck reset-xcheck-netlist scan-shift timing-targets
