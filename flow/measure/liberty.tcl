# Liberty of one corner (slow or fast) for the kit's three thresholds, the register file and any views
# named in MEASURE_LIBS_SLOW or MEASURE_LIBS_FAST
# the register file has a typical view only, and the SDC derates it
proc read_corner_liberty {corner} {
    set tag [dict get {slow SS fast FF} $corner]
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        lappend files $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $nldm/fakeregfile_128x64.lib
    set variable MEASURE_LIBS_[string toupper $corner]
    if {[info exists ::env($variable)]} {
        lappend files {*}$::env($variable)
    }
    foreach file $files {
        if {![file readable $file]} {
            error "missing Liberty file $file"
        }
        read_liberty $file
    }
}

proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        error "missing $what: '$path'"
    }
}
