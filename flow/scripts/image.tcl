set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $build_dir/$stage.def

# The display settings need a window, so the picture leaves out the TopMetal2 straps and the
# supply pins by deleting them in this session. The files on disk keep them.
set block [ord::get_db_block]
set widest {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend widest $box
            }
        }
    }
}
foreach box $widest {
    odb::dbSBox_destroy $box
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
save_image -width 800 $build_dir/reports/$stage.png
