# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M1 and M2 rails on every row, M5 and M6 straps, and the block's supply pins on M6
# each rail reaches M5 through one via stack, and each register-file supply bar meets M5 only
# where a strap crosses it, so the M5 straps stand 2.7 um apart to keep the static drop in budget
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# their supply pins are M4 bars across the whole macro, which the M5 straps cross
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeregfile_* [$master getName]]} {
        lappend register_files [$master getName]
    }
}
if {[llength $register_files]} {
    define_pdn_grid -name register_files -voltage_domains CORE -macro -cells [lsort -unique $register_files] \
        -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid register_files -layers {M4 M5}
}
