# run through ORFS's run target with REPORT_ODB naming a database in RESULTS_DIR
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

puts "report: $::env(REPORT_ODB)"
report_design_area

# cells by kind and threshold voltage
set cells 0
set flavours {L 0 R 0 SL 0}
set kinds {scan 0 flop 0 buffer 0 macro 0 physical 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr kinds macro
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr kinds physical
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    if {[regexp {^SDF} $name]} {
        dict incr kinds scan
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        dict incr kinds flop
    } elseif {[regexp {^(BUF|HB)} $name]} {
        dict incr kinds buffer
    }
}
puts "report: $cells standard cells (taps excluded), [dict get $kinds macro] macros, [dict get $kinds physical] taps"
puts "report: [dict get $kinds scan] scan flops, [dict get $kinds flop] other registers, [dict get $kinds buffer] buffers"
dict for {flavour count} $flavours {
    puts [format "report: %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# setup at the slow corner
# slack and tns are the worst over both corners, which for setup is the slow one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1

# functional mode, scan_en held low as in the func sign-off mode
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
puts "report: functional mode, $::env(SCAN_ENABLE) = 0"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
