source $::env(KIT_DIR)/margins.tcl

# hang each macro clock pin on the nearest leaf of the register tree that grew from its old net
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {!$sinks} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend leaves [list $net $x $y]
        }
    }
}
# each register-file clock pin gets a clock buffer of its own beside it, fed from the nearest leaf
# the pins carry 25 fF each, and several of them on one leaf broke the clock slew limit. A buffer
# draws about 30 uA into its load, which a rail segment's via stacks carry only one at a time.
set db [ord::get_db]
set macro_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set placed {}
foreach {iterm old} $::macro_clock_pins {
    lassign [$iterm getAvgXY] found x y

    set best ""
    set distance inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
        error "post cts: no register leaf for $name"
    }

    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$label]
    set net [odb::dbNet_create $block clknet_macro_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # a buffer within 6 um of another moves two rail pitches down
    set crowded 1
    while {$crowded} {
        set crowded 0
        foreach other $placed {
            lassign $other other_x other_y
            if {abs($other_x - $x) < 6000 && abs($other_y - $y) < 1000} {
                set crowded 1
                set y [expr {$y - 1080}]
                break
            }
        }
    }
    lappend placed [list $x $y]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
puts "post cts: [llength $placed] register-file clock pins clocked through buffers of their own"

# port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long clock wires
# the tree builder left a 104 um wire over a partition from a spine buffer to a south-strip leaf,
# which arrived 98 ps late with a 296 ps slew, so every clock wire over 60 um gets buffered
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# hardened blocks' clocks
# the tree builder aims a block's clock pin at its latest register, which leaves the block's registers
# on average well ahead of the top's. Each block's clock pin is therefore delayed by clock buffers
# until its pin latency plus the block's mean register latency meets the top's mean at the slow corner.
if {[env_var_exists_and_non_empty BLOCK_LATENCY_FILE]} {
    set stream [open $::env(BLOCK_LATENCY_FILE)]
    set block_latency [string trim [read $stream]]
    close $stream
    set target [mean_clock_arrival core_clk slow]
    foreach inst [get_cells -filter "ref_name == $::env(BLOCK_MASTER)" *] {
        set name [get_full_name $inst]
        set pin [get_pins $name/core_clk]
        set added 0
        while {1} {
            set arrival [get_property $pin arrival_max_rise]
            set short [expr {$target - $arrival - $block_latency}]
            if {$short < 10 || $added == 8} break
            set location [[[ord::get_db_block] findITerm $name/core_clk] getAvgXY]
            set label [regsub -all {[^A-Za-z0-9]+} $name _]
            insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $pin \
                -location [list [expr {[lindex $location 1] / 1000.0}] [expr {[lindex $location 2] / 1000.0}]] \
                -buffer_name clkbuf_block_${label}_$added -net_name clknet_block_${label}_$added
            incr added
            estimate_parasitics -placement
        }
        puts [format "post cts: %s clock pin at %.1f ps with %d buffers, registers at %.1f against %.1f" \
            $name $arrival $added [expr {$arrival + $block_latency}] $target]
    }
}

set ::env(SETUP_SLACK_MARGIN) $::setup_margin(cts)
set ::env(HOLD_SLACK_MARGIN) $::hold_margin
# every scan hop needs a hold buffer at this margin, more than the default share of buffers allows
repair_timing_helper -max_buffer_percent 60

# a second hold pass
# at the top, the first stopped (RSZ-0064) with the QDR read-data inputs 43 ps short, six hold
# buffers into their paths, while they had over 150 ps of setup slack left
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 60 -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
