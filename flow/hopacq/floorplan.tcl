set partition_height [to_um $block [[[ord::get_db] findMaster hopacq_corr] getHeight]]
lassign $core_margin margin_x margin_y
set die_height [expr {$strip_height + $partition_height + $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
