# shared by scan_swap.tcl, scan_stitch.tcl and check_floorplan.tcl
# ORFS sources hooks inside a procedure, so everything here lives in the scan namespace

namespace eval scan {
    variable twins {DFFHQN SDFH DFFLQN SDFL}

    proc master_name {inst} {
        return [[$inst getMaster] getName]
    }

    proc is_scan_flop {inst} {
        return [regexp {^SDF[HL]x\d+_ASAP7} [master_name $inst]]
    }

    proc is_register {inst} {
        return [regexp {^(DFF|SDF|DHL|DLL)} [master_name $inst]]
    }

    proc twin_name {master} {
        variable twins
        if {![regexp {^(DFF[HL]QN)(x\d+)(_ASAP7_75t_\w+)$} $master -> kind drive suffix]} {
            return ""
        }
        return "[dict get $twins $kind]$drive$suffix"
    }

    proc driver {net} {
        if {$net eq "NULL"} {
            return NULL
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # the clock port that a register pin hangs from, through buffers, inverters and clock gates
    proc clock_root {iterm} {
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return ""
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set source [driver $net]
            if {$source eq "NULL"} {
                return ""
            }
            set inst [$source getInst]
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm A]
            }
            if {$iterm eq "NULL" || [is_register $inst]} {
                return ""
            }
        }
        return ""
    }

    # the clock gate that a clock pin hangs from, through buffers and inverters, or "" for none
    proc clock_gate {iterm} {
        for {set depth 0} {$depth < 64} {incr depth} {
            set source [driver [$iterm getNet]]
            if {$source eq "NULL"} {
                return ""
            }
            set inst [$source getInst]
            if {[string match ICG* [master_name $inst]]} {
                return [$inst getName]
            }
            if {![regexp {^(BUF|INV|HB)} [master_name $inst]]} {
                return ""
            }
            set iterm [$inst findITerm A]
        }
        return ""
    }

    # a flop whose D comes, through buffers and inverters only, from a register of another clock:
    # the first stage of a synchronizer, which stays out of every chain
    proc is_sync_first_stage {inst} {
        set iterm [$inst findITerm D]
        if {$iterm eq "NULL"} {
            return 0
        }
        set own [clock_root [$inst findITerm CLK]]
        for {set depth 0} {$depth < 8} {incr depth} {
            set source [driver [$iterm getNet]]
            if {$source eq "NULL"} {
                return 0
            }
            set from [$source getInst]
            if {[is_register $from]} {
                set clock [$from findITerm CLK]
                return [expr {$clock ne "NULL" && [clock_root $clock] ne $own}]
            }
            if {![regexp {^(BUF|INV|HB)} [master_name $from]]} {
                return 0
            }
            set iterm [$from findITerm A]
        }
        return 0
    }

    # the net behind a port's own buffer, since buffer_ports puts one on every port ahead of global
    # placement and the chains are stitched after it
    proc inner_net {block port} {
        set net [port_net $block $port]
        set bterm [$block findBTerm $port]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $loads] == 1 && [regexp {^BUF} [master_name [[lindex $loads 0] getInst]]]} {
                set buffer [[lindex $loads 0] getInst]
                return [net_of $block [$buffer getFirstOutput] "${port}_buffered"]
            }
            return $net
        }
        set source [driver $net]
        if {![llength $loads] && $source ne "NULL" && [regexp {^BUF} [master_name [$source getInst]]]} {
            return [[[$source getInst] findITerm A] getNet]
        }
        return $net
    }

    proc net_of {block iterm name} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $iterm connect $net
        }
        return $net
    }

    proc port_net {block port} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "scan: no port $port"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $port]
            $bterm connect $net
        }
        return $net
    }
}
