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

# far leaves
# a wire buffer of the step above drove 22 parser registers 35 um away, and their clock pins read
# 73 ps of slew at TT against 60, so a leaf whose driver stands over 20 um from its registers'
# centre gets a buffer at that centre. A single register counts too: a BUFx6f wire buffer 30 um
# from one read 91.8 ps once swapped to LVT.
set far_leaves 0
if {[env_var_exists_and_non_empty CLOCK_LEAF_BUFFER]} {
set sta_clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set sta_clock_pins [sta::sta_to_db_pin $pin] $pin
}
foreach net [$block getNets] {
    set sinks {}
    set sum_x 0
    set sum_y 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $sta_clock_pins $iterm]} {
            lappend sinks $iterm
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [$driver getAvgXY] found x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < 20000} continue
    set loads [lmap iterm $sinks { dict get $sta_clock_pins $iterm }]
    insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins $loads \
        -location [list [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]] \
        -buffer_name clkbuf_far_$far_leaves -net_name clknet_far_$far_leaves
    incr far_leaves
}
}
estimate_parasitics -placement
puts "post cts: $far_leaves clock leaves buffered at their registers"

# clock cells to the kit's list
# the tree builder's own wire repair and the dummy loads take the fastest flavour of a cell (wire
# buffers and clkload inverters in SLVT and RVT), and repair_clock_nets above does the same. Every
# cell of a clock tree outside the kit's clock cell list is swapped to the LVT cell of the same
# function and drive, which has the same footprint, so the tree keeps its placement.
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_cells [clock_cell_list]
set swapped [swap_clock_strays $block $clock_cells]
estimate_parasitics -placement
puts "post cts: $swapped clock-tree cells swapped to the clock cell list"

# port registers
# sign-off holds registers on port paths within 5% of the period of the clock's mean latency at every
# corner, and the event-port registers near the clock input came 75 ps early at SS. Their clock
# pins get clock buffers, a leaf at a time, until each is within 25 ps of the mean at the slow corner,
# and a port register that comes within 10 ps of sign-off's limit after the mean gets a leaf of its
# own beside a nearby one (late_port_registers.tcl).
set port_buffers 0
if {[env_var_exists_and_non_empty CLOCK_PORT_BUFFER]} {
source [file join [file dirname [info script]] scan_util.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] late_port_registers.tcl]
set port_registers [port_registers $block]
puts "post cts: [dict size $port_registers] port registers"
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    for {set round 0} {$round < 4} {incr round} {
        set mean [mean_clock_arrival $clock slow]
        set early [dict create]
        dict for {inst pin} $port_registers {
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $times $clock slow]} continue
            set arrival [sta::time_sta_ui [dict get $times $clock slow]]
            if {$arrival < $mean - 25} {
                dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        if {![dict size $early]} break
        dict for {net pins} $early {
            set sum_x 0
            set sum_y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -load_pins $pins \
                -location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]] \
                -buffer_name clkbuf_port_$port_buffers -net_name clknet_port_$port_buffers
            incr port_buffers
        }
        estimate_parasitics -placement
        puts [format "post cts: %s round %d, %d port-register leaves delayed, mean %.1f ps" $clock $round [dict size $early] $mean]
    }
    # and a late one gets a leaf of its own beside a nearby leaf nearer the mean
    # sign-off allows 5% of the period, and 30 ps at least
    set skew_limit [expr {max(0.05 * [get_property $clock_object period], 30.0)}]
    pull_late_port_registers $block $clock $port_registers [expr {$skew_limit - 10}] [expr {$skew_limit - 25}]
}
}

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
set strays [clock_tree_strays $block $clock_cells]
if {[llength $strays]} {
    error "post cts: [llength $strays] clock-tree cells outside the clock cell list, first [[lindex $strays 0] getName]"
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
