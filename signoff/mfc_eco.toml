include = ["signoff/mfc.limits.toml", "signoff/mfc_common.toml"]
name = "mfc-eco"
design = "design.json"
patience = 3

# Release 1.1 is signed off from the patched copy of the project (make
# eco-source), whose build folder holds the synthesis of the changed RTL and
# the layout ECO on the release 1.0 database.
[files]
synth = "build/orfs/results/asap7/mfc/base/1_synth.v"
odb = "build/orfs/results/asap7/mfc/eco/6_final.odb"
gds = "build/orfs/results/asap7/mfc/eco/6_final.gds"

[frozen]
start = "build/orfs/results/asap7/mfc/eco/start.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_3221__1", "u_egress.result_saturated$_DFF_P_"]
reason = "_3221__1 is the tie cell that drove out_data[20], which the saturation flag now drives through a port buffer; u_egress.result_saturated$_DFF_P_ is the flag's register, a new sink on the leaf net of the egress result clock gate; the fillers that made room for the new cells are placed again after the route"

# ECO SIZE
# The change adds the flag's register, its compare cone of eight cells, an
# inverter and a port buffer, and two hold buffers on its scan input: 13
# cells. It removes one tie cell. The nets whose pins change are the 35 that
# the ECO lists, and no other net may be routed again.
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

[[allow]]
what = "constant_output"
names = ["out_data[21]", "out_data[22]", "out_data[23]", "out_data[24]", "out_data[25]", "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "unused bits of the result word, zero by the specification"
