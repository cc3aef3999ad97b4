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
period_ns = 1.0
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
