include flow/config.mk

# DESIGN
export DESIGN_NAME = mfc6

# FLOORPLAN
# The outline was derived once, at the RTL freeze, by the rule of
# flow/floorplan_size.tcl: 10,195.2 um2 of cells after the scan swap and
# 9,336.6 um2 of macros at 56% utilization. It is fixed here, so that a later
# netlist change moves the utilization and never the outline.
export PRE_FLOORPLAN_TCL =
export CORE_AREA = 2.160 2.160 190.080 187.920
export DIE_AREA = 0 0 192.240 190.080

# POWER GRID
# M7 straps at half the pitch of mfc, since the logic draws more current per
# area and the block's own drop must stay near that of mfc.
export MFC_M7_PITCH = 10.8

# HOLD ECO
# The ECO routes only the nets that it changes, in up to three passes, and
# keeps every other wire. Its sessions read the parasitics before the
# constraints, so that the port budgets count from a register chosen on the
# extracted wires, as in sign-off (R21).
export MFC_HOLD_ROUTE = changed
export MFC_ECO_PARASITICS_FIRST = 1
