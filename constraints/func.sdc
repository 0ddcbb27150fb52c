source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# CORE CLOCK PERIOD
# The level gives the core clock's period in ps as CLK_PERIOD_PS: 842 (1.188 GHz) for tarija_gpm and 769
# (1.30 GHz) for the speed grade tarija_gpm_1300mhz. The port budgets below are the specification's and do not move with it.
if {![info exists ::env(CLK_PERIOD_PS)]} { error "func.sdc: CLK_PERIOD_PS is not set; each level gives its core clock period" }
set clk_period $::env(CLK_PERIOD_PS)

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical Liberty view, so its arcs carry twice the standard derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] interfaces.sdc]

# JOB AND RESULT PORTS
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 340 [get_ports {job_valid job_data[*] res_ready}]
set_input_delay {*}$core -min 0 [get_ports {job_valid job_data[*] res_ready}]
set_output_delay {*}$core -max 340 [get_ports {job_ready res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {job_ready res_valid res_data[*]}]

# ORIGINAL STREAM
set_input_delay {*}$core -max 380 [get_ports {org_valid org_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {org_valid org_data[*]}]
set_output_delay {*}$core -max 380 [get_ports org_ready]
set_output_delay {*}$core -min 0 [get_ports org_ready]

# REFERENCE STREAM
set_input_delay {*}$core -max 460 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core -max 460 [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN PORTS
# The chains carry no data in this mode, so their ports get half a core cycle on each side
set scan_half [expr {$clk_period / 2.0}]
set_input_delay {*}$core -max $scan_half [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max $scan_half [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
