# the flow reads this file as it stands, with scan_en free so that shift paths get hold repair
# the mode files set core_period and scan_enable and then source it
source /opt/signoff/sdc.tcl

if {![info exists core_period]} {
    set core_period 1111
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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

# port budgets
# every input is registered at the pins and every output comes from a register, so the top's spine
# takes about 63% of the cycle each way and the partition's pin registers the rest
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
