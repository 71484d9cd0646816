# The core is as tall as the two stacked banks, rounded up to whole rows, and three rows more.
# The banks' south halo cuts two of them, so one row runs under the bank columns, and its rails
# join the grid over each column to the band's, which the TopMetal1 stripes alone do not.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        set row_height [to_um $block [$site getHeight]]
    }
}
set core_rows [expr {int(ceil((2 * [to_um $block [$bank_master getWidth]] + $bank_spacing) / $row_height)) + 3}]
lassign $core_margin margin_x margin_y
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
