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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after placement"

[[retimed]]
registers = ["gen_lane*.u_lane.sum_cost_delay*", "gen_lane*.u_lane.quotient_sum_s23*", "u_guide_stats.u_reciprocal.g_step*quotient_minus*", "u_control.row*", "u_control.front_end*", "u_control.pending_last_column*", "u_control.current_last_column*", "column_s1*"]
reason = "synthesis renumbers the bits of the unpacked cost delay line and of these counters and flags, takes the stage-1 column through the top's net name, and drops register bits that are constant (the last column is always odd, and the lowest quotient bits of the carry-save stage are zero)"
