include = ["signoff/mfc.limits.toml", "signoff/mfc_common.toml"]
name = "mfc-reset"
design = "design.json"
patience = 3

# Release 1.1 with the reset ECO is signed off from the copy of its sources
# with eco/reset_hold.patch (make reset-source), whose build folder holds the
# synthesis of the changed RTL and the ECO on the release 1.1 database.
[files]
synth = "build/orfs/results/asap7/mfc/base/1_synth.v"
odb = "build/orfs/results/asap7/mfc/reset/6_final.odb"
gds = "build/orfs/results/asap7/mfc/reset/6_final.gds"

[frozen]
start = "build/orfs/results/asap7/mfc/reset/start.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the reset ECO adds a copy of the enable gate of out_valid by the result clock gate, a buffer on rst_n by the port's first cell and a buffer for the copy's reset_active input by its driver, moves the clock gate's enable pin to the copy and routes the nets whose pins change; no cell is removed or moved, and the fillers that made room for the new cells are placed again after the route"

# ECO SIZE
# The copy of the enable gate and two buffers are added. The nets whose pins
# change are the six that the ECO lists, and no other net may be routed
# again.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

[[allow]]
what = "constant_output"
names = ["out_data[21]", "out_data[22]", "out_data[23]", "out_data[24]", "out_data[25]", "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "unused bits of the result word, zero by the specification"

[[allow]]
what = "unread_input"
names = ["in_tdata[128]", "in_tdata[129]", "in_tdata[130]", "in_tdata[131]", "in_tdata[132]", "in_tdata[133]", "in_tdata[134]", "in_tdata[135]", "in_tdata[136]", "in_tdata[137]", "in_tdata[138]", "in_tdata[139]", "in_tdata[140]", "in_tdata[141]", "in_tdata[142]", "in_tdata[143]", "in_tdata[144]", "in_tdata[145]", "in_tdata[146]", "in_tdata[147]", "in_tdata[148]", "in_tdata[149]", "in_tdata[150]", "in_tdata[151]", "in_tdata[152]", "in_tdata[153]", "in_tdata[154]", "in_tdata[155]", "in_tdata[156]", "in_tdata[157]", "in_tdata[158]", "in_tdata[159]", "in_tdata[160]", "in_tdata[161]", "in_tdata[162]", "in_tdata[163]", "in_tdata[164]", "in_tdata[165]", "in_tdata[166]", "in_tdata[167]", "in_tdata[168]", "in_tdata[169]", "in_tdata[170]", "in_tdata[171]", "in_tdata[172]", "in_tdata[173]", "in_tdata[174]", "in_tdata[175]", "in_tdata[176]", "in_tdata[177]", "in_tdata[178]", "in_tdata[179]", "in_tdata[180]", "in_tdata[181]", "in_tdata[182]", "in_tdata[183]", "in_tdata[184]", "in_tdata[185]", "in_tdata[186]", "in_tdata[187]", "in_tdata[188]", "in_tdata[189]", "in_tdata[190]", "in_tdata[191]", "in_tdata[192]", "in_tdata[193]", "in_tdata[194]", "in_tdata[195]", "in_tdata[196]", "in_tdata[197]", "in_tdata[198]", "in_tdata[199]", "in_tdata[200]", "in_tdata[201]", "in_tdata[202]", "in_tdata[203]", "in_tdata[204]", "in_tdata[205]", "in_tdata[206]", "in_tdata[207]", "in_tdata[208]", "in_tdata[209]", "in_tdata[210]", "in_tdata[211]", "in_tdata[212]", "in_tdata[213]", "in_tdata[214]", "in_tdata[215]", "in_tdata[216]", "in_tdata[217]", "in_tdata[218]", "in_tdata[219]", "in_tdata[220]", "in_tdata[221]", "in_tdata[222]", "in_tdata[223]", "in_tdata[224]", "in_tdata[225]", "in_tdata[226]", "in_tdata[227]", "in_tdata[228]", "in_tdata[229]", "in_tdata[230]", "in_tdata[231]", "in_tdata[232]", "in_tdata[233]", "in_tdata[234]", "in_tdata[235]", "in_tdata[236]", "in_tdata[237]", "in_tdata[238]", "in_tdata[239]", "in_tdata[240]", "in_tdata[241]", "in_tdata[242]", "in_tdata[243]", "in_tdata[244]", "in_tdata[245]", "in_tdata[246]", "in_tdata[247]", "in_tdata[248]", "in_tdata[249]", "in_tdata[250]", "in_tdata[251]", "in_tdata[252]", "in_tdata[253]", "in_tdata[254]", "in_tdata[255]"]
reason = "bits 255:176 of a beat are reserved, and bits 175:128 carry the references of candidates 4 and 5, which have no lane at LANES = 4"
