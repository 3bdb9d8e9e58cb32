# the flow reads this file as it stands, with scan_en free so that shift paths get hold repair
# the mode files set the periods and scan_enable and then source it
source /opt/signoff/sdc.tcl

if {![info exists core_period]} {
    set core_period 1111
}
if {![info exists mgmt_period]} {
    set mgmt_period 4000
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# the partitions' own register files are derated inside their Liberty views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan mode
if {[info exists scan_enable]} {
    # scan_en selects shift (1) or functional capture (0) in each sign-off mode
    set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# fanout
# repair splits every net above 32 loads, since a select net of 86 loads in the counter pipeline
# read 15% over the slew limit once extracted
set_max_fanout 32 [current_design]

set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# event ports
set event_inputs [get_ports {ev0_* ev1_*}]
set_input_delay {*}$core_outside -max 500 $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs

# QDR controller port
set qdr_inputs [get_ports {qdr_rd_data_valid qdr_rd_data[*]}]
set qdr_outputs [get_ports {qdr_rd_valid qdr_rd_addr[*] qdr_wr_valid qdr_wr_addr[*] qdr_wr_data[*]}]
set_input_delay {*}$core_outside -max 720 $qdr_inputs
set_input_delay {*}$core_outside -min 0 $qdr_inputs
set_output_delay {*}$core_outside -max 720 $qdr_outputs
set_output_delay {*}$core_outside -min 0 $qdr_outputs

# configuration port
set cfg_inputs [get_ports {cfg_in_valid cfg_in_last cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data[*]}]
set_input_delay {*}$mgmt_outside -max 1600 $cfg_inputs
set_input_delay {*}$mgmt_outside -min 0 $cfg_inputs
set_output_delay {*}$mgmt_outside -max 1600 $cfg_outputs
set_output_delay {*}$mgmt_outside -min 0 $cfg_outputs

# scan ports
# chain 0 is on core_clk and chain 1 on mgmt_clk, the 4 ns budget is the shift mode's, and
# outside shift, where the chains carry no data, a chain port keeps 100 ps outside
set scan_budget [expr {[info exists scan_enable] && $scan_enable ? 4000 : 100}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$mgmt_outside -max $scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$mgmt_outside -max $scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[1]}]

# asynchronous resets
# each reset reaches only the asynchronous pins of its own reset synchronizer, so the
# assertion is bounded to one core_clk period and has no hold check
set reset_inputs [get_ports {core_rst_n mgmt_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# configuration crossing
# request, acknowledge and the alive flags enter two-flop synchronizers, and the command and
# payload registers are captured only while the synchronized request or acknowledge holds them
# stable, so each direction is bounded to one core_clk period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
