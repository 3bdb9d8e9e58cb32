# usage: MEASURE_ODB=in.odb DAMAGE_ODB=out.odb DAMAGE=macros|slvt openroad -exit damage_odb.tcl
# macros removes two macros, slvt moves every logic cell that has an SLVT twin to it
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(DAMAGE) {
    macros {
        set removed 0
        foreach inst [$block getInsts] {
            if {$removed < 2 && [[$inst getMaster] isBlock]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "removed $removed macros"
    }
    slvt {
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
                $inst swapMaster $twin
                incr swapped
            }
        }
        puts "moved $swapped cells to SLVT"
    }
    default {
        error "unknown damage $::env(DAMAGE)"
    }
}
write_db $::env(DAMAGE_ODB)
