lassign [core_rect $block] core_x0 core_y0 core_x1 core_y1

# history banks
# Two columns of two along the west and east edges, flush with the north edge of the core.
# The macro's pins are on its R0 south edge: R90 turns them east and R270 west, so both
# columns face the band.
set banks [instances_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $banks] != 4} {
    error "expected 4 history banks, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width [to_um $block [$master getHeight]]
set bank_height [to_um $block [$master getWidth]]
foreach inst $banks index {0 1 2 3} {
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [expr {$column == 0 ? $core_x0 : $core_x1 - $bank_width}]
    set y [expr {$core_y1 - (2 - $row) * $bank_height - (1 - $row) * $bank_spacing}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$column == 0 ? "R90" : "R270"}]
    add_halo $inst
}

# dwell RAM at the north end of the band, pins south
set dwell [instances_of $block RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $dwell] != 1} {
    error "expected 1 dwell RAM, found [llength $dwell]"
}
set master [[lindex $dwell 0] getMaster]
set x [expr {($core_x0 + $core_x1 - [to_um $block [$master getWidth]]) / 2}]
set y [expr {$core_y1 - [to_um $block [$master getHeight]]}]
place_macro -macro_name [[lindex $dwell 0] getName] -location [list $x $y] -orientation R0
add_halo [lindex $dwell 0]
