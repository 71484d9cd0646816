# The last butterfly's output registers drive the write data of both reorder RAMs, whose pins face
# each other across the register channel between them. Left in the channel by global placement,
# their inputs from the butterfly had to cross the upper RAM, and detailed routing went round the
# macros where global routing had crossed it: up to 1.4 mm more wire, and up to 0.41 ns that global
# routing did not show (R13). Each is moved north of the upper RAM, so that the write data, which
# has nanoseconds to spare, makes the crossing instead.
set block [ord::get_db_block]
set lower_reorder [[$block findInst u_chz_reorder.u_buf0.u_mem] getBBox]
set upper_reorder [[$block findInst u_chz_reorder.u_buf1.u_mem] getBBox]
set band_y [expr {[$upper_reorder yMax] + round($macro_halo * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_chz_fft.u_butterfly2_level2.out_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y >= [$lower_reorder yMax] && $y < [$upper_reorder yMin]} {
        $inst setLocation $x $band_y
        incr moved
    }
}
puts "placement: $moved output registers of the last butterfly moved north of the reorder RAMs"
