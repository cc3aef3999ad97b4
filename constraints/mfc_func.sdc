# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one typical view, read at every corner, so its own delays get
# a 10% derate each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# MODE
# Scan enable is low in functional operation. The implementation flow sets
# MFC_SCAN_ENABLE_FREE to leave it free, so that hold repair also covers the
# shift paths into the scan inputs of the flip-flops. Scan enable itself only
# changes around shift, at 100 MHz, so the flow gives its paths ten cycles
# of this clock, the shift period, instead of one.
if {![info exists ::env(MFC_SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# PORT ELECTRICAL
# The hand-off timing model is written without the driving cell, since
# write_timing_model would add its delay to every arc (flow/views.tcl).
if {![info exists ::env(MFC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# INGRESS
set ingress_inputs [get_ports {in_tdata[*] in_tuser in_tvalid}]
set_input_delay {*}$outside -max 450 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 450 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# EGRESS
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set egress_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
