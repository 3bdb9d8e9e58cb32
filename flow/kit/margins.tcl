# setup margins in ps by stage
# repair at each stage aims this far past zero to cover what the next stage loses
set ::setup_margin(place) 40
set ::setup_margin(cts) 25
set ::setup_margin(grt) 20

# hold margin in ps for every repair
# a block's hold reads a few ps worse in flat timing than alone, and the first routed partition lost 16 ps of hold between repair and extraction
# a level may set its own in HOLD_MARGIN_PS
set ::hold_margin 25
if {[info exists ::env(HOLD_MARGIN_PS)] && $::env(HOLD_MARGIN_PS) ne ""} {
    set ::hold_margin $::env(HOLD_MARGIN_PS)
}
