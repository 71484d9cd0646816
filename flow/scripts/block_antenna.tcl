# The placement-stage abstract of a hardened block states no antenna values. Those of the block's
# routed view are copied onto its master here, so that antenna repair at this level sees the gate
# area and wire inside the block behind each pin.
set tech [[ord::get_db] getTech]
foreach lef $::env(BLOCK_LEFS) {
    set in [open $lef]
    set master NULL
    set mterm NULL
    set model NULL
    set copied 0
    while {[gets $in line] >= 0} {
        set words [string map {; {}} [string trim $line]]
        switch -regexp -- $words {
            {^MACRO } {
                set master [[ord::get_db] findMaster [lindex $words 1]]
            }
            {^PIN } {
                set mterm [expr {$master eq "NULL" ? "NULL" : [$master findMTerm [lindex $words 1]]}]
                set model NULL
            }
            {^ANTENNA\w+ [\d.]+ LAYER } {
                if {$mterm eq "NULL"} continue
                lassign $words keyword value - layer_name
                set layer [$tech findLayer $layer_name]
                switch $keyword {
                    ANTENNAPARTIALMETALAREA { $mterm addPartialMetalAreaEntry $value $layer }
                    ANTENNAPARTIALMETALSIDEAREA { $mterm addPartialMetalSideAreaEntry $value $layer }
                    ANTENNAPARTIALCUTAREA { $mterm addPartialCutAreaEntry $value $layer }
                    ANTENNADIFFAREA { $mterm addDiffAreaEntry $value $layer }
                    default {
                        if {$model eq "NULL"} {
                            set model [$mterm createDefaultAntennaModel]
                        }
                        switch $keyword {
                            ANTENNAGATEAREA { $model addGateAreaEntry $value $layer }
                            ANTENNAMAXAREACAR { $model addMaxAreaCAREntry $value $layer }
                            ANTENNAMAXSIDEAREACAR { $model addMaxSideAreaCAREntry $value $layer }
                            ANTENNAMAXCUTCAR { $model addMaxCutCAREntry $value $layer }
                        }
                    }
                }
                incr copied
            }
        }
    }
    close $in
    puts "block antenna values: $copied copied from $lef"
}
