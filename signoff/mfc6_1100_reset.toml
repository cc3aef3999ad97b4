include = ["signoff/mfc6_1100.limits.toml"]
name = "mfc6_1100-reset"
design = "design.json"
patience = 3

# The speed grade with the reset ECO is signed off from the copy of its
# sources with eco/reset_hold.patch (make mfc6_1100-reset-source), whose build
# folder holds the synthesis of the changed RTL in the variant 1100 and the
# ECO on the final database of the speed grade. The top module is mfc6.
[files]
synth = "build/orfs/results/asap7/mfc6/1100/1_synth.v"
odb = "build/orfs/results/asap7/mfc6/reset/6_final.odb"
gds = "build/orfs/results/asap7/mfc6/reset/6_final.gds"

# DROP-IN
# Ports, pin shapes, pin order and outline are those of the release database
# of mfc6, which the copy reaches as build/mfc6_release.odb (links that make
# mfc6_1100-source and make mfc6_1100-reset-source make to the 6_final.odb of
# the mfc6 build). The reset ECO adds three cells and routes again only the
# nets that it lists, which its wire check shows (flow/reset_eco.mk).
[frozen]
start = "build/mfc6_release.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces mfc6 at the top without a change to the top's floorplan or netlist"

# MODES, MACRO AND EXCEPTIONS
# The tables of signoff/mfc_common.toml, which an including file cannot
# change, stated again here. In the copy, constraints/mfc_func.sdc is the
# speed grade's functional SDC at 909 ps (mfc6_1100/speed.patch).
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfc_shift.sdc"]

# The functional constraints with scan enable free, so that the paths from
# scan_en to the scan enables of the flip-flops and the test enables of the
# clock gates are timed over their ten cycles for setup and nine for hold
# (the multicycle path of constraints/mfc_func.sdc; the scan shift check
# asserts that scan_en changes within 0.5 ns of a rising edge).
[[mode]]
name = "scan_enable"
sdc = ["constraints/mfc_func.sdc"]
vars = { MFC_SCAN_ENABLE_FREE = "1" }

# LIMITS OF THE SCAN-ENABLE MODE
# The locked limits name the functional and shift modes. The scan-enable
# mode is the functional constraints with scan enable free, so its clock and
# port entries are those of the functional mode, stated here for it.
[[timing.clock]]
name = "clk"
modes = ["scan_enable"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "in_*"
modes = ["scan_enable"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
modes = ["scan_enable"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["scan_enable"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after placement"

[[retimed]]
registers = ["gen_lane*.u_lane.sum_cost_delay*", "gen_lane*.u_lane.quotient_sum_s23*", "u_guide_stats.u_reciprocal.g_step*quotient_minus*", "u_control.row*", "u_control.front_end*", "u_control.pending_last_column*", "u_control.current_last_column*", "column_s1*"]
reason = "synthesis renumbers the bits of the unpacked cost delay line and of these counters and flags, takes the stage-1 column through the top's net name, and drops register bits that are constant (the last column is always odd, and the lowest quotient bits of the carry-save stage are zero)"

[[allow]]
what = "constant_output"
names = ["out_data[21]", "out_data[22]", "out_data[23]", "out_data[24]", "out_data[25]", "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "unused bits of the result word, zero by the specification"

[[allow]]
what = "unread_input"
names = ["in_tdata[176]", "in_tdata[177]", "in_tdata[178]", "in_tdata[179]", "in_tdata[180]", "in_tdata[181]", "in_tdata[182]", "in_tdata[183]", "in_tdata[184]", "in_tdata[185]", "in_tdata[186]", "in_tdata[187]", "in_tdata[188]", "in_tdata[189]", "in_tdata[190]", "in_tdata[191]", "in_tdata[192]", "in_tdata[193]", "in_tdata[194]", "in_tdata[195]", "in_tdata[196]", "in_tdata[197]", "in_tdata[198]", "in_tdata[199]", "in_tdata[200]", "in_tdata[201]", "in_tdata[202]", "in_tdata[203]", "in_tdata[204]", "in_tdata[205]", "in_tdata[206]", "in_tdata[207]", "in_tdata[208]", "in_tdata[209]", "in_tdata[210]", "in_tdata[211]", "in_tdata[212]", "in_tdata[213]", "in_tdata[214]", "in_tdata[215]", "in_tdata[216]", "in_tdata[217]", "in_tdata[218]", "in_tdata[219]", "in_tdata[220]", "in_tdata[221]", "in_tdata[222]", "in_tdata[223]", "in_tdata[224]", "in_tdata[225]", "in_tdata[226]", "in_tdata[227]", "in_tdata[228]", "in_tdata[229]", "in_tdata[230]", "in_tdata[231]", "in_tdata[232]", "in_tdata[233]", "in_tdata[234]", "in_tdata[235]", "in_tdata[236]", "in_tdata[237]", "in_tdata[238]", "in_tdata[239]", "in_tdata[240]", "in_tdata[241]", "in_tdata[242]", "in_tdata[243]", "in_tdata[244]", "in_tdata[245]", "in_tdata[246]", "in_tdata[247]", "in_tdata[248]", "in_tdata[249]", "in_tdata[250]", "in_tdata[251]", "in_tdata[252]", "in_tdata[253]", "in_tdata[254]", "in_tdata[255]"]
reason = "bits 255:176 of a beat are reserved"
