PYTHON ?= python3
CHECKS_RESULTS ?= build/orfs/results/asap7/mfc/base

# FOUR-STATE RESET
XCHECK_NETLIST ?= $(CHECKS_RESULTS)/1_synth.v

.PHONY: reset-xcheck reset-xcheck-netlist

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py

reset-xcheck-netlist:
	$(PYTHON) scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST)
